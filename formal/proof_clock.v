// Proof clock

module proof_clock (
  output reg clk,
  output reg first_step
);

  initial clk = 1'b0;
  initial first_step = 1'b1;

  // toggle the clock at every solver step
  always @($global_clock) begin
    clk <= !clk;
    first_step <= 1'b0;
  end

endmodule
