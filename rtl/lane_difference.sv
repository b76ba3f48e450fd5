// First difference of the magnitude

module lane_difference
  import imb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [CHANNELS-1:0]        write,
  input  logic [CHANNELS-1:0]        read_select,
  input  logic [MAGNITUDE_WIDTH-1:0] magnitude,
  output logic [MAGNITUDE_WIDTH-1:0] difference
);

  logic [CHANNELS-1:0][MAGNITUDE_WIDTH-1:0] previous;
  logic [MAGNITUDE_WIDTH-1:0] last;
  logic [MAGNITUDE_WIDTH:0] rise;
  logic [MAGNITUDE_WIDTH-1:0] fall;

  // pick the channel's previous magnitude, 0 after a restart
  always_comb begin
    last = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      last = last | ({MAGNITUDE_WIDTH{read_select[c]}} & previous[c]);
    end
  end

  // subtract both ways and keep the positive one
  assign rise = {1'b0, magnitude} - {1'b0, last};
  assign fall = last - magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
    end else if (rise[MAGNITUDE_WIDTH]) begin
      difference <= fall;
    end else begin
      difference <= rise[MAGNITUDE_WIDTH-1:0];
    end
  end

  // keep each channel's last magnitude
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (write[c]) begin
          previous[c] <= magnitude;
        end
      end
    end
  end

endmodule
