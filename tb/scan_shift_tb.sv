// Scan shift and capture on the final netlists

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD_NS = 25.0;
  localparam real CAPTURE_PERIOD_NS = 6.25;
  localparam int RESET_CYCLES = 4;
  localparam int PATTERN_MARGIN = 100;
  localparam int PATTERN_LENGTH = SCAN_LONGEST + PATTERN_MARGIN;
  localparam int REPORT_LIMIT = 20;
  localparam int PROGRESS_CYCLES = 500;
  localparam int CAPTURE_ROUNDS = 24;
  localparam int CAPTURE_PULSES = 3;

  logic                   clk;
  logic                   rst_n;
  logic                   test_clk;
  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [127:0]           in_data;
  logic [7:0]             in_slot;
  logic [3:0]             in_valid;
  logic [3:0]             in_type;
  logic [127:0]           out_data;
  logic [7:0]             out_slot;
  logic [3:0]             out_valid;
  logic [3:0]             out_type;

  // The cell models run in zero delay. The simulator clocks every flop behind the clock tree before
  // any of their outputs change, and a simulator that let a bit run through would fail the shift
  // check on the chains rather than pass.
  imb dut (.*);

  int errors;
  int checked;
  string capture_result;
  int chain_errors [SCAN_CHAINS];
  int first_error [SCAN_CHAINS];
  logic [SCAN_CHAINS-1:0] stream [$];
  logic [SCAN_CHAINS-1:0] unloaded [$];
  logic expected [OBSERVE_SLOTS];
  int clocked [OBSERVE_SLOTS];
  logic [CAPTURE_PULSES-1:0] pending [READ_PENDING_SLOTS];
  int capture_rounds;

  // Strobe scan_out and drive scan_in in the low phase, then pulse test_clk
  task automatic shift(input logic [SCAN_CHAINS-1:0] bits, output logic [SCAN_CHAINS-1:0] seen);
    #(SHIFT_PERIOD_NS / 4);
    seen = scan_out;
    scan_in = bits;
    #(SHIFT_PERIOD_NS / 4);
    test_clk = 1'b1;
    #(SHIFT_PERIOD_NS / 2);
    test_clk = 1'b0;
  endtask

  function automatic string stream_place(int index);
    if (index < PATTERN_LENGTH) begin
      return $sformatf("random pattern bit %0d", index);
    end
    if (index < 2 * PATTERN_LENGTH) begin
      return $sformatf("transition pattern bit %0d", index - PATTERN_LENGTH);
    end
    return $sformatf("flush bit %0d", index - 2 * PATTERN_LENGTH);
  endfunction

  function automatic void report(string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("scan: %s", text);
    end
  endfunction

  // Shift both patterns through every chain and check each bit at scan_out
  task automatic run_shift();
    int cycles;
    logic [SCAN_CHAINS-1:0] bits;
    logic [SCAN_CHAINS-1:0] seen;

    // Give each chain its own random bits, then 0011 runs at a phase of its own
    for (int index = 0; index < PATTERN_LENGTH; index++) begin
      bits = $urandom();
      stream.push_back(bits);
    end
    for (int index = 0; index < PATTERN_LENGTH + SCAN_LONGEST; index++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        bits[chain] = ((index + chain) >> 1) & 1;
      end
      stream.push_back(bits);
    end

    cycles = stream.size();
    checked = 0;
    $display("scan: shifting %0d cycles, patterns of %0d bits, longest chain %0d", cycles,
             PATTERN_LENGTH, SCAN_LONGEST);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift(stream[cycle], seen);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (cycle >= SCAN_LENGTH[chain]) begin
          int index = cycle - SCAN_LENGTH[chain];
          logic wanted = stream[index][chain] ^ SCAN_INVERTS[chain];
          checked++;
          if (seen[chain] !== wanted) begin
            if (chain_errors[chain] == 0) begin
              first_error[chain] = index;
            end
            chain_errors[chain]++;
            report($sformatf("chain %0d, %s: expected %b, got %b", chain, stream_place(index),
                             wanted, seen[chain]));
          end
        end
      end
      if ((cycle + 1) % PROGRESS_CYCLES == 0) begin
        $display("scan: cycle %0d of %0d, %0d errors", cycle + 1, cycles, errors);
      end
    end

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (chain_errors[chain] != 0) begin
        $display("scan: chain %0d (scan_out[%0d], %0d flops): %0d errors, first at %s", chain,
                 chain, SCAN_LENGTH[chain], chain_errors[chain], stream_place(first_error[chain]));
      end
    end
    $display("scan: shift checked %0d bits, %0d errors", checked, errors);
  endtask

  // Capture with a number of clk pulses at the capture period, scan_en low
  // Each observation flop's expected value is the parity noted before the last pulse that reached
  // its clock, and clocked holds that pulse counted from 1, or 0 where none did.
  task automatic capture(input int pulses);
    logic parity [OBSERVE_SLOTS];

    foreach (clocked[index]) begin
      clocked[index] = 0;
    end

    // Change scan_en with both clocks low, as the SoC's clock controller does, so that the clock
    // mux switches on no edge
    #(SHIFT_PERIOD_NS / 4);
    scan_en = 1'b0;
    #(CAPTURE_PERIOD_NS / 2);

    for (int pulse = 0; pulse < pulses; pulse++) begin

      // Note each observed parity and read_pending just before the edge
      #(CAPTURE_PERIOD_NS / 2);
      for (int index = 0; index < OBSERVE_COUNT; index++) begin
        parity[index] = observe_parity(index);
      end
      for (int index = 0; index < READ_PENDING_COUNT; index++) begin
        pending[index][pulse] = read_pending(index);
      end

      // Pulse clk and note each observation clock just after the edge
      clk = 1'b1;
      #(CAPTURE_PERIOD_NS / 4);
      for (int index = 0; index < OBSERVE_COUNT; index++) begin
        if (observe_clock(index) === 1'b1) begin
          expected[index] = parity[index];
          clocked[index] = pulse + 1;
        end
      end
      #(CAPTURE_PERIOD_NS / 4);
      clk = 1'b0;
    end

    #(CAPTURE_PERIOD_NS);
    scan_en = 1'b1;
    #(SHIFT_PERIOD_NS / 4);
  endtask

  // Load random bits, then capture and unload several times, each unload loading the next round
  // Rounds take one, two and three clk pulses in turn. An observation flop whose clock gate stays
  // closed at every pulse keeps the bit that was loaded into it, which is checked instead. Every
  // such flop must capture in at least one round.
  // The shift check has shown every chain clean, so each unknown bit of an unload is a register
  // that captured an unknown value, at any pulse of the round. Each SRAM wrapper's read_pending
  // opens the clock gate of the wrapper's read data register, so it must be 1 at a capture edge
  // of a one-pulse round, and at an edge before the last of a multi-pulse round, where the next
  // pulse passes the read data on.
  task automatic run_capture();
    logic [SCAN_CHAINS-1:0] seen;
    logic [SCAN_CHAINS-1:0] loaded [$];
    int captures [OBSERVE_SLOTS];
    int capture_errors;
    int unknown_registers;

    // Counts by round kind, one-pulse rounds first
    int kind_rounds [2];
    int pending_rounds [2][READ_PENDING_SLOTS];
    int unknown_rounds [2][SCAN_CHAINS][SCAN_LONGEST];

    capture_errors = 0;
    foreach (captures[index]) begin
      captures[index] = 0;
    end
    foreach (kind_rounds[kind]) begin
      kind_rounds[kind] = 0;
    end
    foreach (pending_rounds[kind, index]) begin
      pending_rounds[kind][index] = 0;
    end
    foreach (unknown_rounds[kind, chain, position]) begin
      unknown_rounds[kind][chain][position] = 0;
    end
    $display("scan capture: loading %0d cycles", SCAN_LONGEST);
    for (int cycle = 0; cycle < SCAN_LONGEST; cycle++) begin
      loaded.push_back(SCAN_CHAINS'($urandom()));
      shift(loaded[cycle], seen);
    end

    for (int round = 0; round < capture_rounds; round++) begin
      int pulses = round % CAPTURE_PULSES + 1;
      int kind = pulses > 1;
      int edges = pulses > 1 ? pulses - 1 : 1;
      int round_unknown;
      string round_pending;

      capture(pulses);
      kind_rounds[kind]++;
      $display("scan capture: round %0d captured with %0d clk pulse%s, unloading %0d cycles", round,
               pulses, pulses == 1 ? "" : "s", SCAN_LONGEST);
      unloaded.delete();
      for (int cycle = 0; cycle < SCAN_LONGEST; cycle++) begin
        loaded.push_back(SCAN_CHAINS'($urandom()));
        shift(loaded[SCAN_LONGEST + cycle], seen);
        unloaded.push_back(seen);
      end

      // Compare each observation flop with its last parity, or with its loaded bit
      for (int index = 0; index < OBSERVE_COUNT; index++) begin
        int chain = OBSERVE_CHAIN[index];
        int position = OBSERVE_POSITION[index];
        int shift_out = SCAN_LENGTH[chain] - position;
        logic load_inverts = OBSERVE_LOAD_INVERTS[index];
        logic value = unloaded[shift_out][chain] ^ SCAN_INVERTS[chain] ^ load_inverts;
        logic wanted;
        string source;
        if (clocked[index] != 0) begin
          captures[index]++;
          wanted = expected[index];
          source = $sformatf("parity of %s at pulse %0d of %0d", OBSERVE_PINS[index],
                             clocked[index], pulses);
        end else begin
          wanted = loaded[SCAN_LONGEST - position][chain] ^ load_inverts;
          source = "loaded bit, no capture edge";
        end
        if (value !== wanted || $isunknown(wanted)) begin
          capture_errors++;
          report($sformatf("capture round %0d, %s (chain %0d, bit %0d from scan_out): %s",
                           round, OBSERVE_NAME[index], chain, shift_out,
                           $sformatf("expected %b (%s), got %b", wanted, source, value)));
        end
      end
      for (int cycle = 0; cycle < SCAN_LONGEST; cycle++) begin
        void'(loaded.pop_front());
      end

      // Note every chain bit that came out unknown, by chain and position from scan_in
      round_unknown = 0;
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        for (int cycle = 0; cycle < SCAN_LENGTH[chain]; cycle++) begin
          if ($isunknown(unloaded[cycle][chain])) begin
            int position = SCAN_LENGTH[chain] - cycle;
            unknown_rounds[kind][chain][position - 1]++;
            round_unknown++;
          end
        end
      end

      // Count the wrappers whose read_pending was 1 at each edge
      round_pending = "";
      for (int pulse = 0; pulse < pulses; pulse++) begin
        int count = 0;
        for (int index = 0; index < READ_PENDING_COUNT; index++) begin
          count += pending[index][pulse] === 1'b1;
        end
        round_pending = {round_pending, pulse == 0 ? "" : ", ", $sformatf("%0d", count)};
      end
      $display("scan capture: round %0d: %0d unknown bits, read_pending 1 in %s of %0d wrappers",
               round, round_unknown, round_pending, READ_PENDING_COUNT);

      // Note the wrappers whose read data register was exposed
      for (int index = 0; index < READ_PENDING_COUNT; index++) begin
        logic exposed = 1'b0;
        for (int pulse = 0; pulse < edges; pulse++) begin
          exposed |= pending[index][pulse] === 1'b1;
        end
        pending_rounds[kind][index] += exposed;
      end
    end

    // Report each register that captured an unknown value once
    unknown_registers = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      for (int position = 1; position <= SCAN_LENGTH[chain]; position++) begin
        int single = unknown_rounds[0][chain][position - 1];
        int multiple = unknown_rounds[1][chain][position - 1];
        if (single + multiple != 0) begin
          string rounds = $sformatf("%0d of %0d one-pulse rounds, %0d of %0d multi-pulse rounds",
                                    single, kind_rounds[0], multiple, kind_rounds[1]);
          unknown_registers++;
          $display("scan capture: unknown value in chain %0d, position %0d: %s (%s)", chain,
                   position, SCAN_NAME[SCAN_FIRST[chain] + position - 1], rounds);
        end
      end
    end
    $display("scan capture: %0d registers captured an unknown value", unknown_registers);

    // Fail a wrapper whose read data register was never exposed
    for (int kind = 0; kind < 2; kind++) begin
      string round_kind = kind ? "multi-pulse" : "one-pulse";
      string edge_kind = kind ? "edge before the last" : "capture edge";
      int opened = 0;
      for (int index = 0; index < READ_PENDING_COUNT; index++) begin
        if (pending_rounds[kind][index] != 0) begin
          opened++;
        end else begin
          errors++;
          $display("scan: capture: %s was 0 at every %s in %0d %s rounds", READ_PENDING_NAME[index],
                   edge_kind, kind_rounds[kind], round_kind);
        end
      end
      $display("scan capture: read_pending 1 at %s %s in %0d of %0d SRAM wrappers in %0d %s rounds",
               kind ? "an" : "a", edge_kind, opened, READ_PENDING_COUNT, kind_rounds[kind],
               round_kind);
    end

    // Fail an observation flop that got no capture edge
    for (int index = 0; index < OBSERVE_COUNT; index++) begin
      if (captures[index] == 0) begin
        capture_errors++;
        report($sformatf("capture: %s got no capture edge in %0d rounds", OBSERVE_NAME[index],
                         capture_rounds));
      end
    end
    $display("scan capture: %0d observation flops checked in %0d rounds, %0d errors", OBSERVE_COUNT,
             capture_rounds, capture_errors);

    errors += unknown_registers;
    capture_result = $sformatf("%0d observation flops captured in %0d rounds", OBSERVE_COUNT,
                               capture_rounds);
    capture_result = $sformatf("%s, %0d registers unknown", capture_result, unknown_registers);
  endtask

  initial begin
    errors = 0;
    foreach (chain_errors[chain]) begin
      chain_errors[chain] = 0;
    end
    clk = 1'b0;
    test_clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    in_data = '0;
    in_slot = '0;
    in_valid = '0;
    in_type = '0;
    if (!$value$plusargs("capture_rounds=%d", capture_rounds)) begin
      capture_rounds = CAPTURE_ROUNDS;
    end

    // Reset directly through the synchronizer's bypass, then release
    rst_n = 1'b0;
    #(RESET_CYCLES * SHIFT_PERIOD_NS);
    rst_n = 1'b1;
    #(SHIFT_PERIOD_NS);
    $write("scan: %0d chains of", SCAN_CHAINS);
    foreach (SCAN_LENGTH[chain]) begin
      $write(" %0d", SCAN_LENGTH[chain]);
    end
    $display(" flops");

    run_shift();

    if (OBSERVE_COUNT == 0) begin
      $display("scan capture: skipped, the netlist has no observation flops");
      capture_result = "capture skipped without observation flops";
    end else begin
      run_capture();
    end

    $display("scan result: %0d chains, longest %0d flops, %0d shift bits checked, %s, %0d errors",
             SCAN_CHAINS, SCAN_LONGEST, checked, capture_result, errors);
    if (errors == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL %0d errors", errors);
    $fatal(1, "scan run failed");
  end

endmodule
