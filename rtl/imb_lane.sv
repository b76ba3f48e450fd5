// Lane partition

module imb_lane
  import imb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // lane input, west edge
  input  logic [31:0] in_data,
  input  logic [1:0]  in_slot,
  input  logic        in_valid,
  input  logic        in_type,

  // lane output, east edge
  output logic [31:0] out_data,
  output logic [1:0]  out_slot,
  output logic        out_valid,
  output logic        out_type,

  // channel flags of each instant
  output logic [3:0]  flag,
  output logic        flag_valid,

  // global register requests to the top
  output logic        cfg_req_valid,
  output logic        cfg_req_write,
  output logic [12:0] cfg_req_addr,
  output logic [15:0] cfg_req_data,
  input  logic        cfg_rsp_valid,
  input  logic        cfg_rsp_error,
  input  logic [15:0] cfg_rsp_data,

  // memory test
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [3:0]  mbist_fail,

  output logic        active
);

  logic        gated_clk;
  logic        root_enable;
  logic        busy;
  logic        resume;

  logic        port_valid;
  logic [1:0]  port_slot;
  logic [31:0] port_data;
  logic        port_sample;
  logic        port_packet;
  logic        first_word;
  logic        word_valid;
  logic        word_sample;
  logic [1:0]  word_slot;
  logic [31:0] word_data;
  logic        restart;
  logic        slot_error;
  logic        sample_drop;

  logic        leave_valid;
  logic [1:0]  leave_channel;
  logic [31:0] leave_data;
  logic        sample_due;
  logic [31:0] sample_data;

  logic [CHANNELS-1:0][7:0] mag_scale;
  logic [CHANNELS-1:0][7:0] diff_scale;
  logic [CHANNELS-1:0] instant_flag;
  logic [CHANNELS-1:0] window_full;

  logic        packet_pending;
  logic        response_taken;
  logic        response_valid;
  logic [31:0] response_data;

  logic        mbist_busy;
  logic        mbist_owns_memory;
  logic        mbist_finish;
  logic        bist_select;
  logic        bist_read;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic [31:0] bist_write_data;
  logic        bist_capture;
  logic [CHANNELS-1:0][31:0] capture_data;

  // Scan chains are stitched into the netlist, so the RTL leaves them open.
  assign scan_out = 4'd0;

  // verilator lint_off UNUSEDSIGNAL
  logic [3:0] scan_unused;
  assign scan_unused = scan_in;
  // verilator lint_on UNUSEDSIGNAL

  // gate the partition's root clock
  // A pending restart is one of the terms, so the gated logic takes it at the next edge even
  // when the partition sleeps.
  assign busy = port_valid | word_valid | restart | packet_pending | mbist_start | mbist_busy;

  lane_sleep u_sleep (
    .clk(clk),
    .gated_clk(gated_clk),
    .rst_n(rst_n),
    .busy(busy),
    .root_enable(root_enable),
    .awake(active)
  );

  clock_gate u_root_gate (
    .clk(clk),
    .enable(root_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  assign resume = ~active;

  // input stage, always clocked
  lane_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_data(in_data),
    .in_slot(in_slot),
    .in_valid(in_valid),
    .in_type(in_type),
    .mbist_busy(mbist_busy),
    .mbist_finish(mbist_finish),
    .port_valid(port_valid),
    .port_slot(port_slot),
    .port_data(port_data),
    .port_sample(port_sample),
    .port_packet(port_packet),
    .first_word(first_word),
    .word_valid(word_valid),
    .word_sample(word_sample),
    .word_slot(word_slot),
    .word_data(word_data),
    .restart(restart),
    .slot_error(slot_error),
    .sample_drop(sample_drop)
  );

  // magnitude, window and threshold detector
  lane_detector u_detector (
    .clk(gated_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .restart(restart),
    .word_slot(word_slot),
    .sample_valid(word_sample),
    .sample_data(word_data),
    .leave_valid(leave_valid),
    .leave_channel(leave_channel),
    .leave_data(leave_data),
    .mag_scale(mag_scale),
    .diff_scale(diff_scale),
    .instant_flag(instant_flag),
    .window_full(window_full)
  );

  // sample rings in the four SRAMs
  lane_delay u_delay (
    .gated_clk(gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .restart(restart),
    .mbist_busy(mbist_busy),
    .mbist_owns_memory(mbist_owns_memory),
    .resume(resume),
    .port_slot(port_slot),
    .port_sample(port_sample),
    .port_data(port_data),
    .leave_valid(leave_valid),
    .leave_channel(leave_channel),
    .leave_data(leave_data),
    .sample_due(sample_due),
    .sample_data(sample_data),
    .bist_select(bist_select),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data),
    .bist_capture(bist_capture),
    .capture_data(capture_data)
  );

  // packets, registers and responses
  lane_packet u_packet (
    .gated_clk(gated_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_packet(port_packet),
    .word_data(word_data),
    .slot_error(slot_error),
    .sample_drop(sample_drop),
    .window_full(window_full),
    .mbist_busy(mbist_busy),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_write(cfg_req_write),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_data(cfg_req_data),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_error(cfg_rsp_error),
    .cfg_rsp_data(cfg_rsp_data),
    .mag_scale(mag_scale),
    .diff_scale(diff_scale),
    .response_taken(response_taken),
    .response_valid(response_valid),
    .response_data(response_data),
    .pending(packet_pending)
  );

  // memory test engine
  lane_mbist u_mbist (
    .gated_clk(gated_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .busy(mbist_busy),
    .owns_memory(mbist_owns_memory),
    .finish(mbist_finish),
    .bist_select(bist_select),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data),
    .bist_capture(bist_capture),
    .capture_data(capture_data)
  );

  // output stage
  lane_output u_output (
    .clk(clk),
    .gated_clk(gated_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_slot(in_slot),
    .first_word(first_word),
    .restart(restart),
    .word_slot(word_slot),
    .sample_due(sample_due),
    .sample_data(sample_data),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_taken(response_taken),
    .instant_flag(instant_flag),
    .out_data(out_data),
    .out_slot(out_slot),
    .out_valid(out_valid),
    .out_type(out_type),
    .flag(flag),
    .flag_valid(flag_valid)
  );

endmodule
