// Lane input stage

module lane_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // lane word from the west edge
  input  logic [31:0] in_data,
  input  logic [1:0]  in_slot,
  input  logic        in_valid,
  input  logic        in_type,

  // memory test state
  input  logic        mbist_busy,
  input  logic        mbist_finish,

  // port register, edge 0 of the word
  output logic        port_valid,
  output logic [1:0]  port_slot,
  output logic [31:0] port_data,
  output logic        port_sample,
  output logic        port_packet,
  output logic        first_word,

  // input register, edge 1 of the word
  output logic        word_valid,
  output logic        word_sample,
  output logic [1:0]  word_slot,
  output logic [31:0] word_data,
  output logic        restart,
  output logic        slot_error,
  output logic        sample_drop
);

  logic       port_type;
  logic       port_loaded;
  logic       rotation_known;
  logic [1:0] expected_slot;
  logic       rotation_error;
  logic       restart_next;
  logic       port_data_clk;
  logic       word_data_clk;

  // capture the lane word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_type <= 1'b0;
      port_slot <= 2'd0;
    end else begin
      port_valid <= in_valid;
      port_type <= in_type;
      port_slot <= in_slot;
    end
  end

  clock_gate u_port_data_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(port_data_clk)
  );

  always_ff @(posedge port_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
    end else begin
      port_data <= in_data;
    end
  end

  // track the slot rotation, set by the first word after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_loaded <= 1'b0;
      rotation_known <= 1'b0;
      expected_slot <= 2'd0;
    end else begin
      port_loaded <= 1'b1;
      rotation_known <= port_loaded;
      expected_slot <= port_slot + 2'd1;
    end
  end

  assign first_word = ~port_loaded;
  assign rotation_error = rotation_known & (port_slot != expected_slot);

  // classify the word
  // The word that enters the input register with a restart is never a sample, so that the
  // restart takes its place in the detector's pipeline.
  assign restart_next = rotation_error | mbist_finish;
  assign port_sample = port_valid & ~port_type & ~restart_next & ~mbist_busy;
  assign port_packet = port_valid & port_type & ~rotation_error;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_sample <= 1'b0;
      word_slot <= 2'd0;
      restart <= 1'b0;
      slot_error <= 1'b0;
      sample_drop <= 1'b0;
    end else begin
      word_valid <= port_valid;
      word_sample <= port_sample;
      word_slot <= port_slot;
      restart <= restart_next;
      slot_error <= rotation_error;
      sample_drop <= port_valid & ~port_type & ~rotation_error & (mbist_busy | mbist_finish);
    end
  end

  clock_gate u_word_data_gate (
    .clk(clk),
    .enable(port_valid),
    .test_enable(scan_en),
    .gated_clk(word_data_clk)
  );

  always_ff @(posedge word_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
    end else begin
      word_data <= port_data;
    end
  end

endmodule
