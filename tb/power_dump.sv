// Power activity dump

module power_dump;
  import imb_pkg::*;

  // Edges left out at each end of the workload's full-load span, as the bench's throughput figure does
  localparam int STEADY_MARGIN = 64;

  // Edges added to the top's sleep delay before the idle window opens
  localparam int SLEEP_MARGIN = 16;

  // Shortest idle window taken, in edges
  localparam int MINIMUM_EDGES = 256;

  typedef enum logic [1:0] {
    WAITING,
    DUMPING,
    DONE
  } state_t;

  imb_tb u_bench ();

  string   run_name;
  string   dump_file;
  int      awake_partition;
  string   window_file;
  state_t  state;
  logic    dump_started;
  longint  run_length;
  longint  begin_edge;
  realtime begin_time;
  realtime period;

  initial begin
    state = WAITING;
    dump_started = 1'b0;
    run_length = 0;
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    if (!$value$plusargs("power_dump=%s", dump_file) ||
        !$value$plusargs("power_window=%s", window_file)) begin
      $display("POWER FAIL +power_dump=FILE and +power_window=FILE are both needed");
      $fatal(1, "missing plusarg");
    end
    if (run_name != "workload" && run_name != "idle") begin
      $display("POWER FAIL no power window is defined for run %s", run_name);
      $fatal(1, "unknown run");
    end
    $dumpfile(dump_file);
    if ($value$plusargs("awake_partition=%d", awake_partition)) begin
      hold_root_gate_open(awake_partition);
    end
  end

  // Keep one partition's root clock running for the whole run
  // The force goes to the gate cell's own copy of GATE. A force on the GATE pin reaches the enable
  // net through the port, which holds the partition's active output high, so no window would open.
  task automatic hold_root_gate_open(int partition);
    case (partition)
      0: force u_bench.dut.u_lane0.\u_root_gate.u_cell .delayed_GATE = 1'b1;
      1: force u_bench.dut.u_lane1.\u_root_gate.u_cell .delayed_GATE = 1'b1;
      2: force u_bench.dut.u_lane2.\u_root_gate.u_cell .delayed_GATE = 1'b1;
      3: force u_bench.dut.u_lane3.\u_root_gate.u_cell .delayed_GATE = 1'b1;
      default: begin
        $display("POWER FAIL +awake_partition=%0d names no partition", partition);
        $fatal(1, "unknown partition");
      end
    endcase
    $display("power window: root clock gate of u_lane%0d held open", partition);
  endtask

  // Look at the lanes once per cycle, after the outputs of the edge have settled
  always @(negedge u_bench.clk) begin
    if (imb_bench_pkg::reset_applied && state != DONE) begin
      if (run_name == "workload") begin
        follow_workload();
      end else begin
        follow_idle();
      end
    end
  end

  // Every lane takes and gives a sample in the cycle
  function automatic logic full_load();
    return u_bench.rst_n === 1'b1 && u_bench.in_valid === 4'hf && u_bench.out_valid === 4'hf &&
           u_bench.in_type === 4'h0 && u_bench.out_type === 4'h0;
  endfunction

  // No word enters and every partition's root gate is closed
  function automatic logic all_asleep();
    return u_bench.rst_n === 1'b1 && u_bench.in_valid === 4'h0 &&
           u_bench.dut.u_lane0.active === 1'b0 && u_bench.dut.u_lane1.active === 1'b0 &&
           u_bench.dut.u_lane2.active === 1'b0 && u_bench.dut.u_lane3.active === 1'b0;
  endfunction

  // Open the window once the full load has held for the margin, and close it the margin before it ends
  function automatic void follow_workload();
    if (full_load()) begin
      run_length++;
      if (state == WAITING && run_length == STEADY_MARGIN) begin
        open_window();
      end
    end else begin
      if (state == DUMPING) begin
        close_window(u_bench.edge_number - 1 - STEADY_MARGIN);
      end
      run_length = 0;
    end
  endfunction

  // The top's root gate closes IDLE_CYCLES_TO_SLEEP cycles after the last partition went to sleep,
  // so the window opens that long after all four did, and closes when a word or a partition wakes.
  function automatic void follow_idle();
    if (all_asleep()) begin
      run_length++;
      if (state == WAITING && run_length == IDLE_CYCLES_TO_SLEEP + SLEEP_MARGIN) begin
        open_window();
      end
    end else begin
      if (state == DUMPING) begin
        close_window(u_bench.edge_number - 1);
      end
      run_length = 0;
    end
  endfunction

  // Start or resume the dump at this cycle
  function automatic void open_window();
    begin_edge = u_bench.edge_number;
    begin_time = $realtime;
    period = u_bench.period_ns;
    if (dump_started) begin
      $dumpon;
    end else begin
      $dumpvars(1, u_bench.dut, u_bench.dut.u_lane0, u_bench.dut.u_lane1, u_bench.dut.u_lane2,
                u_bench.dut.u_lane3);
      dump_started = 1'b1;
    end
    state = DUMPING;
    $display("power window: %s dump opened at edge %0d", run_name, begin_edge);
  endfunction

  // Keep whole instants up to the last good edge, and write the window
  function automatic void close_window(longint last_edge);
    longint edges;
    int     handle;
    edges = (last_edge - begin_edge) / CHANNELS * CHANNELS;
    $dumpoff;
    if (edges < MINIMUM_EDGES) begin
      $display("power window: %s span of %0d edges from edge %0d is too short, waiting for the next",
               run_name, edges, begin_edge);
      state = WAITING;
      return;
    end
    handle = $fopen(window_file, "w");
    $fwrite(handle, "run %s begin_edge %0d end_edge %0d edges %0d begin_ps %0d end_ps %0d\n", run_name,
            begin_edge, begin_edge + edges, edges, longint'(begin_time * 1000.0),
            longint'((begin_time + edges * period) * 1000.0));
    $fclose(handle);
    $display("POWER WINDOW %s edges %0d to %0d (%0d cycles, %0.3f ns to %0.3f ns)", run_name,
             begin_edge, begin_edge + edges, edges, begin_time, begin_time + edges * period);
    state = DONE;
  endfunction

  // Fail a run that ends without a window
  final begin
    if (state != DONE) begin
      $display("POWER FAIL run %s ended without a %s window", run_name,
               run_name == "workload" ? "full-load" : "sleeping");
    end
  end

endmodule
