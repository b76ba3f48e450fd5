// First difference of the magnitude

module lane_difference
  import imb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [CHANNELS-1:0]        write,
  input  logic [CHANNELS-1:0]        read_next,
  input  logic [MAGNITUDE_WIDTH-1:0] magnitude,
  output logic [MAGNITUDE_WIDTH-1:0] difference
);

  logic [CHANNELS-1:0][MAGNITUDE_WIDTH-1:0] previous;
  logic [CHANNELS-1:0][MAGNITUDE_WIDTH-1:0] previous_next;
  logic [MAGNITUDE_WIDTH-1:0] last_next;
  logic [MAGNITUDE_WIDTH-1:0] last;
  logic [MAGNITUDE_WIDTH:0] rise;
  logic [MAGNITUDE_WIDTH-1:0] fall;

  // keep each channel's last magnitude
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      previous_next[c] = write[c] ? magnitude : previous[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
    end else begin
      previous <= previous_next;
    end
  end

  // Pick the channel's previous magnitude one edge ahead, 0 after a restart. The pick reads the
  // inputs of the previous registers, so that a write at the same edge is not missed.
  always_comb begin
    last_next = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      last_next = last_next | ({MAGNITUDE_WIDTH{read_next[c]}} & previous_next[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= '0;
    end else begin
      last <= last_next;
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

endmodule
