// Power-virus monitor

// Only the run length is judged, since the specification bounds the virus at 50,000 cycles. The
// window and gain figures need the probes that tb/inside.f binds into the RTL, so a netlist run gives
// the run length alone.
module imb_virus_monitor (
  input logic       clk,
  input logic [3:0] out_valid,
  input logic [3:0] out_type,
  input logic [127:0] out_data
);

  localparam longint MAX_CYCLES = 50000;
  localparam logic [15:0] GAIN_UNITY = 16'h8000;

  // Output instants of the gain path: the words of an instant whose gain is read in the cycle
  // after edge n leave at edges n + 4 to n + 7, slot 0 first
  localparam int FIRST_WORD_EDGES = 4;
  localparam int LAST_WORD_EDGES = 7;

  typedef enum int {
    BLANKED,
    TAPERED,
    UNITY,
    ABOVE_UNITY
  } gain_class_t;

  string       test;
  longint      max_cycles;
  longint      limit;

  // sample instants at the output, by gain class
  longint      instants;
  longint      class_count [4];
  longint      class_changes;
  int          last_class;
  int          instant_samples;
  logic        instant_nonzero;
  longint      blank_disagree;

  initial begin
    test = "";
    void'($value$plusargs("test=%s", test));
    imb_bench_pkg::virus_on = test == "virus" || $test$plusargs("virus_monitor");
    max_cycles = MAX_CYCLES;
    if ($value$plusargs("virus_max_cycles=%d", limit) && limit < MAX_CYCLES) begin
      max_cycles = limit;
    end
    instants = 0;
    class_count = '{default: 0};
    class_changes = 0;
    last_class = -1;
    instant_samples = 0;
    instant_nonzero = 1'b0;
    blank_disagree = 0;
  end

  always @(posedge clk) begin
    imb_bench_pkg::virus_edge++;
  end

  // Give each instant's gain to the four cycles in which its words leave, and count the instant
  // when at least one of them is a sample
  always @(negedge clk) begin
    if (imb_bench_pkg::virus_on) begin
      longint now;
      now = imb_bench_pkg::virus_edge;
      while (imb_bench_pkg::virus_gain_edges.size() > 0 &&
             now > imb_bench_pkg::virus_gain_edges[0] + LAST_WORD_EDGES) begin
        void'(imb_bench_pkg::virus_gain_edges.pop_front());
        void'(imb_bench_pkg::virus_gains.pop_front());
      end
      if (imb_bench_pkg::virus_gain_edges.size() > 0 &&
          now >= imb_bench_pkg::virus_gain_edges[0] + FIRST_WORD_EDGES) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (out_valid[lane] === 1'b1 && out_type[lane] === 1'b0) begin
            instant_samples++;
            if (out_data[32*lane +: 32] !== '0) begin
              instant_nonzero = 1'b1;
            end
          end
        end
        if (now == imb_bench_pkg::virus_gain_edges[0] + LAST_WORD_EDGES) begin
          logic [15:0] gain;
          gain = imb_bench_pkg::virus_gains[0];
          if (instant_samples > 0) begin
            int gain_class;
            gain_class = gain == '0 ? BLANKED : gain < GAIN_UNITY ? TAPERED :
                         gain == GAIN_UNITY ? UNITY : ABOVE_UNITY;
            instants++;
            class_count[gain_class]++;
            if (last_class >= 0 && gain_class != last_class) begin
              class_changes++;
            end
            last_class = gain_class;
            // A blanked instant leaves only zeros, which shows that the gain and words line up
            if (gain_class == BLANKED && instant_nonzero) begin
              blank_disagree++;
            end
          end
          instant_samples = 0;
          instant_nonzero = 1'b0;
          void'(imb_bench_pkg::virus_gain_edges.pop_front());
          void'(imb_bench_pkg::virus_gains.pop_front());
        end
      end
    end
  end

  function automatic real percent(longint part, longint whole);
    return whole > 0 ? 100.0 * real'(part) / real'(whole) : 0.0;
  endfunction

  // Print the figures of the run and judge its length; returns the errors found. edges is the
  // number of rising clock edges of the whole run.
  function automatic int report(longint edges);
    int errors;
    errors = 0;
    if (!imb_bench_pkg::virus_on) begin
      return 0;
    end

    // Window reorders
    if (imb_bench_pkg::virus_window_probes == 0) begin
      $display("virus: no window probes (they bind into the RTL through tb/inside.f), no window figures");
    end else begin
      longint updates;
      longint reorders;
      longint unplaced;
      real    least;
      updates = 0;
      reorders = 0;
      unplaced = 0;
      least = 100.0;
      for (int channel = 0; channel < imb_bench_pkg::VIRUS_CHANNELS; channel++) begin
        real share;
        share = percent(imb_bench_pkg::virus_reorders[channel],
                        imb_bench_pkg::virus_updates[channel]);
        $display("virus: channel %0d window reorders in %0.1f%% of %0d updates", channel, share,
                 imb_bench_pkg::virus_updates[channel]);
        updates += imb_bench_pkg::virus_updates[channel];
        reorders += imb_bench_pkg::virus_reorders[channel];
        unplaced += imb_bench_pkg::virus_unplaced[channel];
        least = share < least ? share : least;
      end
      $display("virus: all channels: window reorders in %0.1f%% of %0d updates, least %0.1f%%, mean shift %0.1f entries",
               percent(reorders, updates), updates, least,
               updates > 0 ? real'(imb_bench_pkg::virus_shift_entries) / real'(updates) : 0.0);
      if (unplaced > 0) begin
        $display("virus: %0d updates without one entry for the new magnitude", unplaced);
      end

      // Array toggles over the steady part, from the edge at which the last window to fill had
      // its first full update to the last update of any window
      begin
        longint first;
        longint last;
        longint cycles;
        longint toggles;
        longint toggled;
        longint flops;
        first = 0;
        for (int channel = 0; channel < imb_bench_pkg::VIRUS_CHANNELS; channel++) begin
          if (imb_bench_pkg::virus_first_full[channel] < 0) begin
            first = -1;
            break;
          end
          first = imb_bench_pkg::virus_first_full[channel] > first ?
                  imb_bench_pkg::virus_first_full[channel] : first;
        end
        last = imb_bench_pkg::virus_last_update;
        flops = longint'(imb_bench_pkg::virus_window_probes) * imb_bench_pkg::VIRUS_ARRAY_BITS;
        if (first < 0 || last < first) begin
          $display("virus: not every window was full, no steady part for the array toggles");
        end else begin
          cycles = last - first + 1;
          toggles = 0;
          foreach (imb_bench_pkg::virus_toggles_at[at]) begin
            if (at >= first && at <= last) begin
              toggles += imb_bench_pkg::virus_toggles_at[at];
            end
          end
          toggled = 0;
          for (int lane = 0; lane < imb_bench_pkg::VIRUS_LANES; lane++) begin
            for (int b = 0; b < imb_bench_pkg::VIRUS_ARRAY_BITS; b++) begin
              if (imb_bench_pkg::virus_last_toggle[lane][b] >= first) begin
                toggled++;
              end
            end
          end
          $display("virus: window arrays toggle %0.4f times per flop per cycle over edges %0d to %0d (%0d cycles, %0d flops; at most 0.25, one write per array in 4 cycles)",
                   real'(toggles) / (real'(flops) * real'(cycles)), first, last, cycles, flops);
          $display("virus: %0.1f%% of the %0d window array flops toggled in the steady part",
                   percent(toggled, flops), flops);
        end
      end
    end

    // Gain of the sample instants
    if (imb_bench_pkg::virus_gain_probes == 0) begin
      $display("virus: no gain probe (it binds into the RTL through tb/inside.f), no gain figures");
    end else begin
      $display("virus: gain of %0d sample instants: blanked %0.1f%%, tapered %0.1f%%, unity %0.1f%%, %0d changes of class",
               instants, percent(class_count[BLANKED], instants),
               percent(class_count[TAPERED], instants), percent(class_count[UNITY], instants),
               class_changes);
      if (class_count[ABOVE_UNITY] > 0) begin
        $display("virus: %0d sample instants with a gain above 1.0", class_count[ABOVE_UNITY]);
      end
      if (blank_disagree > 0) begin
        $display("virus: %0d blanked instants left a nonzero sample, the gain is read out of step",
                 blank_disagree);
      end
    end

    // Run length, the only judged figure
    $display("virus: run length %0d cycles, bound %0d", edges, max_cycles);
    if (edges > max_cycles) begin
      $display("virus: FAIL run length %0d cycles exceeds the bound of %0d", edges, max_cycles);
      errors++;
    end
    return errors;
  endfunction

endmodule
