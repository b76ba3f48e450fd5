// Top-level reset from unknown state

module imb_reset_tb;

  localparam real PERIOD_NS = 6.25;
  localparam real TEST_PERIOD_NS = 25.0;
  localparam int LANES = 4;
  localparam int START_EDGES = 4;
  localparam int RESET_EDGES = 4;
  localparam int RUN_EDGES = 400;
  localparam int PACKET_EDGE = 40;
  localparam int SAMPLE_EDGE = 60;
  localparam int SAMPLE_WORDS = 8;
  localparam int REPORT_LIMIT = 10;

  // Global read of VOTE on lane 0
  localparam logic [31:0] PACKET = {1'b0, 1'b1, 1'b0, 13'h000, 16'h0000};

  logic         clk;
  logic         rst_n;
  logic         test_clk;
  logic         test_mode;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;
  logic [127:0] in_data;
  logic [7:0]   in_slot;
  logic [3:0]   in_valid;
  logic [3:0]   in_type;
  logic [127:0] out_data;
  logic [7:0]   out_slot;
  logic [3:0]   out_valid;
  logic [3:0]   out_type;

  imb dut (.*);

  int edge_number;
  int errors;
  int responses;
  logic checking;
  logic [1:0] slot;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    test_clk = 1'b0;
    forever #(TEST_PERIOD_NS / 2) test_clk = ~test_clk;
  end

  // Check the control outputs in the middle of every cycle
  always @(negedge clk) begin
    if (checking) begin
      check_known("out_valid", ^out_valid);
      check_known("out_type", ^out_type);
      check_known("out_slot", ^out_slot);
      if (out_valid[0] === 1'b1 && out_type[0] === 1'b1) begin
        responses++;
        $display("top reset: response %h at edge %0d", out_data[31:0], edge_number);
      end
      if (edge_number % 100 == 0) begin
        $display("top reset: edge %0d, %0d errors", edge_number, errors);
      end
    end
  end

  function automatic void check_known(string name, logic reduced);
    if ($isunknown(reduced)) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("top reset: %s unknown at edge %0d", name, edge_number);
      end
    end
  endfunction

  // Drive one word on every lane after an edge, lane 0's word given and the others idle
  task automatic drive_word(logic valid, logic kind, logic [31:0] data, logic all_lanes);
    @(posedge clk);
    edge_number++;
    #(PERIOD_NS / 4);
    slot = slot + 2'd1;
    for (int lane = 0; lane < LANES; lane++) begin
      in_valid[lane] = (lane == 0 || all_lanes) ? valid : 1'b0;
      in_type[lane] = (lane == 0 || all_lanes) ? kind : 1'b0;
      in_data[32*lane +: 32] = (lane == 0 || all_lanes) ? data + lane : '0;
      in_slot[2*lane +: 2] = slot;
    end
  endtask

  task automatic idle_until_slot_3();
    while (slot != 2'd3) drive_word(1'b0, 1'b0, '0, 1'b1);
  endtask

  initial begin
    edge_number = 0;
    errors = 0;
    responses = 0;
    checking = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = '0;
    in_type = '0;
    in_data = '0;
    in_slot = '0;
    slot = 2'd0;

    // Run a few edges from the unknown start, then reset for the minimum length
    rst_n = 1'b1;
    repeat (START_EDGES) drive_word(1'b0, 1'b0, '0, 1'b1);
    rst_n = 1'b0;
    $display("top reset: rst_n low for %0d edges", RESET_EDGES);
    repeat (RESET_EDGES) drive_word(1'b0, 1'b0, '0, 1'b1);
    rst_n = 1'b1;
    edge_number = 0;
    checking = 1'b1;
    $display("top reset: released, checking %0d edges", RUN_EDGES);

    // Send idle words, one packet on lane 0 and two instants of samples on every lane
    repeat (PACKET_EDGE) drive_word(1'b0, 1'b0, '0, 1'b1);
    idle_until_slot_3();
    drive_word(1'b1, 1'b1, PACKET, 1'b0);
    repeat (SAMPLE_EDGE - edge_number) drive_word(1'b0, 1'b0, '0, 1'b1);
    idle_until_slot_3();
    for (int word = 0; word < SAMPLE_WORDS; word++) begin
      drive_word(1'b1, 1'b0, $urandom(), 1'b1);
    end
    repeat (RUN_EDGES - edge_number) drive_word(1'b0, 1'b0, '0, 1'b1);

    // Judge the run
    if (responses != 1) begin
      $display("top reset: expected one response on lane 0, saw %0d", responses);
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
