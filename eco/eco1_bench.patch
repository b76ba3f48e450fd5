diff --git a/tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv b/tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv
index 3e16158..e36875e 100644
--- a/tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv
+++ b/tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv
@@ -32,6 +32,7 @@ module RM_IHPSG13_1P_256x32_c2_bm_bist (
   logic [31:0] memory [WORDS];
   logic [31:0] read_word;
   string       path = $sformatf("%m");
+  int          sram;
   logic        fault_on;
 
   // March C- follower
@@ -65,11 +66,15 @@ module RM_IHPSG13_1P_256x32_c2_bm_bist (
     return -1;
   endfunction
 
-  // Clear the follower, and find the faulty SRAM by its lane and channel in the instance path
+  // Clear the follower, and find this SRAM's number and the faulty SRAM by lane and channel in
+  // the instance path
   initial begin
     int number;
     int lane;
     int channel;
+    lane = digit_after(path, "u_lane");
+    channel = digit_after(path, "channel[");
+    sram = channel < 0 ? -1 : lane >= 0 ? 4 * lane + channel : channel;
     fault_on = 1'b0;
     march_seen = 1'b0;
     march_on = 1'b0;
@@ -79,8 +84,6 @@ module RM_IHPSG13_1P_256x32_c2_bm_bist (
     select_cleared = 1'b0;
     clock_edge = -1.0;
     if ($value$plusargs("sram_fault=%d", number)) begin
-      lane = digit_after(path, "u_lane");
-      channel = digit_after(path, "channel[");
       if (channel >= 0 && (lane >= 0 ? 4 * lane + channel == number : channel == number % 4)) begin
         fault_on = 1'b1;
         $display("SRAM fault: bit %0d of word %02h reads 1 through the BIST port of %s", FAULT_BIT,
@@ -110,10 +113,24 @@ module RM_IHPSG13_1P_256x32_c2_bm_bist (
     return word;
   endfunction
 
+  // Count an access of the selected port for the bench. An unknown enable counts, and only
+  // functional reads are counted by word.
+  function automatic void count_access(logic bist, logic enable, logic write, logic read,
+                                       logic [7:0] address);
+    if (sram < 0 || sram >= imb_bench_pkg::SRAMS || enable === 1'b0) begin
+      return;
+    end
+    imb_bench_pkg::sram_accesses[sram]++;
+    if (!bist && enable === 1'b1 && read === 1'b1 && write === 1'b0 && !$isunknown(address)) begin
+      imb_bench_pkg::sram_reads[sram][address]++;
+    end
+  endfunction
+
   // functional port
   always @(posedge A_CLK) begin
     if (A_BIST_EN !== 1'b1) begin
       read_word <= access(1'b0, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
+      count_access(1'b0, A_MEN, A_WEN, A_REN, A_ADDR);
     end
   end
 
@@ -123,6 +140,7 @@ module RM_IHPSG13_1P_256x32_c2_bm_bist (
     if (A_BIST_EN === 1'b1) begin
       read_word <= access(1'b1, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN,
                           A_BIST_BM);
+      count_access(1'b1, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR);
       // Follow March C- from the first reset
       if (imb_bench_pkg::reset_applied) begin
         follow_march(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
diff --git a/tb/imb_bench_pkg.sv b/tb/imb_bench_pkg.sv
index 131611e..fc0d6c9 100644
--- a/tb/imb_bench_pkg.sv
+++ b/tb/imb_bench_pkg.sv
@@ -11,6 +11,13 @@ package imb_bench_pkg;
   // Set by the testbench when rst_n first falls
   logic reset_applied = 1'b0;
 
+  // SRAM accesses, counted by the SRAM models for SRAM 4L + c: clock edges with the selected
+  // port's memory enable not low, and functional reads of each word
+  localparam int SRAMS = 16;
+  localparam int SRAM_WORDS = 256;
+  longint sram_accesses [SRAMS] = '{default: 0};
+  longint sram_reads [SRAMS][SRAM_WORDS] = '{default: '{default: 0}};
+
   // Power-virus monitor: imb_virus_monitor in imb_tb and the probes that tb/imb_virus_probes.sv
   // binds into the RTL fill these, in the virus run or with +virus_monitor alone
   localparam int VIRUS_LANES = 4;
diff --git a/tb/lane_scoreboard.sv b/tb/lane_scoreboard.sv
index 83b83c2..4e313cc 100644
--- a/tb/lane_scoreboard.sv
+++ b/tb/lane_scoreboard.sv
@@ -5,6 +5,7 @@ module lane_scoreboard
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
   input  logic [31:0] in_data,
   input  logic [1:0]  in_slot,
   input  logic        in_valid,
@@ -104,6 +105,7 @@ module lane_scoreboard
   // Partition state as the interface describes it
   logic        judging;
   logic        in_reset;
+  logic        scan_seen;
   longint      edge_number;
   longint      first_edge;
   logic        rotation_set;
@@ -149,6 +151,7 @@ module lane_scoreboard
     mbist_runs = 0;
     judging = 1'b0;
     in_reset = 1'b0;
+    scan_seen = 1'b0;
     edge_number = 0;
     start_before = 1'b0;
     for (int i = 0; i < RING; i++) begin
@@ -765,7 +768,9 @@ module lane_scoreboard
   endfunction
 
   // Judge each edge in the middle of the cycle after it. The lane inputs still hold the word that
-  // entered at the edge, while mbist_start and cfg_rsp_* hold what the top set at it.
+  // entered at the edge, while mbist_start and cfg_rsp_* hold what the top set at it. From the
+  // first edge that sees test_mode high the outputs have no defined value, so nothing is judged
+  // again until the next reset.
   always @(posedge clk) begin
     edge_number = edge_number + 1;
   end
@@ -789,11 +794,19 @@ module lane_scoreboard
         last_condition = edge_number;
         check_reset();
         awake_before = 1'b1;
+        scan_seen = 1'b0;
       end else begin
         if (in_reset) begin
           in_reset = 1'b0;
           first_edge = edge_number;
         end
+        if (test_mode !== 1'b0 && !scan_seen) begin
+          $display("scoreboard: test_mode at edge %0d, outputs unjudged until the next reset",
+                   edge_number);
+          scan_seen = 1'b1;
+        end
+      end
+      if (rst_n === 1'b1 && !scan_seen) begin
         check_output();
         follow_mbist(start_sampled);
         band = mbist_end == edge_number;
diff --git a/tb/lane_tb.sv b/tb/lane_tb.sv
index 8243e96..1b59b20 100644
--- a/tb/lane_tb.sv
+++ b/tb/lane_tb.sv
@@ -16,6 +16,8 @@ module lane_tb;
   localparam int SLEEP_EDGES = 806;
   localparam int RESET_IDLE_EDGES = 860;
   localparam int REPORT_LIMIT = 20;
+  localparam int SAMPLE_WORDS = 248;
+  localparam int SCAN_EDGES = 64;
   localparam logic [31:0] GENERATOR_SEED = 32'h2545f491;
   localparam logic [31:0] RANDOM_SEED = 32'h1f2e3d4c;
 
@@ -88,6 +90,7 @@ module lane_tb;
   lane_scoreboard u_scoreboard (
     .clk(clk),
     .rst_n(rst_n),
+    .test_mode(test_mode),
     .in_data(in_data),
     .in_slot(in_slot),
     .in_valid(in_valid),
@@ -483,6 +486,36 @@ module lane_tb;
     end
   endtask
 
+  // Samples in every slot but one, which carries idle words
+  task automatic stream_except(int count, int quiet);
+    repeat (count) begin
+      if (slot_counter == 2'(quiet)) begin
+        idle(1);
+      end else begin
+        send_sample(next_random());
+      end
+    end
+  endtask
+
+  // SRAM accesses and reads of sample words, as the SRAM models count them
+  function automatic longint access_count();
+    longint count;
+    count = 0;
+    for (int sram = 0; sram < CHANNELS; sram++) begin
+      count += imb_bench_pkg::sram_accesses[sram];
+    end
+    return count;
+  endfunction
+
+  function automatic longint sample_reads(int channel);
+    longint count;
+    count = 0;
+    for (int word = 0; word < SAMPLE_WORDS; word++) begin
+      count += imb_bench_pkg::sram_reads[channel][word];
+    end
+    return count;
+  endfunction
+
   // Send one packet and wait for a response
   task automatic request(logic write, logic target, logic [12:0] address, logic [15:0] data,
                          output logic [31:0] response);
@@ -805,6 +838,56 @@ module lane_tb;
     expect_mbist_runs(1);
     play_case("mbist");
     expect_mbist_runs(2);
+
+    // test_mode in traffic and during a memory test, each followed by a reset
+    allow_edges(2000 + RESPONSE_TIMEOUT);
+    stream(400);
+    test_mode_window("while samples stream", 1'b1);
+    write_register(1'b1, MBIST_CONTROL, 16'h0001);
+    idle(POLL_EDGES);
+    test_mode_window("during a memory test", 1'b0);
+    expect_mbist_runs(3);
+  endtask
+
+  // Raise test_mode with scan_en low for SCAN_EDGES edges, after as many edges in which the SRAMs
+  // must be accessed. No access may follow until the reset that ends test mode, because the
+  // SRAMs are disabled.
+  task automatic test_mode_window(string what, logic samples);
+    longint accesses;
+    accesses = access_count();
+    if (samples) begin
+      stream(SCAN_EDGES);
+    end else begin
+      idle(SCAN_EDGES);
+    end
+    accesses = access_count() - accesses;
+    $display("scan: %0d SRAM accesses in %0d edges %s", accesses, SCAN_EDGES, what);
+    test_checks++;
+    if (accesses == 0) begin
+      bench_error($sformatf("no SRAM access counted %s", what));
+    end
+
+    $display("scan: test_mode high %s from edge %0d", what, edge_number + 1);
+    test_mode = 1'b1;
+    accesses = access_count();
+    if (samples) begin
+      stream(SCAN_EDGES);
+    end else begin
+      idle(SCAN_EDGES);
+    end
+    accesses = access_count() - accesses;
+    $display("scan: %0d SRAM accesses in %0d edges with test_mode high", accesses, SCAN_EDGES);
+    test_checks++;
+    if (accesses != 0) begin
+      bench_error($sformatf("SRAM accesses with test_mode high %s: %0d, expected 0", what,
+                            accesses));
+    end
+
+    // lower test_mode in the first edge of the reset
+    drive_edge(1'b0, 1'b0, 1'b0, 32'h0, -1);
+    test_mode = 1'b0;
+    reset_host(4);
+    idle(8);
   endtask
 
   // Sleep and wake
@@ -1020,6 +1103,47 @@ module lane_tb;
     stream(LATENCY + 40);
     idle(LATENCY + 40);
     expect_mbist_runs(1);
+
+    // a quiet channel in each slot
+    allow_edges(5000);
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      quiet_channel(channel);
+    end
+  endtask
+
+  // Quiet channel
+  // The channel's window is filled, and then its slot carries idle words while the others
+  // stream. Once its last sample has left, none of its sample words may be read, also when the
+  // word after another channel's sample breaks the rotation with the slot after the quiet one.
+  task automatic quiet_channel(int channel);
+    longint reads;
+    align();
+    stream(CHANNELS * (imb_pkg::WINDOW_LENGTH + 4));
+    reads = sample_reads(channel);
+    stream_except(LATENCY + 40, channel);
+    reads = sample_reads(channel) - reads;
+    $display("requests: %0d reads of channel %0d's sample words as its last samples left", reads,
+             channel);
+    test_checks++;
+    if (reads == 0) begin
+      bench_error($sformatf("no read of channel %0d's sample words counted", channel));
+    end
+
+    reads = sample_reads(channel);
+    while (slot_counter != 2'(channel - 1)) begin
+      stream_except(1, channel);
+    end
+    send_sample(next_random());
+    $display("requests: rotation error with channel %0d quiet at edge %0d", channel,
+             edge_number + 1);
+    drive_edge(1'b1, 1'b1, 1'b0, next_random(), channel + 1);
+    stream_except(32, channel);
+    reads = sample_reads(channel) - reads;
+    test_checks++;
+    if (reads != 0) begin
+      bench_error($sformatf("reads of quiet channel %0d's sample words: %0d, expected 0", channel,
+                            reads));
+    end
   endtask
 
   initial begin
