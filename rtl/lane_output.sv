// Lane output stage

module lane_output
  import imb_pkg::*;
(
  input  logic                clk,
  input  logic                gated_clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // slot rotation
  input  logic [1:0]          in_slot,
  input  logic                first_word,
  input  logic                restart,
  input  logic [1:0]          word_slot,

  // words due
  input  logic                sample_due,
  input  logic [31:0]         sample_data,
  input  logic                response_valid,
  input  logic [31:0]         response_data,
  output logic                response_taken,

  // channel flags
  input  logic [CHANNELS-1:0] instant_flag,

  // east edge
  output logic [31:0]         out_data,
  output logic [1:0]          out_slot,
  output logic                out_valid,
  output logic                out_type,
  output logic [CHANNELS-1:0] flag,
  output logic                flag_valid
);

  logic [1:0] next_slot;
  logic       flag_edge;
  logic       leaving;
  logic       data_clk;

  // run the slot counter
  // The first word after reset sets the phase, and a restart takes the phase of the word that it
  // replaced, which entered two edges earlier.
  always_comb begin
    if (first_word) begin
      next_slot = in_slot;
    end else if (restart) begin
      next_slot = word_slot + 2'd2;
    end else begin
      next_slot = out_slot + 2'd1;
    end
  end

  assign flag_edge = next_slot == 2'd3;

  // send a sample, else the oldest response, else an idle word
  assign leaving = sample_due | response_valid;
  assign response_taken = response_valid & ~sample_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_slot <= 2'd0;
      out_valid <= 1'b0;
      out_type <= 1'b0;
      flag_valid <= 1'b0;
    end else begin
      out_slot <= next_slot;
      out_valid <= leaving;
      out_type <= response_taken;
      flag_valid <= flag_edge;
    end
  end

  clock_gate u_data_gate (
    .clk(gated_clk),
    .enable(leaving),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 32'd0;
    end else if (sample_due) begin
      out_data <= sample_data;
    end else begin
      out_data <= response_data;
    end
  end

  // register the four flags of an instant at its edge 11
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      flag <= '0;
    end else if (flag_edge) begin
      flag <= instant_flag;
    end
  end

endmodule
