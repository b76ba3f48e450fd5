// Magnitude estimator

module lane_magnitude
  import imb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [31:0]                data,
  output logic [MAGNITUDE_WIDTH-1:0] magnitude,
  output logic [MAGNITUDE_WIDTH-1:0] magnitude_next
);

  logic [15:0] in_phase;
  logic [15:0] quadrature;
  logic [15:0] larger;
  logic [13:0] smaller_quarter;
  logic [15:0] sum;
  logic [MAGNITUDE_WIDTH-1:0] scaled;

  // take absolute values, where -32768 gives 32768
  assign in_phase = data[31] ? ~data[31:16] + 16'd1 : data[31:16];
  assign quadrature = data[15] ? ~data[15:0] + 16'd1 : data[15:0];

  // register the larger and a quarter of the smaller
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      larger <= '0;
      smaller_quarter <= '0;
    end else if (in_phase >= quadrature) begin
      larger <= in_phase;
      smaller_quarter <= quadrature[15:2];
    end else begin
      larger <= quadrature;
      smaller_quarter <= in_phase[15:2];
    end
  end

  // add max, min/4 and min/8, then scale to 14 bits
  assign sum = larger + 16'(smaller_quarter) + 16'(smaller_quarter[13:1]);
  assign scaled = MAGNITUDE_WIDTH'(sum >> 2);
  assign magnitude_next = scaled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
    end else begin
      magnitude <= scaled;
    end
  end

endmodule
