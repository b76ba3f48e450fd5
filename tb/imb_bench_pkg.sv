// Testbench shared state

package imb_bench_pkg;

  // Errors of the checkers bound into the design, counted into the verdict of the run
  int bound_errors = 0;

  // Set by the testbench a few edges before it judges the run
  logic run_ending = 1'b0;

  // Set by the testbench when rst_n first falls
  logic reset_applied = 1'b0;

  // Power-virus monitor: imb_virus_monitor in imb_tb and the probes that tb/imb_virus_probes.sv
  // binds into the RTL fill these, in the virus run or with +virus_monitor alone
  localparam int VIRUS_LANES = 4;
  localparam int VIRUS_CHANNELS = 16;
  localparam int VIRUS_ARRAY_BITS = 4 * 56 * 14;

  // Set by the monitor at the start of the run, and the rising edges of clk counted by it
  logic   virus_on = 1'b0;
  longint virus_edge = 0;

  // Window probes: updates of full windows, those that shift entries, and those whose new
  // magnitude has no single place (never in a working window), per channel 4L + c, and the
  // entries between vacated and new place summed over all updates
  int     virus_window_probes = 0;
  longint virus_updates [VIRUS_CHANNELS] = '{default: 0};
  longint virus_reorders [VIRUS_CHANNELS] = '{default: 0};
  longint virus_unplaced [VIRUS_CHANNELS] = '{default: 0};
  longint virus_shift_entries = 0;
  longint virus_first_full [VIRUS_CHANNELS] = '{default: -1};
  longint virus_last_update = -1;

  // Array flops: toggles at each edge, and the last edge at which each flop of each lane toggled
  longint virus_toggles_at [longint];
  longint virus_last_toggle [VIRUS_LANES][VIRUS_ARRAY_BITS];

  // Gain probe: the gain of each instant and the edge after which the lanes take it
  int          virus_gain_probes = 0;
  logic [15:0] virus_gains [$];
  longint      virus_gain_edges [$];

endpackage
