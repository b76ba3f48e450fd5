// Sorted magnitude windows

module lane_window
  import imb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // update of one channel's array, read and magnitudes one edge ahead
  input  logic [CHANNELS-1:0]        write,
  input  logic [CHANNELS-1:0]        read_next,
  input  logic [MAGNITUDE_WIDTH-1:0] new_next,
  input  logic [MAGNITUDE_WIDTH-1:0] leave_next,

  // median of one channel's array
  input  logic [CHANNELS-1:0]        tap_select,
  output logic [MAGNITUDE_WIDTH-1:0] median
);

  localparam int MEDIAN_ENTRY = WINDOW_LENGTH / 2 - 1;
  localparam int GROUP_ENTRIES = 8;
  localparam int GROUPS = (WINDOW_LENGTH + GROUP_ENTRIES - 1) / GROUP_ENTRIES;

  logic [GROUPS-1:0][CHANNELS-1:0] read_select;
  logic [GROUPS-1:0][MAGNITUDE_WIDTH-1:0] new_magnitude;
  logic [GROUPS-1:0][MAGNITUDE_WIDTH-1:0] leave_magnitude;
  logic [CHANNELS-1:0][WINDOW_LENGTH-1:0][MAGNITUDE_WIDTH-1:0] entries;
  logic [WINDOW_LENGTH+1:0][MAGNITUDE_WIDTH-1:0] current;
  logic [WINDOW_LENGTH-1:0][MAGNITUDE_WIDTH-1:0] updated;
  logic [WINDOW_LENGTH-1:0] below_leave;
  logic [WINDOW_LENGTH-1:0] within_new;
  logic [WINDOW_LENGTH-1:0] lower_below_leave;
  logic [WINDOW_LENGTH-1:0] lower_within_new;
  logic [WINDOW_LENGTH-1:0] upper_within_new;
  logic [WINDOW_LENGTH-1:0] take_lower;
  logic [WINDOW_LENGTH-1:0] take_upper;
  logic [WINDOW_LENGTH-1:0] take_new;
  logic [WINDOW_LENGTH-1:0] take_own;
  logic [CHANNELS-1:0] gated_clk;

  // compare a < b as a tree of bit pairs
  function automatic logic less_than(input logic [MAGNITUDE_WIDTH-1:0] a,
                                     input logic [MAGNITUDE_WIDTH-1:0] b);
    logic [15:0] wide_a;
    logic [15:0] wide_b;
    logic [15:0] less;
    logic [15:0] equal;
    wide_a = 16'(a);
    wide_b = 16'(b);
    less = ~wide_a & wide_b;
    equal = ~(wide_a ^ wide_b);
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        less[k] = less[2 * k + 1] | (equal[2 * k + 1] & less[2 * k]);
        equal[k] = equal[2 * k + 1] & equal[2 * k];
      end
    end
    return less[0];
  endfunction

  // Register the read select and both magnitudes once for each group of entries. Each copy
  // drives one group alone, since a single register would drive every entry of the network.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
      new_magnitude <= '0;
      leave_magnitude <= '0;
    end else begin
      read_select <= {GROUPS{read_next}};
      new_magnitude <= {GROUPS{new_next}};
      leave_magnitude <= {GROUPS{leave_next}};
    end
  end

  // Read the selected array between two zero entries. With no channel selected the network sees
  // an array of zeros, which is how an emptied window is filled on its first update.
  always_comb begin
    current = '0;
    for (int i = 0; i < WINDOW_LENGTH; i++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        current[i + 1] = current[i + 1]
                       | ({MAGNITUDE_WIDTH{read_select[i / GROUP_ENTRIES][c]}} & entries[c][i]);
      end
    end
  end

  // compare every entry with both magnitudes
  always_comb begin
    for (int i = 0; i < WINDOW_LENGTH; i++) begin
      below_leave[i] = less_than(current[i + 1], leave_magnitude[i / GROUP_ENTRIES]);
      within_new[i] = ~less_than(new_magnitude[i / GROUP_ENTRIES], current[i + 1]);
    end
  end

  // compares of each entry's neighbours
  assign lower_below_leave = {below_leave[WINDOW_LENGTH-2:0], 1'b1};
  assign lower_within_new = {within_new[WINDOW_LENGTH-2:0], 1'b1};
  assign upper_within_new = {1'b0, within_new[WINDOW_LENGTH-1:1]};

  // Decide each entry's source from the two thermometer codes. The leaving copy is the lowest
  // entry not below it and the new magnitude goes above its equals. In a sorted array exactly
  // one of the four holds, so each is decoded alone.
  assign take_upper = ~below_leave & upper_within_new;
  assign take_lower = lower_below_leave & ~lower_within_new;
  assign take_new = (~below_leave & within_new & ~upper_within_new)
                  | (lower_below_leave & lower_within_new & ~within_new);
  assign take_own = (below_leave & within_new) | (~lower_below_leave & ~within_new);

  // shift and insert
  always_comb begin
    for (int i = 0; i < WINDOW_LENGTH; i++) begin
      updated[i] = ({MAGNITUDE_WIDTH{take_lower[i]}} & current[i])
                 | ({MAGNITUDE_WIDTH{take_own[i]}} & current[i + 1])
                 | ({MAGNITUDE_WIDTH{take_upper[i]}} & current[i + 2])
                 | ({MAGNITUDE_WIDTH{take_new[i]}} & new_magnitude[i / GROUP_ENTRIES]);
    end
  end

  // arrays, each on its own gated clock
  for (genvar c = 0; c < CHANNELS; c++) begin : g_array
    logic [WINDOW_LENGTH-1:0][MAGNITUDE_WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(write[c]),
      .test_enable(scan_en),
      .gated_clk(gated_clk[c])
    );

    always_ff @(posedge gated_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= updated;
      end
    end

    assign entries[c] = stored;
  end

  // tap the median entry
  always_comb begin
    median = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      median = median | ({MAGNITUDE_WIDTH{tap_select[c]}} & entries[c][MEDIAN_ENTRY]);
    end
  end

endmodule
