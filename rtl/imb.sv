// Interference burst detector and blanker

module imb
  import imb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  // lanes in, west edge
  input  logic [127:0] in_data,
  input  logic [7:0]   in_slot,
  input  logic [3:0]   in_valid,
  input  logic [3:0]   in_type,

  // lanes out, east edge
  output logic [127:0] out_data,
  output logic [7:0]   out_slot,
  output logic [3:0]   out_valid,
  output logic [3:0]   out_type
);

  localparam int DISTANCE_WIDTH = $clog2(TAPER_ENTRIES) + 1;
  localparam int IDLE_WIDTH = $clog2(IDLE_CYCLES_TO_SLEEP + 1);
  localparam logic [GAIN_WIDTH-1:0] GAIN_UNITY = 16'h8000;

  // lane register, two multiplier stages and output register
  localparam int STAGES = 4;

  logic                                     shift_select;
  logic                                     core_clk;
  logic                                     rst_n_sync;
  logic                                     datapath_clk;
  logic                                     root_enable;
  logic                                     wake;
  logic [IDLE_WIDTH-1:0]                    idle_count;
  logic [LANES-1:0]                         active_q;
  logic                                     flag_valid_q;
  logic [2:0]                               step_q;
  logic [3:0]                               instant_phase;

  // partition ports
  logic [LANES-1:0][31:0]                   lane_data;
  logic [LANES-1:0][1:0]                    lane_slot;
  logic [LANES-1:0]                         lane_valid;
  logic [LANES-1:0]                         lane_type;
  logic [LANES-1:0][CHANNELS-1:0]           lane_flag;
  logic                                     lane_flag_valid;
  logic [LANES-1:0]                         lane_request_valid;
  logic                                     lane_request_write;
  logic [ADDRESS_WIDTH-1:0]                 lane_request_address;
  logic [15:0]                              lane_request_data;
  logic [LANES-1:0]                         lane_response_valid;
  logic [LANES-1:0]                         lane_response_error;
  logic [LANES-1:0][15:0]                   lane_response_data;
  logic [LANES-1:0]                         lane_active;
  logic [LANES-1:0]                         mbist_done;
  logic [LANES-1:0][CHANNELS-1:0]           mbist_fail;
  logic                                     mbist_start;
  logic                                     mbist_busy;
  logic [LANES-1:1]                         refuse_q;

  // global settings
  logic [4:0]                               vote;
  logic [GUARD_WIDTH-1:0]                   pre_guard;
  logic [GUARD_WIDTH-1:0]                   post_guard;
  logic [DISTANCE_WIDTH-1:0]                taper_length;
  logic [TAPER_ENTRIES-1:0][GAIN_WIDTH-1:0] taper_table;

  // gain path
  logic                                     mask;
  logic [DISTANCE_WIDTH-1:0]                distance;
  logic [GAIN_WIDTH-1:0]                    gain;

  // select the shift clock in scan shift
  assign shift_select = test_mode & scan_en;

  clock_mux u_clock_mux (
    .clk0(clk),
    .clk1(test_clk),
    .select(shift_select),
    .clk_out(core_clk)
  );

  // release the reset on the core clock
  reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_n_sync)
  );

  // partitions
  imb_lane u_lane0 (
    .clk(core_clk),
    .rst_n(rst_n_sync),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .in_data(in_data[31:0]),
    .in_slot(in_slot[1:0]),
    .in_valid(in_valid[0]),
    .in_type(in_type[0]),
    .out_data(lane_data[0]),
    .out_slot(lane_slot[0]),
    .out_valid(lane_valid[0]),
    .out_type(lane_type[0]),
    .flag(lane_flag[0]),
    .flag_valid(lane_flag_valid),
    .cfg_req_valid(lane_request_valid[0]),
    .cfg_req_write(lane_request_write),
    .cfg_req_addr(lane_request_address),
    .cfg_req_data(lane_request_data),
    .cfg_rsp_valid(lane_response_valid[0]),
    .cfg_rsp_error(lane_response_error[0]),
    .cfg_rsp_data(lane_response_data[0]),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done[0]),
    .mbist_fail(mbist_fail[0]),
    .active(lane_active[0])
  );

  // Lanes 1 to 3 carry no global registers, so their flag_valid and request fields other than
  // valid are left open.
  imb_lane u_lane1 (
    .clk(core_clk),
    .rst_n(rst_n_sync),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .in_data(in_data[63:32]),
    .in_slot(in_slot[3:2]),
    .in_valid(in_valid[1]),
    .in_type(in_type[1]),
    .out_data(lane_data[1]),
    .out_slot(lane_slot[1]),
    .out_valid(lane_valid[1]),
    .out_type(lane_type[1]),
    .flag(lane_flag[1]),
    .flag_valid(),
    .cfg_req_valid(lane_request_valid[1]),
    .cfg_req_write(),
    .cfg_req_addr(),
    .cfg_req_data(),
    .cfg_rsp_valid(lane_response_valid[1]),
    .cfg_rsp_error(lane_response_error[1]),
    .cfg_rsp_data(lane_response_data[1]),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done[1]),
    .mbist_fail(mbist_fail[1]),
    .active(lane_active[1])
  );

  imb_lane u_lane2 (
    .clk(core_clk),
    .rst_n(rst_n_sync),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .in_data(in_data[95:64]),
    .in_slot(in_slot[5:4]),
    .in_valid(in_valid[2]),
    .in_type(in_type[2]),
    .out_data(lane_data[2]),
    .out_slot(lane_slot[2]),
    .out_valid(lane_valid[2]),
    .out_type(lane_type[2]),
    .flag(lane_flag[2]),
    .flag_valid(),
    .cfg_req_valid(lane_request_valid[2]),
    .cfg_req_write(),
    .cfg_req_addr(),
    .cfg_req_data(),
    .cfg_rsp_valid(lane_response_valid[2]),
    .cfg_rsp_error(lane_response_error[2]),
    .cfg_rsp_data(lane_response_data[2]),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done[2]),
    .mbist_fail(mbist_fail[2]),
    .active(lane_active[2])
  );

  imb_lane u_lane3 (
    .clk(core_clk),
    .rst_n(rst_n_sync),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .in_data(in_data[127:96]),
    .in_slot(in_slot[7:6]),
    .in_valid(in_valid[3]),
    .in_type(in_type[3]),
    .out_data(lane_data[3]),
    .out_slot(lane_slot[3]),
    .out_valid(lane_valid[3]),
    .out_type(lane_type[3]),
    .flag(lane_flag[3]),
    .flag_valid(),
    .cfg_req_valid(lane_request_valid[3]),
    .cfg_req_write(),
    .cfg_req_addr(),
    .cfg_req_data(),
    .cfg_rsp_valid(lane_response_valid[3]),
    .cfg_rsp_error(lane_response_error[3]),
    .cfg_rsp_data(lane_response_data[3]),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done[3]),
    .mbist_fail(mbist_fail[3]),
    .active(lane_active[3])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[19:16] = '0;

  // register the partitions' activity
  always_ff @(posedge core_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      active_q <= '0;
    end else begin
      active_q <= lane_active;
    end
  end

  // Requests open the root gate directly, since the answer is due in the next cycle.
  assign wake = (|active_q) | (|lane_request_valid) | mbist_busy;

  // count the idle cycles before sleep
  always_ff @(posedge core_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      idle_count <= '0;
    end else if (wake) begin
      idle_count <= IDLE_WIDTH'(IDLE_CYCLES_TO_SLEEP);
    end else if (idle_count != '0) begin
      idle_count <= idle_count - 1'b1;
    end
  end

  // Keep the gates open during reset, so that registers behind them clear even where the reset is
  // low from the start and gives their asynchronous clear no edge in simulation.
  assign root_enable = wake | (idle_count != '0) | !rst_n_sync;

  clock_gate u_root_gate (
    .clk(core_clk),
    .enable(root_enable),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // The phase of the instant comes from lane 0's flag_valid on the ungated branch, so the gain
  // path steps in the right cycle from the first edge after a wake. Phase 0 is the cycle before
  // the mask enters the dilation.
  always_ff @(posedge core_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      flag_valid_q <= 1'b0;
      step_q <= '0;
    end else begin
      flag_valid_q <= lane_flag_valid;
      step_q <= {step_q[1:0], flag_valid_q};
    end
  end

  assign instant_phase = {flag_valid_q, step_q};

  // global registers
  imb_registers u_registers (
    .clk(datapath_clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .request_valid(lane_request_valid[0]),
    .request_write(lane_request_write),
    .request_address(lane_request_address),
    .request_data(lane_request_data),
    .response_valid(lane_response_valid[0]),
    .response_error(lane_response_error[0]),
    .response_data(lane_response_data[0]),
    .vote(vote),
    .pre_guard(pre_guard),
    .post_guard(post_guard),
    .taper_length(taper_length),
    .taper_table(taper_table),
    .mbist_start(mbist_start),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // refuse the global requests of lanes 1 to 3
  always_ff @(posedge datapath_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      refuse_q <= '0;
    end else begin
      refuse_q <= lane_request_valid[LANES-1:1];
    end
  end

  for (genvar lane = 1; lane < LANES; lane++) begin : g_refuse
    assign lane_response_valid[lane] = refuse_q[lane];
    assign lane_response_error[lane] = refuse_q[lane];
    assign lane_response_data[lane] = '0;
  end

  // gain path
  imb_vote u_vote (
    .clk(datapath_clk),
    .rst_n(rst_n_sync),
    .flags(lane_flag),
    .vote(vote),
    .mask(mask)
  );

  imb_dilation u_dilation (
    .clk(datapath_clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .phase(instant_phase),
    .mask(mask),
    .pre_guard(pre_guard),
    .post_guard(post_guard),
    .distance(distance)
  );

  imb_taper u_taper (
    .clk(datapath_clk),
    .rst_n(rst_n_sync),
    .classify(instant_phase[1]),
    .load(instant_phase[2]),
    .distance(distance),
    .taper_length(taper_length),
    .taper_table(taper_table),
    .gain(gain)
  );

  // lane paths
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [STAGES-1:0][3:0] control;
    logic [31:0]            word_q;
    logic [GAIN_WIDTH-1:0]  gain_q;
    logic [31:0]            result;
    logic [31:0]            out_data_q;

    // Slot, valid and type run on the ungated branch, so the output slot keeps rotating and valid
    // stays low while the datapath sleeps.
    always_ff @(posedge core_clk or negedge rst_n_sync) begin
      if (!rst_n_sync) begin
        control <= '0;
      end else begin
        control <= {control[STAGES-2:0], {lane_type[lane], lane_valid[lane], lane_slot[lane]}};
      end
    end

    // register the partition's word
    always_ff @(posedge datapath_clk or negedge rst_n_sync) begin
      if (!rst_n_sync) begin
        word_q <= '0;
      end else begin
        word_q <= lane_data[lane];
      end
    end

    // Each lane takes its own copy of the gain with the instant's slot-0 word, so the wire from
    // the taper to the lane's multipliers has a cycle of its own.
    always_ff @(posedge datapath_clk or negedge rst_n_sync) begin
      if (!rst_n_sync) begin
        gain_q <= GAIN_UNITY;
      end else if (instant_phase[3]) begin
        gain_q <= gain;
      end
    end

    imb_multiplier u_multiplier (
      .clk(datapath_clk),
      .rst_n(rst_n_sync),
      .word(word_q),
      .bypass(control[0][3]),
      .gain(gain_q),
      .result(result)
    );

    // register the output word
    always_ff @(posedge datapath_clk or negedge rst_n_sync) begin
      if (!rst_n_sync) begin
        out_data_q <= '0;
      end else begin
        out_data_q <= result;
      end
    end

    assign out_data[32*lane +: 32] = out_data_q;
    assign out_slot[2*lane +: 2] = control[STAGES-1][1:0];
    assign out_valid[lane] = control[STAGES-1][2];
    assign out_type[lane] = control[STAGES-1][3];
  end

endmodule
