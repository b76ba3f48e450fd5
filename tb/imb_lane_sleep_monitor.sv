// Partition sleep monitor

module imb_lane_sleep_monitor (
  input logic clk,
  input logic rst_n,
  input logic active,
  input logic mbist_start
);

  // The idle run sleeps and wakes at least this often in every partition.
  localparam int IDLE_SLEEPS = 5;

  logic armed = 1'b0;
  logic last_active = 1'b1;
  logic start_seen = 1'b0;
  int   sleeps = 0;
  int   wakes = 0;
  int   sleeps_before_start = 0;

  always @(rst_n) begin
    if (rst_n === 1'b0) begin
      armed = 1'b1;
    end
  end

  // Count the root gate closing and opening
  always @(negedge clk) begin
    if (armed) begin
      if (last_active === 1'b1 && active === 1'b0) begin
        sleeps++;
        if (!start_seen) begin
          sleeps_before_start++;
        end
        $display("%m: asleep at %0t", $time);
      end
      if (last_active === 1'b0 && active === 1'b1) begin
        wakes++;
        $display("%m: awake at %0t", $time);
      end
      if (mbist_start === 1'b1) begin
        start_seen = 1'b1;
      end
    end
    last_active = active;
  end

  // Require the sleeps that the idle and memory test runs are built to reach
  string test;
  logic  judged = 1'b0;

  always @(negedge clk) begin
    if (imb_bench_pkg::run_ending && !judged) begin
      judged = 1'b1;
      void'($value$plusargs("test=%s", test));
      if (test == "idle" && (sleeps < IDLE_SLEEPS || wakes < IDLE_SLEEPS)) begin
        imb_bench_pkg::bound_errors++;
        $error("%m slept %0d and woke %0d times in the idle run, expected at least %0d each",
               sleeps, wakes, IDLE_SLEEPS);
      end
      if (test == "mbist" && sleeps_before_start == 0) begin
        imb_bench_pkg::bound_errors++;
        $error("%m never slept before the memory test started");
      end
    end
  end

endmodule
