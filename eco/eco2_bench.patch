diff --git a/tb/imb_binds.sv b/tb/imb_binds.sv
index eb568e7..6cc4a3c 100644
--- a/tb/imb_binds.sv
+++ b/tb/imb_binds.sv
@@ -1,13 +1,27 @@
 // Checks bound inside the design
 
-// Bind the partition and SRAM wrapper checks, the sleep monitor and the
-// probes of the power-virus monitor. The
+// Bind the partition and SRAM wrapper checks, the sleep, memory test and
+// root gate monitors and the probes of the power-virus monitor. The
 // sign-off bench keeps to the top's ports, so this file is only part of the
 // project's own four-state runs on the RTL and on netlists (tb/inside.f).
 bind imb_lane imb_lane_x_checks u_x_checks (.*);
 bind imb_lane imb_lane_sleep_monitor u_sleep_monitor (.*);
+bind imb_lane imb_lane_mbist_monitor u_mbist_monitor (.*);
 bind sram_256x32 imb_sram_x_checks u_x_checks (.*);
 
+// The top's root gate monitor reads the partitions' ports and the probes in the kit's clock gate
+// cells, which the RTL and the netlists both have.
+bind imb imb_root_gate_monitor u_root_gate_monitor (
+  .clk(clk),
+  .rst_n(u_lane0.rst_n),
+  .test_mode(test_mode),
+  .active({u_lane3.active, u_lane2.active, u_lane1.active, u_lane0.active}),
+  .request_valid({u_lane3.cfg_req_valid, u_lane2.cfg_req_valid, u_lane1.cfg_req_valid,
+                  u_lane0.cfg_req_valid}),
+  .mbist_start(u_lane0.mbist_start)
+);
+bind sg13g2_slgcp_1 imb_root_gate_probe u_gate_probe (.enable(GATE));
+
 // Probes of the power-virus monitor: the window network and arrays of each partition, and the
 // gain at the top. A netlist keeps neither module, so there they bind to nothing.
 bind lane_detector imb_virus_window_probe #(
