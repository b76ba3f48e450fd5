// Partition reset from unknown state

module lane_reset_tb;

  localparam real PERIOD_NS = 6.25;
  localparam int START_EDGES = 4;
  localparam int RESET_EDGES = 4;
  localparam int RUN_EDGES = 400;
  localparam int PACKET_EDGE = 40;
  localparam int SAMPLE_EDGE = 60;
  localparam int SAMPLE_WORDS = 8;
  localparam int REPORT_LIMIT = 10;

  // Global read of VOTE, which the bench answers as the top would
  localparam logic [31:0] PACKET = {1'b0, 1'b1, 1'b0, 13'h000, 16'h0000};
  localparam logic [15:0] VOTE_RESET = 16'h0002;

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic [31:0] in_data;
  logic [1:0]  in_slot;
  logic        in_valid;
  logic        in_type;
  logic [31:0] out_data;
  logic [1:0]  out_slot;
  logic        out_valid;
  logic        out_type;
  logic [3:0]  flag;
  logic        flag_valid;
  logic        cfg_req_valid;
  logic        cfg_req_write;
  logic [12:0] cfg_req_addr;
  logic [15:0] cfg_req_data;
  logic        cfg_rsp_valid;
  logic        cfg_rsp_error;
  logic [15:0] cfg_rsp_data;
  logic        mbist_start;
  logic        mbist_done;
  logic [3:0]  mbist_fail;
  logic        active;

  imb_lane dut (.*);

  int edge_number;
  int errors;
  int responses;
  int requests;
  logic checking;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  // Answer each global request one edge later
  always @(posedge clk) begin
    cfg_rsp_valid <= (cfg_req_valid === 1'b1);
    cfg_rsp_error <= 1'b0;
    cfg_rsp_data <= VOTE_RESET;
  end

  // Check the control outputs in the middle of every cycle
  always @(negedge clk) begin
    if (checking) begin
      check_known("out_valid", ^out_valid);
      check_known("out_type", ^out_type);
      check_known("out_slot", ^out_slot);
      check_known("flag", ^flag);
      check_known("flag_valid", ^flag_valid);
      check_known("cfg_req_valid", ^cfg_req_valid);
      check_known("mbist_done", ^mbist_done);
      check_known("mbist_fail", ^mbist_fail);
      check_known("active", ^active);
      if (cfg_req_valid === 1'b1) begin
        requests++;
        $display("lane reset: global request at edge %0d", edge_number);
      end
      if (out_valid === 1'b1 && out_type === 1'b1) begin
        responses++;
        $display("lane reset: response %h at edge %0d", out_data, edge_number);
      end
      if (edge_number % 100 == 0) begin
        $display("lane reset: edge %0d, %0d errors", edge_number, errors);
      end
    end
  end

  function automatic void check_known(string name, logic reduced);
    if ($isunknown(reduced)) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("lane reset: %s unknown at edge %0d", name, edge_number);
      end
    end
  endfunction

  // Drive one lane word after an edge
  task automatic drive_word(logic valid, logic kind, logic [31:0] data);
    @(posedge clk);
    edge_number++;
    #(PERIOD_NS / 4);
    in_valid = valid;
    in_type = kind;
    in_data = data;
    in_slot = in_slot + 2'd1;
  endtask

  initial begin
    edge_number = 0;
    errors = 0;
    responses = 0;
    requests = 0;
    checking = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_start = 1'b0;
    in_valid = 1'b0;
    in_type = 1'b0;
    in_data = '0;
    in_slot = 2'd0;

    // Run a few edges from the unknown start, then reset for the minimum length
    rst_n = 1'b1;
    repeat (START_EDGES) drive_word(1'b0, 1'b0, '0);
    rst_n = 1'b0;
    $display("lane reset: rst_n low for %0d edges", RESET_EDGES);
    repeat (RESET_EDGES) drive_word(1'b0, 1'b0, '0);
    rst_n = 1'b1;
    edge_number = 0;
    checking = 1'b1;
    $display("lane reset: released, checking %0d edges", RUN_EDGES);

    // Send idle words, one packet and two instants of samples
    repeat (PACKET_EDGE) drive_word(1'b0, 1'b0, '0);
    while (in_slot != 2'd3) drive_word(1'b0, 1'b0, '0);
    drive_word(1'b1, 1'b1, PACKET);
    repeat (SAMPLE_EDGE - edge_number) drive_word(1'b0, 1'b0, '0);
    while (in_slot != 2'd3) drive_word(1'b0, 1'b0, '0);
    for (int word = 0; word < SAMPLE_WORDS; word++) begin
      drive_word(1'b1, 1'b0, $urandom());
    end
    repeat (RUN_EDGES - edge_number) drive_word(1'b0, 1'b0, '0);

    // Judge the run
    if (requests != 1 || responses != 1) begin
      $display("lane reset: expected one request and one response, saw %0d and %0d", requests,
               responses);
      errors++;
    end
    if (errors == 0) begin
      $display("RESET PASS");
      $finish;
    end
    $display("RESET FAIL %0d errors", errors);
    $fatal(1, "reset run failed");
  end

endmodule
