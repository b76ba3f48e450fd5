// Mask dilation

module imb_dilation
  import imb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [3:0]                     phase,
  input  logic                           mask,
  input  logic [GUARD_WIDTH-1:0]         pre_guard,
  input  logic [GUARD_WIDTH-1:0]         post_guard,
  output logic [$clog2(TAPER_ENTRIES):0] distance
);

  // search as far ahead as the longest guard and taper reach
  localparam int SEARCH_LENGTH = 2 ** GUARD_WIDTH + TAPER_ENTRIES;
  localparam int MASK_LENGTH = SEARCH_LENGTH + 3;
  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = SEARCH_LENGTH / GROUP_SIZE;
  localparam int DISTANCE_WIDTH = $clog2(TAPER_ENTRIES) + 1;
  localparam int AHEAD_WIDTH = $clog2(SEARCH_LENGTH);
  localparam int BEHIND_WIDTH = AHEAD_WIDTH;
  localparam int EXCESS_WIDTH = AHEAD_WIDTH + 2;
  localparam logic [DISTANCE_WIDTH-1:0] DISTANCE_FAR = '1;
  localparam logic [BEHIND_WIDTH-1:0] BEHIND_FAR = '1;

  logic                          window_clk;
  logic [MASK_LENGTH-1:0]        window;
  logic [BEHIND_WIDTH-1:0]       behind;
  logic [GROUPS-1:0]             group_hit;
  logic [GROUPS-1:0][3:0]        group_first;
  logic [GROUPS-1:0]             group_hit_q;
  logic [GROUPS-1:0][3:0]        group_first_q;
  logic [EXCESS_WIDTH-1:0]       post_excess;
  logic [DISTANCE_WIDTH-1:0]     post_distance_q;
  logic                          ahead_found;
  logic [AHEAD_WIDTH-1:0]        ahead;
  logic                          ahead_found_q;
  logic [AHEAD_WIDTH-1:0]        ahead_q;
  logic [EXCESS_WIDTH-1:0]       pre_excess;
  logic [DISTANCE_WIDTH-1:0]     pre_distance_q;

  // lowest set bit of a group
  function automatic logic [3:0] first_set(input logic [GROUP_SIZE-1:0] bits);
    logic [3:0] position;
    position = '0;
    for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
      if (bits[i]) begin
        position = 4'(i);
      end
    end
    return position;
  endfunction

  // limit a signed excess to 0 and the far distance
  function automatic logic [DISTANCE_WIDTH-1:0] clamp(input logic [EXCESS_WIDTH-1:0] excess);
    logic [DISTANCE_WIDTH-1:0] limited;
    if (excess[EXCESS_WIDTH-1]) begin
      limited = '0;
    end else if (excess[EXCESS_WIDTH-2:DISTANCE_WIDTH] != '0) begin
      limited = DISTANCE_FAR;
    end else begin
      limited = excess[DISTANCE_WIDTH-1:0];
    end
    return limited;
  endfunction

  // step the window once an instant, and in reset
  clock_gate u_window_gate (
    .clk(clk),
    .enable(phase[0] | !rst_n),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  // Bit x of the window is the mask of instant k + x, where k is the instant whose distance is
  // worked out. The three bits above the search range delay k so that its gain is ready at the
  // lane registers' edge.
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= {mask, window[MASK_LENGTH-1:1]};
    end
  end

  // count the instants since the last masked one before k
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      behind <= BEHIND_FAR;
    end else if (window[0]) begin
      behind <= BEHIND_WIDTH'(1);
    end else if (behind != BEHIND_FAR) begin
      behind <= behind + 1'b1;
    end
  end

  // find the first masked instant in each group ahead of k
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_hit[g] = |window[g*GROUP_SIZE +: GROUP_SIZE];
      group_first[g] = first_set(window[g*GROUP_SIZE +: GROUP_SIZE]);
    end
  end

  assign post_excess = EXCESS_WIDTH'(behind) - EXCESS_WIDTH'(post_guard);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_hit_q <= '0;
      group_first_q <= '0;
      post_distance_q <= DISTANCE_FAR;
    end else if (phase[1]) begin
      group_hit_q <= group_hit;
      group_first_q <= group_first;
      post_distance_q <= clamp(post_excess);
    end
  end

  // select the first group with a masked instant
  always_comb begin
    ahead_found = |group_hit_q;
    ahead = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_hit_q[g]) begin
        ahead = {4'(g), group_first_q[g]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_found_q <= 1'b0;
      ahead_q <= '0;
    end else if (phase[2]) begin
      ahead_found_q <= ahead_found;
      ahead_q <= ahead;
    end
  end

  // subtract the pre-guard
  assign pre_excess = EXCESS_WIDTH'(ahead_q) - EXCESS_WIDTH'(pre_guard);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_distance_q <= DISTANCE_FAR;
    end else if (phase[3]) begin
      pre_distance_q <= ahead_found_q ? clamp(pre_excess) : DISTANCE_FAR;
    end
  end

  // take the nearer side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= DISTANCE_FAR;
    end else if (phase[0]) begin
      distance <= (pre_distance_q < post_distance_q) ? pre_distance_q : post_distance_q;
    end
  end

endmodule
