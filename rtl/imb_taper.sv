// Taper gain

module imb_taper
  import imb_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     classify,
  input  logic                                     load,
  input  logic [$clog2(TAPER_ENTRIES):0]           distance,
  input  logic [$clog2(TAPER_ENTRIES):0]           taper_length,
  input  logic [TAPER_ENTRIES-1:0][GAIN_WIDTH-1:0] taper_table,
  output logic [GAIN_WIDTH-1:0]                    gain
);

  localparam int INDEX_WIDTH = $clog2(TAPER_ENTRIES);
  localparam logic [GAIN_WIDTH-1:0] GAIN_UNITY = 16'h8000;

  logic                   inside_q;
  logic                   beyond_q;
  logic [INDEX_WIDTH-1:0] index_q;

  // classify the distance against the taper
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inside_q <= 1'b0;
      beyond_q <= 1'b1;
      index_q <= '0;
    end else if (classify) begin
      inside_q <= distance == '0;
      beyond_q <= distance > taper_length;
      index_q <= INDEX_WIDTH'(distance - 1'b1);
    end
  end

  // look up the gain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= GAIN_UNITY;
    end else if (load) begin
      if (inside_q) begin
        gain <= '0;
      end else if (beyond_q) begin
        gain <= GAIN_UNITY;
      end else begin
        gain <= taper_table[index_q];
      end
    end
  end

endmodule
