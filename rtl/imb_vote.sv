// Flag vote

module imb_vote
  import imb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [LANES*CHANNELS-1:0] flags,
  input  logic [4:0]                vote,
  output logic                      mask
);

  localparam int FLAGS = LANES * CHANNELS;

  logic [FLAGS-1:0] flags_q;
  logic [4:0]       count;
  logic [4:0]       count_q;

  // register the flags of all partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_q <= '0;
    end else begin
      flags_q <= flags;
    end
  end

  // count the set flags
  always_comb begin
    count = '0;
    for (int i = 0; i < FLAGS; i++) begin
      count = count + 5'(flags_q[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count;
    end
  end

  // mask the instant once the count reaches the threshold
  assign mask = count_q >= vote;

endmodule
