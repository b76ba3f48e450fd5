diff -ruN a/tb/imb_binds.sv b/tb/imb_binds.sv
--- a/tb/imb_binds.sv	2026-12-26 17:14:17.392668095 +0000
+++ b/tb/imb_binds.sv	2026-12-26 17:15:10.292079959 +0000
@@ -1,7 +1,7 @@
 // Checks bound inside the design
 
-// Bind the partition and SRAM wrapper checks, the sleep, memory test and
-// root gate monitors and the probes of the power-virus monitor. The
+// Bind the partition and SRAM wrapper checks, the sleep, memory test,
+// memory test edge and root gate monitors and the probes of the power-virus monitor. The
 // sign-off bench keeps to the top's ports, so this file is only part of the
 // project's own four-state runs on the RTL and on netlists (tb/inside.f).
 bind imb_lane imb_lane_x_checks u_x_checks (.*);
@@ -9,6 +9,11 @@
 bind imb_lane imb_lane_mbist_monitor u_mbist_monitor (.*);
 bind sram_256x32 imb_sram_x_checks u_x_checks (.*);
 
+// The edge monitor reads the partition's ports and the probes in the SRAM models, which the RTL
+// and the netlists both have.
+bind imb_lane imb_mbist_edge_monitor u_mbist_edge_monitor (.*);
+bind RM_IHPSG13_1P_256x32_c2_bm_bist imb_mbist_edge_probe u_mbist_edge_probe (.*);
+
 // The top's root gate monitor reads the partitions' ports and the probes in the kit's clock gate
 // cells, which the RTL and the netlists both have.
 bind imb imb_root_gate_monitor u_root_gate_monitor (
diff -ruN a/tb/imb_mbist_edge_monitor.sv b/tb/imb_mbist_edge_monitor.sv
--- a/tb/imb_mbist_edge_monitor.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/imb_mbist_edge_monitor.sv	2026-12-26 17:25:06.155790968 +0000
@@ -0,0 +1,246 @@
+// Memory test edge monitor
+
+// Bound into every SRAM model, and publishing the pins that the macro takes at each edge of its
+// clock. The lane and channel come from the instance path, which the RTL and the netlists share.
+module imb_mbist_edge_probe (
+  input logic A_CLK,
+  input logic A_MEN,
+  input logic A_BIST_EN,
+  input logic A_BIST_MEN
+);
+
+  int sram = -1;
+
+  initial begin
+    string path;
+    int    lane;
+    int    channel;
+    path = $sformatf("%m");
+    lane = imb_mbist_edge_pkg::digit_after(path, "u_lane");
+    channel = imb_mbist_edge_pkg::digit_after(path, "channel[");
+    if (channel >= 0 && channel < 4) begin
+      sram = lane >= 0 ? 4 * lane + channel : channel;
+      imb_mbist_edge_pkg::probes++;
+      imb_mbist_edge_pkg::probed[sram] = 1'b1;
+      imb_mbist_edge_pkg::probe_paths[sram] = path;
+    end
+  end
+
+  always @(posedge A_CLK) begin
+    if (sram >= 0) begin
+      imb_mbist_edge_pkg::edge_times[sram] = $realtime;
+      imb_mbist_edge_pkg::selects[sram] = A_BIST_EN;
+      imb_mbist_edge_pkg::functional_enables[sram] = A_MEN;
+      imb_mbist_edge_pkg::bist_enables[sram] = A_BIST_MEN;
+    end
+  end
+
+endmodule
+
+// Bound into imb_lane, following each memory test at the partition's ports and judging the edges
+// that its four SRAMs see, counted from edge m, the first edge that samples mbist_start high
+// while no run is on
+module imb_mbist_edge_monitor (
+  input logic clk,
+  input logic rst_n,
+  input logic test_mode,
+  input logic mbist_start,
+  input logic mbist_done
+);
+
+  localparam int CHANNELS = 4;
+  localparam int MARCH_ACCESSES = 2560;
+
+  // Edges counted from m. The engine owns the SRAMs from m + 5, so every SRAM sees an edge at
+  // m + 6 and an idle one at m + 7 before A_BIST_EN rises, and an idle one at m + 8 after it. The
+  // March C- accesses run from m + 9 to e, followed by idle edges up to e + 6, the first that
+  // samples A_BIST_EN low again. After e + 6 an SRAM sees an edge only for a functional access.
+  localparam int OWNED = 6;
+  localparam int LOW_IDLE = 7;
+  localparam int HIGH_IDLE = 8;
+  localparam int FIRST_ACCESS = 9;
+  localparam int LAST_ACCESS = FIRST_ACCESS + MARCH_ACCESSES - 1;
+  localparam int RELEASE = LAST_ACCESS + 6;
+  localparam int AFTER_RELEASE = RELEASE + 1;
+
+  typedef enum logic [1:0] {
+    OFF,
+    WAITING,
+    RUNNING,
+    ENDED
+  } phase_t;
+
+  string   path;
+  int      lane = 0;
+  phase_t  phase = OFF;
+  longint  edges = 0;
+  realtime edge_time = -1.0;
+  longint  start_edge = 0;
+  logic    start_sampled = 1'b0;
+  logic    done_sampled = 1'b0;
+  int      runs = 0;
+  int      errors = 0;
+  int      misses = 0;
+  logic    missed [CHANNELS];
+
+  // find the lane in the instance path, lane 0 for a partition alone
+  initial begin
+    path = imb_root_gate_pkg::parent_scope($sformatf("%m"));
+    lane = imb_mbist_edge_pkg::digit_after(path, "u_lane");
+    if (lane < 0) begin
+      lane = 0;
+    end
+  end
+
+  always @(posedge clk) begin
+    edges++;
+    edge_time = $realtime;
+  end
+
+  // Judge each edge in the middle of the cycle after it. mbist_start and mbist_done as they were
+  // in the middle of the cycle before are the values that the edge sampled. Test mode leaves the
+  // outputs undefined until the next reset, and a reset ends a run unjudged.
+  always @(negedge clk) begin
+    if (rst_n === 1'b0) begin
+      if (phase == RUNNING) begin
+        $display("%s: memory test from edge %0d cut by reset at m + %0d", path, start_edge,
+                 edges - start_edge);
+      end
+      phase = WAITING;
+    end else if (phase != OFF && test_mode !== 1'b0) begin
+      if (phase == RUNNING) begin
+        $display("%s: memory test from edge %0d left unjudged in test mode", path, start_edge);
+      end
+      phase = OFF;
+    end else begin
+      case (phase)
+        WAITING: begin
+          if (start_sampled === 1'b1 && done_sampled === 1'b0) begin
+            start_run();
+          end
+        end
+        RUNNING: begin
+          judge_edge(edges - start_edge);
+        end
+        ENDED: begin
+          if (start_sampled === 1'b0) begin
+            phase = WAITING;
+          end
+        end
+        default: begin
+        end
+      endcase
+    end
+    start_sampled = mbist_start;
+    done_sampled = mbist_done;
+  end
+
+  function automatic void start_run();
+    phase = RUNNING;
+    start_edge = edges;
+    misses = 0;
+    for (int c = 0; c < CHANNELS; c++) begin
+      missed[c] = 1'b0;
+      if (!imb_mbist_edge_pkg::probed[4 * lane + c]) begin
+        report($sformatf("no probe in the model of SRAM %0d, %0d probes in all", 4 * lane + c,
+                         imb_mbist_edge_pkg::probes));
+      end
+    end
+  endfunction
+
+  // Compare the edge of each SRAM at m + step with the table of the interface
+  function automatic void judge_edge(longint step);
+    for (int c = 0; c < CHANNELS; c++) begin
+      int    sram;
+      logic  clocked;
+      logic  select;
+      logic  idle;
+      logic  bist;
+      logic  pass;
+      string expected;
+      string seen;
+      sram = 4 * lane + c;
+      clocked = imb_mbist_edge_pkg::edge_times[sram] == edge_time;
+      select = imb_mbist_edge_pkg::selects[sram];
+      idle = imb_mbist_edge_pkg::functional_enables[sram] === 1'b0 &&
+             imb_mbist_edge_pkg::bist_enables[sram] === 1'b0;
+      bist = imb_mbist_edge_pkg::bist_enables[sram] === 1'b1;
+
+      // Before m + 6 an edge may also be the idle one that follows a functional read, so only
+      // the select is judged there.
+      if (step < OWNED) begin
+        expected = "no edge with A_BIST_EN high";
+        pass = !clocked || select === 1'b0;
+      end else if (step == OWNED) begin
+        expected = "an edge with A_BIST_EN low";
+        pass = clocked && select === 1'b0;
+      end else if (step == LOW_IDLE || step == RELEASE) begin
+        expected = "an idle edge with A_BIST_EN low";
+        pass = clocked && select === 1'b0 && idle;
+      end else if (step == HIGH_IDLE || (step > LAST_ACCESS && step < RELEASE)) begin
+        expected = "an idle edge with A_BIST_EN high";
+        pass = clocked && select === 1'b1 && idle;
+      end else if (step <= LAST_ACCESS) begin
+        expected = "a BIST access";
+        pass = clocked && select === 1'b1 && bist;
+      end else begin
+        expected = "no edge or a functional access with A_BIST_EN low";
+        pass = !clocked ||
+               (select === 1'b0 && imb_mbist_edge_pkg::functional_enables[sram] === 1'b1);
+      end
+      if (!pass) begin
+        seen = !clocked ? "no edge" : $sformatf("A_BIST_EN %b, A_MEN %b, A_BIST_MEN %b", select,
+                                                 imb_mbist_edge_pkg::functional_enables[sram],
+                                                 imb_mbist_edge_pkg::bist_enables[sram]);
+        misses++;
+        if (!missed[c]) begin
+          missed[c] = 1'b1;
+          report($sformatf("SRAM %0d at m + %0d (edge %0d, m = %0d): %s, expected %s", sram, step,
+                           edges, start_edge, seen, expected));
+        end
+      end
+    end
+
+    // mbist_done rises just after e + 6
+    if (step < RELEASE && mbist_done !== 1'b0) begin
+      report($sformatf("mbist_done %b after m + %0d (edge %0d), expected to rise after m + %0d",
+                       mbist_done, step, edges, RELEASE));
+      end_run();
+    end else if (step == RELEASE && mbist_done !== 1'b1) begin
+      report($sformatf("mbist_done %b after m + %0d (edge %0d), expected to rise there",
+                       mbist_done, step, edges));
+      end_run();
+    end else if (step == AFTER_RELEASE) begin
+      end_run();
+    end
+  endfunction
+
+  function automatic void end_run();
+    runs++;
+    phase = ENDED;
+    $display("%s: memory test from edge %0d judged at the edges of SRAMs %0d to %0d, %0d missed",
+             path, start_edge, 4 * lane, 4 * lane + CHANNELS - 1, misses);
+  endfunction
+
+  function automatic void report(string text);
+    errors++;
+    imb_bench_pkg::bound_errors++;
+    $error("%s: %s", path, text);
+  endfunction
+
+  // Report the runs, and require one in the memory test runs
+  string test;
+  logic  judged = 1'b0;
+
+  always @(negedge clk) begin
+    if (imb_bench_pkg::run_ending && !judged) begin
+      judged = 1'b1;
+      void'($value$plusargs("test=%s", test));
+      $display("%s: %0d memory tests judged at the SRAM edges, %0d errors", path, runs, errors);
+      if (test == "mbist" && runs == 0) begin
+        report("no memory test judged in the mbist run");
+      end
+    end
+  end
+
+endmodule
diff -ruN a/tb/imb_mbist_edge_pkg.sv b/tb/imb_mbist_edge_pkg.sv
--- a/tb/imb_mbist_edge_pkg.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/imb_mbist_edge_pkg.sv	2026-12-26 17:14:39.727442921 +0000
@@ -0,0 +1,30 @@
+// Shared state of the memory test edge monitor
+
+package imb_mbist_edge_pkg;
+
+  localparam int SRAMS = 16;
+
+  // Pins of each SRAM 4L + c at its last A_CLK edge, as the probe in its model took them
+  int      probes = 0;
+  logic    probed [SRAMS] = '{default: 1'b0};
+  string   probe_paths [SRAMS];
+  realtime edge_times [SRAMS] = '{default: -1.0};
+  logic    selects [SRAMS];
+  logic    functional_enables [SRAMS];
+  logic    bist_enables [SRAMS];
+
+  // Return the digit that follows key in text, or -1
+  function automatic int digit_after(string text, string key);
+    for (int i = 0; i + key.len() < text.len(); i++) begin
+      if (text.substr(i, i + key.len() - 1) == key) begin
+        byte character;
+        character = text.getc(i + key.len());
+        if (character >= "0" && character <= "9") begin
+          return int'(character) - int'("0");
+        end
+      end
+    end
+    return -1;
+  endfunction
+
+endpackage
diff -ruN a/tb/imb_tb.sv b/tb/imb_tb.sv
--- a/tb/imb_tb.sv	2026-12-26 17:14:17.392953981 +0000
+++ b/tb/imb_tb.sv	2026-12-26 17:25:00.635371642 +0000
@@ -165,6 +165,7 @@
   int          test_checks;
   longint      compared;
   logic        host_rst_n;
+  int          host_samples;
   logic [1:0]  slot_counter [LANES];
   logic [31:0] packet_queue [LANES][$];
   longint      packet_edge [LANES];
@@ -190,6 +191,7 @@
     test_checks = 0;
     compared = 0;
     host_rst_n = 1'b1;
+    host_samples = 0;
     generator_state = GENERATOR_SEED;
     case_line = 0;
     case_left = 0;
@@ -366,8 +368,13 @@
           words[lane].kind = IN_PACKET;
           words[lane].data = packet_queue[lane].pop_front();
           packet_edge[lane] = edge_number + 1;
+        end else if (host_samples > 0) begin
+          words[lane].kind = IN_GENERATED;
         end
       end
+      if (host_samples > 0) begin
+        host_samples--;
+      end
     end
     rst_n = reset_level;
     for (int lane = 0; lane < LANES; lane++) begin
@@ -867,6 +874,41 @@
     play_case("mbist");
   endtask
 
+  // Memory test started while the partitions are awake and their SRAMs are quiet
+  // The samples stop 200 edges before the start, long before the first of them would leave, so
+  // each SRAM's last functional access is a valid ring write or read. Every macro must still see
+  // an idle edge before A_BIST_EN rises, which the SRAM models check.
+  task automatic run_awake_mbist();
+    logic [15:0] value;
+    int          waited;
+    int          quiet;
+    longint      start_edge;
+    quiet = 200;
+    allow_edges(400 + quiet + MBIST_TIMEOUT + 4 * RESPONSE_TIMEOUT);
+    reset_design(8);
+    stream_samples(400);
+    wait_edges(quiet);
+    write_register(0, 1'b1, TOP_MBIST_CONTROL, 16'h0001);
+    start_edge = packet_edge[0];
+    $display("mbist: started while awake by the packet of edge %0d, %0d edges after the samples",
+             start_edge, quiet);
+    wait_mbist_done(waited);
+    $display("mbist: done seen %0d edges after the start", edge_number - start_edge);
+    read_register(0, 1'b1, TOP_MBIST_STATUS, value);
+    check_value("MBIST_STATUS done and pass after the start while awake", value, 32'hffff,
+                32'h0003);
+    read_register(0, 1'b1, TOP_MBIST_FAIL, value);
+    check_value("MBIST_FAIL after the start while awake", value, 32'hffff, 32'h0000);
+  endtask
+
+  // Drive samples drawn by the bench on every lane for count edges
+  task automatic stream_samples(int count);
+    $display("samples on every lane from edge %0d for %0d edges", edge_number + 1, count);
+    host_samples = count;
+    wait (host_samples == 0);
+    @(negedge clk);
+  endtask
+
   // Stop a run that outlives the edges its current step allows
   longint deadline;
 
@@ -903,6 +945,9 @@
       end
       "mbist": begin
         run_mbist();
+        if ($test$plusargs("awake_start")) begin
+          run_awake_mbist();
+        end
       end
       "virus", "idle", "resets", "packets", "slot_error", "guards", "taper16", "corners",
       "detector", "counters": begin
diff -ruN a/tb/inside.f b/tb/inside.f
--- a/tb/inside.f	2026-12-26 17:14:17.390972294 +0000
+++ b/tb/inside.f	2026-12-26 17:15:10.365776794 +0000
@@ -4,5 +4,7 @@
 build/eco2/tb/imb_lane_mbist_monitor.sv
 build/eco2/tb/imb_root_gate_pkg.sv
 build/eco2/tb/imb_root_gate_monitor.sv
+build/eco2/tb/imb_mbist_edge_pkg.sv
+build/eco2/tb/imb_mbist_edge_monitor.sv
 build/eco2/tb/imb_virus_probes.sv
 build/eco2/tb/imb_binds.sv
