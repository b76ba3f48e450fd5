// Testbench shared state

package imb_bench_pkg;

  // Errors of the checkers bound into the design, counted into the verdict of the run
  int bound_errors = 0;

  // Set by the testbench a few edges before it judges the run
  logic run_ending = 1'b0;

  // Set by the testbench when rst_n first falls
  logic reset_applied = 1'b0;

endpackage