diff --git a/tb/imb_lane_mbist_monitor.sv b/tb/imb_lane_mbist_monitor.sv
new file mode 100644
index 0000000..30737ad
--- /dev/null
+++ b/tb/imb_lane_mbist_monitor.sv
@@ -0,0 +1,80 @@
+// Partition memory test monitor
+
+module imb_lane_mbist_monitor (
+  input logic clk,
+  input logic rst_n,
+  input logic test_mode,
+  input logic mbist_start,
+  input logic mbist_done
+);
+
+  // March C- makes ten accesses to each of the 256 words of every SRAM, at most one an edge.
+  localparam int MARCH_ACCESSES = 2560;
+  localparam int CHANNELS = 4;
+
+  string  path;
+  int     lane = 0;
+  logic   running = 1'b0;
+  logic   judging = 1'b0;
+  longint edges = 0;
+  longint start_edge = 0;
+  longint start_accesses [CHANNELS];
+
+  // find the lane in the instance path, lane 0 for a partition alone
+  initial begin
+    path = $sformatf("%m");
+    for (int i = 0; i + 6 < path.len(); i++) begin
+      if (path.substr(i, i + 5) == "u_lane" && path.getc(i + 6) >= "0" &&
+          path.getc(i + 6) <= "3") begin
+        lane = int'(path.getc(i + 6)) - int'("0");
+      end
+    end
+  end
+
+  always @(posedge clk) begin
+    edges++;
+  end
+
+  // Follow each run from the first edge that sees mbist_start to the rise of mbist_done
+  // Test mode leaves the outputs undefined until the next reset, so nothing is judged there.
+  always @(negedge clk) begin
+    if (rst_n !== 1'b1) begin
+      running = 1'b0;
+      judging = 1'b1;
+    end else if (test_mode !== 1'b0) begin
+      running = 1'b0;
+      judging = 1'b0;
+    end else if (judging) begin
+      if (!running && mbist_start === 1'b1 && mbist_done !== 1'b1) begin
+        running = 1'b1;
+        start_edge = edges;
+        for (int c = 0; c < CHANNELS; c++) begin
+          start_accesses[c] = imb_bench_pkg::sram_accesses[4 * lane + c];
+        end
+      end else if (running && mbist_done === 1'b1) begin
+        running = 1'b0;
+        check_run();
+      end
+    end
+  end
+
+  // Every SRAM of the lane must have seen the whole of March C- before done rises
+  function automatic void check_run();
+    longint made;
+    $display("%s: mbist_done rose %0d edges after mbist_start", path, edges - start_edge);
+    if (edges - start_edge < MARCH_ACCESSES) begin
+      imb_bench_pkg::bound_errors++;
+      $error("%s: mbist_done rose %0d edges after mbist_start, before the %0d accesses of March C-",
+             path, edges - start_edge, MARCH_ACCESSES);
+    end
+    for (int c = 0; c < CHANNELS; c++) begin
+      made = imb_bench_pkg::sram_accesses[4 * lane + c] - start_accesses[c];
+      if (made < MARCH_ACCESSES) begin
+        imb_bench_pkg::bound_errors++;
+        $error("%s: SRAM %0d made %0d accesses before mbist_done, expected at least %0d",
+               path, 4 * lane + c, made, MARCH_ACCESSES);
+      end
+    end
+  endfunction
+
+endmodule
diff --git a/tb/imb_root_gate_monitor.sv b/tb/imb_root_gate_monitor.sv
new file mode 100644
index 0000000..8e2acd3
--- /dev/null
+++ b/tb/imb_root_gate_monitor.sv
@@ -0,0 +1,183 @@
+// Top root gate monitor
+
+// Bound into every clock gate cell of the kit, and publishing the enable of each root gate by the
+// cell's instance path. The RTL's wrapper u_root_gate holds the cell u_cell, and the netlists keep
+// that cell under the same path.
+module imb_root_gate_probe (
+  input logic enable
+);
+
+  string scope;
+  logic  root = 1'b0;
+
+  initial begin
+    scope = imb_root_gate_pkg::parent_scope($sformatf("%m"));
+    imb_root_gate_pkg::gate_probes++;
+    for (int i = 0; i + 11 <= scope.len(); i++) begin
+      if (scope.substr(i, i + 10) == "u_root_gate") begin
+        root = 1'b1;
+      end
+    end
+  end
+
+  // Publish again when root is set, because the first change of the enable can come before it.
+  always @(enable, root) begin
+    if (root) begin
+      imb_root_gate_pkg::gate_enables[scope] = enable;
+    end
+  end
+
+endmodule
+
+// Bound into imb, reading the partitions' ports and the probe of u_root_gate
+module imb_root_gate_monitor (
+  input logic       clk,
+  input logic       rst_n,
+  input logic       test_mode,
+  input logic [3:0] active,
+  input logic [3:0] request_valid,
+  input logic       mbist_start
+);
+
+  // The gate stays open for this many cycles after the last cycle that holds it open.
+  localparam int SLEEP_CYCLES = 800;
+
+  // The idle run sleeps at least this often.
+  localparam int IDLE_CLOSINGS = 5;
+
+  string  gate;
+  logic   found = 1'b0;
+  logic   judging = 1'b0;
+  logic   in_reset_before = 1'b1;
+  logic   active_before = 1'b0;
+  logic   enable_before = 1'b1;
+  logic   mismatching = 1'b0;
+  logic   held = 1'b0;
+  longint edges = 0;
+  longint last_hold = 0;
+  longint last_active_fall = 0;
+  longint release_edge = 0;
+  int     closings = 0;
+  int     reset_closings = 0;
+  int     mismatches = 0;
+
+  // Judge the runs of imb_tb alone, which name their run with +test
+  string test;
+  logic  enabled = 1'b0;
+
+  initial begin
+    gate = {imb_root_gate_pkg::parent_scope($sformatf("%m")), ".u_root_gate.u_cell"};
+    enabled = $value$plusargs("test=%s", test);
+    if (!enabled) begin
+      $display("root gate: no +test run, so %m judges nothing");
+    end
+  end
+
+  always @(posedge clk) begin
+    edges++;
+  end
+
+  // Judge the enable in the middle of each cycle, where it decides whether the next edge reaches
+  // the datapath. Test mode leaves the gate to scan until the next reset, so nothing is judged
+  // there.
+  always @(negedge clk) begin
+    logic enable;
+    logic expected;
+    logic in_reset;
+    logic active_now;
+
+    enable = 1'bx;
+    if (imb_root_gate_pkg::gate_enables.exists(gate)) begin
+      found = 1'b1;
+      enable = imb_root_gate_pkg::gate_enables[gate];
+    end
+    in_reset = rst_n !== 1'b1;
+    active_now = active !== '0;
+
+    // note the edge at which the partitions' activity ends
+    if (!active_now && active_before && !in_reset) begin
+      last_active_fall = edges;
+    end
+
+    // hold open by a request or memory test now, or by a partition active in the cycle before
+    // The top registers active under the synchronized reset, so activity during reset holds
+    // nothing. mbist_start stands in for the top's own busy flag, which rises one edge earlier,
+    // inside the window of the request that sets it, and falls at the same edge.
+    if (in_reset) begin
+      held = 1'b0;
+    end else if (request_valid !== '0 || mbist_start !== 1'b0
+                 || (active_before && !in_reset_before)) begin
+      held = 1'b1;
+      last_hold = edges;
+    end
+    expected = in_reset || (held && edges <= last_hold + SLEEP_CYCLES);
+
+    if (in_reset) begin
+      judging = found && enabled && rst_n === 1'b0;
+      mismatching = 1'b0;
+    end else if (in_reset_before) begin
+      release_edge = edges;
+    end
+    if (test_mode !== 1'b0) begin
+      judging = 1'b0;
+    end
+
+    // compare the enable in every cycle, counting each run of mismatches once
+    if (judging) begin
+      if (enable !== expected) begin
+        if (!mismatching) begin
+          report_mismatch(enable, expected);
+        end
+        mismatching = 1'b1;
+      end else begin
+        mismatching = 1'b0;
+        if (enable_before === 1'b1 && enable === 1'b0) begin
+          if (edges == release_edge) begin
+            reset_closings++;
+          end else begin
+            closings++;
+          end
+        end
+      end
+    end
+
+    active_before = active_now;
+    in_reset_before = in_reset;
+    enable_before = enable;
+  end
+
+  function automatic void report_mismatch(logic enable, logic expected);
+    mismatches++;
+    imb_bench_pkg::bound_errors++;
+    if (edges == release_edge) begin
+      $error("root gate: enable %b after edge %0d, expected %b in the first cycle after reset",
+             enable, edges, expected);
+    end else begin
+      $error("root gate: enable %b after edge %0d, expected %b, %0d edges after active fell",
+             enable, edges, expected, edges - last_active_fall);
+    end
+  endfunction
+
+  // Report the closings, and require them where the run sleeps
+  logic judged = 1'b0;
+
+  always @(negedge clk) begin
+    if (enabled && imb_bench_pkg::run_ending && !judged) begin
+      judged = 1'b1;
+      if (!found) begin
+        imb_bench_pkg::bound_errors++;
+        $error("root gate: %0d clock gate cells probed, none at %s", imb_root_gate_pkg::gate_probes,
+               gate);
+      end else begin
+        $display("root gate: %0d closings after activity, %0d after reset release, %0d mismatches",
+                 closings, reset_closings, mismatches);
+        if (test == "idle" && closings < IDLE_CLOSINGS) begin
+          imb_bench_pkg::bound_errors++;
+          $error("root gate: %0d closings in the idle run, expected at least %0d", closings,
+                 IDLE_CLOSINGS);
+        end
+      end
+    end
+  end
+
+endmodule
diff --git a/tb/imb_root_gate_pkg.sv b/tb/imb_root_gate_pkg.sv
new file mode 100644
index 0000000..8e759a0
--- /dev/null
+++ b/tb/imb_root_gate_pkg.sv
@@ -0,0 +1,20 @@
+// Shared state of the top root gate monitor
+
+package imb_root_gate_pkg;
+
+  // Probes that tb/imb_root_gate_monitor.sv binds into the kit's clock gate cells, and the enable of
+  // each clock gate cell by its instance path
+  int   gate_probes = 0;
+  logic gate_enables [string];
+
+  // Return an instance path without its last name
+  function automatic string parent_scope(string path);
+    for (int i = path.len() - 1; i > 0; i--) begin
+      if (path.getc(i) == ".") begin
+        return path.substr(0, i - 1);
+      end
+    end
+    return path;
+  endfunction
+
+endpackage
diff --git a/tb/imb_tb.sv b/tb/imb_tb.sv
index 56a7799..a68fc25 100644
--- a/tb/imb_tb.sv
+++ b/tb/imb_tb.sv
@@ -907,6 +907,9 @@ module imb_tb;
       "virus", "idle", "resets", "packets", "slot_error", "guards", "taper16", "corners",
       "detector", "counters": begin
         play_case(test_name);
+        if (test_name == "guards" && $test$plusargs("pre_gaps")) begin
+          play_case("pre_gaps");
+        end
       end
       default: begin
         $display("BENCH FAIL unknown run %s", test_name);
diff --git a/tb/inside.f b/tb/inside.f
index 600a177..1b83c46 100644
--- a/tb/inside.f
+++ b/tb/inside.f
@@ -1,5 +1,8 @@
 build/eco1/tb/imb_lane_x_checks.sv
 build/eco1/tb/imb_sram_x_checks.sv
 build/eco1/tb/imb_lane_sleep_monitor.sv
+build/eco1/tb/imb_lane_mbist_monitor.sv
+build/eco1/tb/imb_root_gate_pkg.sv
+build/eco1/tb/imb_root_gate_monitor.sv
 build/eco1/tb/imb_virus_probes.sv
 build/eco1/tb/imb_binds.sv
diff --git a/tb/lane_tb.sv b/tb/lane_tb.sv
index 1b59b20..63e3681 100644
--- a/tb/lane_tb.sv
+++ b/tb/lane_tb.sv
@@ -849,6 +849,24 @@ module lane_tb;
     expect_mbist_runs(3);
   endtask
 
+  // Memory test started while the partition is awake and its SRAMs are quiet
+  // The last SRAM access before the start is a valid ring write, 200 edges after the last sample
+  // entered and long before any sample leaves. The SRAM model judges the macro's last edge before
+  // A_BIST_EN rises, which the gated clock makes that write.
+  task automatic run_awake_mbist();
+    int quiet;
+    quiet = 200;
+    allow_edges(1000 + MBIST_TIMEOUT + 2 * RESPONSE_TIMEOUT);
+    reset_host(4);
+    stream(400);
+    idle(quiet);
+    $display("mbist: memory test started while awake at edge %0d, %0d edges after the last sample",
+             edge_number + 1, quiet);
+    write_register(1'b1, MBIST_CONTROL, 16'h0001);
+    wait_mbist_done();
+    expect_mbist_runs(4);
+  endtask
+
   // Raise test_mode with scan_en low for SCAN_EDGES edges, after as many edges in which the SRAMs
   // must be accessed. No access may follow until the reset that ends test mode, because the
   // SRAMs are disabled.
@@ -997,6 +1015,79 @@ module lane_tb;
     $display("sleep: %0d sleeps and %0d wakes", sleeps, wakes);
   endtask
 
+  // Reset with samples throughout
+  // The lane carries a sample in every edge of the reset and in the two edges after the top's
+  // rst_n rises, which the partition still ignores. The next word enters at the first accepted
+  // edge.
+  task automatic reset_streaming(int length);
+    $display("reset for %0d edges from edge %0d, samples throughout", length, edge_number + 1);
+    repeat (length) begin
+      drive_edge(1'b0, 1'b1, 1'b0, next_random(), -1);
+    end
+    host_rst_n = 1'b1;
+    repeat (2) begin
+      send_sample(next_random());
+    end
+  endtask
+
+  // Send a packet that must be answered, then samples or idle words until its response is due
+  task automatic answered_packet(logic samples);
+    responses.delete();
+    send_packet(packet(1'b0, 1'b0, MAG_SCALE + 13'd2, 16'h0000));
+    if (samples) begin
+      stream(16);
+    end else begin
+      idle(16);
+    end
+    test_checks++;
+    if (responses.size() != 1) begin
+      bench_error($sformatf("%0d responses to the packet at the first accepted edge, expected 1",
+                            responses.size()));
+    end
+  endtask
+
+  task automatic run_reset_stream();
+    allow_edges(12000);
+    reset_host(4);
+
+    // Each stretch of samples is longer than the partition's latency, so samples leave as the
+    // next reset falls.
+    stream(900);
+
+    // one reset in each slot phase, then samples from the first accepted edge
+    for (int phase = 0; phase < 4; phase++) begin
+      while (slot_counter != 2'(phase)) begin
+        send_sample(next_random());
+      end
+      reset_streaming(4 + phase);
+      stream(900);
+    end
+
+    // a packet at the first accepted edge, between samples and after a sleep
+    reset_streaming(5);
+    answered_packet(1);
+    stream(900);
+    idle(SLEEP_EDGES + 100);
+    reset_streaming(4);
+    answered_packet(0);
+    idle(SLEEP_EDGES + 100);
+
+    // Last, idle words from the first accepted edge on. Active must fall 800 edges after it.
+    reset_streaming(4);
+    fall_watch = edge_number + 2;
+    fall_edge = -1;
+    idle(RESET_IDLE_EDGES);
+    test_checks++;
+    if (fall_edge != fall_watch + 800) begin
+      bench_error($sformatf("active fell at edge %0d after a reset with samples, expected %0d",
+                            fall_edge, fall_watch + 800));
+    end else begin
+      $display("reset_stream: active fell at edge %0d, 800 after the first accepted edge %0d",
+               fall_edge, fall_watch);
+    end
+    fall_watch = -1;
+  endtask
+
   // Registers, requests and the response queue
   task automatic run_requests();
     logic [15:0] value;
@@ -1169,6 +1260,9 @@ module lane_tb;
       end
       "mbist": begin
         run_mbist();
+        if ($test$plusargs("awake_start")) begin
+          run_awake_mbist();
+        end
       end
       "counters": begin
         play_case("counters");
@@ -1179,6 +1273,9 @@ module lane_tb;
       end
       "sleep": begin
         run_sleep();
+        if ($test$plusargs("reset_stream")) begin
+          run_reset_stream();
+        end
       end
       "requests": begin
         run_requests();
