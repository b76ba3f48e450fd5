// Lane multiplier

module imb_multiplier
  import imb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [31:0]           word,
  input  logic                  bypass,
  input  logic [GAIN_WIDTH-1:0] gain,
  output logic [31:0]           result
);

  localparam logic [GAIN_WIDTH-1:0] GAIN_UNITY = 16'h8000;
  localparam int HALF_WIDTH = GAIN_WIDTH / 2;
  localparam int PART_WIDTH = 16 + HALF_WIDTH + 1;
  localparam int LOW_WIDTH = PART_WIDTH - HALF_WIDTH;
  localparam int SUM_WIDTH = PART_WIDTH + 1;
  localparam int ROUND_SHIFT = 15 - HALF_WIDTH;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - ROUND_SHIFT;

  logic [GAIN_WIDTH-1:0]        factor;
  logic signed [PART_WIDTH-1:0] high_i;
  logic signed [PART_WIDTH-1:0] low_i;
  logic signed [PART_WIDTH-1:0] high_q;
  logic signed [PART_WIDTH-1:0] low_q;
  logic [PART_WIDTH-1:0]        high_i_q;
  logic [LOW_WIDTH-1:0]         low_i_q;
  logic [PART_WIDTH-1:0]        high_q_q;
  logic [LOW_WIDTH-1:0]         low_q_q;

  // Add the two partial products, round half up at bit 15 of the full product and clamp to
  // 16 bits. The low product arrives shifted right by half a word, which loses no carry.
  function automatic logic [15:0] round_saturate(input logic [PART_WIDTH-1:0] high,
                                                 input logic [LOW_WIDTH-1:0] low);
    logic [SUM_WIDTH-1:0]     total;
    logic [ROUNDED_WIDTH-1:0] rounded;
    logic [15:0]              limited;
    total = {high[PART_WIDTH-1], high}
          + {{(SUM_WIDTH-LOW_WIDTH){low[LOW_WIDTH-1]}}, low}
          + SUM_WIDTH'(2 ** (ROUND_SHIFT - 1));
    rounded = ROUNDED_WIDTH'(total >> ROUND_SHIFT);
    if (rounded[ROUNDED_WIDTH-1:15] == '0 || rounded[ROUNDED_WIDTH-1:15] == '1) begin
      limited = rounded[15:0];
    end else if (rounded[ROUNDED_WIDTH-1]) begin
      limited = 16'h8000;
    end else begin
      limited = 16'h7fff;
    end
    return limited;
  endfunction

  // Responses take a gain of exactly 1.0, which returns every 16-bit value unchanged.
  assign factor = bypass ? GAIN_UNITY : gain;

  // multiply by each half of the gain
  assign high_i = $signed(word[31:16]) * $signed({1'b0, factor[GAIN_WIDTH-1:HALF_WIDTH]});
  assign low_i = $signed(word[31:16]) * $signed({1'b0, factor[HALF_WIDTH-1:0]});
  assign high_q = $signed(word[15:0]) * $signed({1'b0, factor[GAIN_WIDTH-1:HALF_WIDTH]});
  assign low_q = $signed(word[15:0]) * $signed({1'b0, factor[HALF_WIDTH-1:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_i_q <= '0;
      low_i_q <= '0;
      high_q_q <= '0;
      low_q_q <= '0;
    end else begin
      high_i_q <= high_i;
      low_i_q <= LOW_WIDTH'(low_i >>> HALF_WIDTH);
      high_q_q <= high_q;
      low_q_q <= LOW_WIDTH'(low_q >>> HALF_WIDTH);
    end
  end

  // add, round and saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= {round_saturate(high_i_q, low_i_q), round_saturate(high_q_q, low_q_q)};
    end
  end

endmodule
