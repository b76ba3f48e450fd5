// Lane sleep control

module lane_sleep
  import imb_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic busy,
  output logic root_enable,
  output logic awake
);

  localparam int COUNT_WIDTH = $clog2(IDLE_CYCLES_TO_SLEEP + 1);
  localparam logic [COUNT_WIDTH-1:0] SLEEP_COUNT = COUNT_WIDTH'(IDLE_CYCLES_TO_SLEEP);

  logic [COUNT_WIDTH-1:0] idle_count;

  // count idle cycles
  // The counter stops with the root clock, so it holds SLEEP_COUNT while the partition sleeps.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (busy) begin
      idle_count <= '0;
    end else if (idle_count != SLEEP_COUNT) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  assign root_enable = busy | (idle_count != SLEEP_COUNT);

  // record whether the root gate passed the last edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 1'b1;
    end else begin
      awake <= root_enable;
    end
  end

endmodule
