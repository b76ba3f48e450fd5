// Global registers

module imb_registers
  import imb_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // requests from lane 0
  input  logic                                     request_valid,
  input  logic                                     request_write,
  input  logic [ADDRESS_WIDTH-1:0]                 request_address,
  input  logic [15:0]                              request_data,
  output logic                                     response_valid,
  output logic                                     response_error,
  output logic [15:0]                              response_data,

  // blanking settings
  output logic [4:0]                               vote,
  output logic [GUARD_WIDTH-1:0]                   pre_guard,
  output logic [GUARD_WIDTH-1:0]                   post_guard,
  output logic [$clog2(TAPER_ENTRIES):0]           taper_length,
  output logic [TAPER_ENTRIES-1:0][GAIN_WIDTH-1:0] taper_table,

  // memory test
  output logic                                     mbist_start,
  output logic                                     mbist_busy,
  input  logic [LANES-1:0]                         mbist_done,
  input  logic [LANES*CHANNELS-1:0]                mbist_fail
);

  localparam int INDEX_WIDTH = $clog2(TAPER_ENTRIES);
  localparam int LENGTH_WIDTH = INDEX_WIDTH + 1;

  logic                     hit_vote;
  logic                     hit_pre_guard;
  logic                     hit_post_guard;
  logic                     hit_taper_length;
  logic                     hit_mbist_control;
  logic                     hit_mbist_status;
  logic                     hit_mbist_fail;
  logic                     hit_taper_table;
  logic                     decoded;
  logic                     read_only;
  logic                     error;
  logic                     setting_write;
  logic                     table_write;
  logic                     bank_clk;
  logic [INDEX_WIDTH-1:0]   table_index;
  logic [LENGTH_WIDTH-1:0]  length_written;
  logic [15:0]              read_data;
  logic                     mbist_begin;
  logic                     mbist_end;
  logic                     mbist_done_q;
  logic                     mbist_pass_q;
  logic [LANES*CHANNELS-1:0] mbist_fail_q;

  // decode the address
  assign hit_vote = request_address == TOP_VOTE;
  assign hit_pre_guard = request_address == TOP_PRE_GUARD;
  assign hit_post_guard = request_address == TOP_POST_GUARD;
  assign hit_taper_length = request_address == TOP_TAPER_LENGTH;
  assign hit_mbist_control = request_address == TOP_MBIST_CONTROL;
  assign hit_mbist_status = request_address == TOP_MBIST_STATUS;
  assign hit_mbist_fail = request_address == TOP_MBIST_FAIL;
  assign hit_taper_table = request_address[ADDRESS_WIDTH-1:INDEX_WIDTH] == TOP_TAPER_TABLE[ADDRESS_WIDTH-1:INDEX_WIDTH];
  assign table_index = request_address[INDEX_WIDTH-1:0];

  assign decoded = hit_vote | hit_pre_guard | hit_post_guard | hit_taper_length | hit_mbist_control
                 | hit_mbist_status | hit_mbist_fail | hit_taper_table;
  assign read_only = hit_mbist_status | hit_mbist_fail;
  assign error = !decoded || (request_write && read_only);

  // clock the settings and the table only for their writes and reset
  assign setting_write = request_valid & request_write
                       & (hit_vote | hit_pre_guard | hit_post_guard | hit_taper_length);
  assign table_write = request_valid & request_write & hit_taper_table;

  clock_gate u_bank_gate (
    .clk(clk),
    .enable(setting_write | !rst_n),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  // store at most a full-length taper
  assign length_written = (request_data[LENGTH_WIDTH-1:0] > LENGTH_WIDTH'(TAPER_ENTRIES))
                        ? LENGTH_WIDTH'(TAPER_ENTRIES)
                        : request_data[LENGTH_WIDTH-1:0];

  // write the settings
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      vote <= VOTE_RESET;
      pre_guard <= GUARD_RESET;
      post_guard <= GUARD_RESET;
      taper_length <= TAPER_LENGTH_RESET;
    end else if (request_valid && request_write) begin
      if (hit_vote) begin
        vote <= request_data[4:0];
      end
      if (hit_pre_guard) begin
        pre_guard <= request_data[GUARD_WIDTH-1:0];
      end
      if (hit_post_guard) begin
        post_guard <= request_data[GUARD_WIDTH-1:0];
      end
      if (hit_taper_length) begin
        taper_length <= length_written;
      end
    end
  end

  // Each table entry has a clock of its own that runs only for a write to it, so that its
  // flip-flops need no enable and the index decoder drives one gate per entry.
  for (genvar e = 0; e < TAPER_ENTRIES; e++) begin : g_entry
    logic                  entry_clk;
    logic [GAIN_WIDTH-1:0] entry_q;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable((table_write && table_index == INDEX_WIDTH'(e)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= TAPER_RESET[e];
      end else begin
        entry_q <= request_data;
      end
    end

    assign taper_table[e] = entry_q;
  end

  // A run begins on a write of 1 and ends once every partition reports done. The start is raised
  // only while no done is still high from the run before, so a stale done can't end a new run.
  assign mbist_begin = request_valid && request_write && hit_mbist_control && request_data[0] && !mbist_busy;
  assign mbist_end = mbist_start && (&mbist_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_busy <= 1'b0;
    end else if (mbist_begin) begin
      mbist_busy <= 1'b1;
    end else if (mbist_end) begin
      mbist_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else if (mbist_end) begin
      mbist_start <= 1'b0;
    end else if (mbist_busy && !(|mbist_done)) begin
      mbist_start <= 1'b1;
    end
  end

  // record the result of the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done_q <= 1'b0;
      mbist_pass_q <= 1'b0;
      mbist_fail_q <= '0;
    end else if (mbist_begin) begin
      mbist_done_q <= 1'b0;
      mbist_pass_q <= 1'b0;
      mbist_fail_q <= '0;
    end else if (mbist_end) begin
      mbist_done_q <= 1'b1;
      mbist_pass_q <= !(|mbist_fail);
      mbist_fail_q <= mbist_fail;
    end
  end

  // select the read data
  always_comb begin
    read_data = '0;
    if (hit_vote) begin
      read_data = 16'(vote);
    end
    if (hit_pre_guard) begin
      read_data = 16'(pre_guard);
    end
    if (hit_post_guard) begin
      read_data = 16'(post_guard);
    end
    if (hit_taper_length) begin
      read_data = 16'(taper_length);
    end
    if (hit_mbist_control) begin
      read_data = 16'(mbist_busy);
    end
    if (hit_mbist_status) begin
      read_data = 16'({mbist_pass_q, mbist_done_q});
    end
    if (hit_mbist_fail) begin
      read_data = mbist_fail_q;
    end
    if (hit_taper_table) begin
      read_data = taper_table[table_index];
    end
  end

  // answer one cycle after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= request_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_error <= 1'b0;
      response_data <= '0;
    end else if (request_valid) begin
      response_error <= error;
      response_data <= error ? '0 : read_data;
    end
  end

endmodule
