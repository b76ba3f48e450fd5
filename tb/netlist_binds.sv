// Checks bound into the kit's cells

// Start the checks from the reset of whichever bench runs
bind imb_tb cell_check_control u_cell_checks (.clk(clk), .rst_n(rst_n));
bind imb_reset_tb cell_check_control u_cell_checks (.clk(clk), .rst_n(rst_n));
bind lane_reset_tb cell_check_control u_cell_checks (.clk(clk), .rst_n(rst_n));
bind lane_tb cell_check_control u_cell_checks (.clk(clk), .rst_n(rst_n));

// Bind every flip-flop of the kit, judged at the falling edge of its clock
bind sg13g2_dfrbp_1 cell_x_check u_x_check (.clk(CLK), .q(Q));
bind sg13g2_dfrbp_2 cell_x_check u_x_check (.clk(CLK), .q(Q));
bind sg13g2_dfrbpq_1 cell_x_check u_x_check (.clk(CLK), .q(Q));
bind sg13g2_dfrbpq_2 cell_x_check u_x_check (.clk(CLK), .q(Q));
bind sg13g2_sdfbbp_1 cell_x_check u_x_check (.clk(CLK), .q(Q));
bind sg13g2_sdfrbp_1 cell_x_check u_x_check (.clk(CLK), .q(Q));
bind sg13g2_sdfrbp_2 cell_x_check u_x_check (.clk(CLK), .q(Q));
bind sg13g2_sdfrbpq_1 cell_x_check u_x_check (.clk(CLK), .q(Q));
bind sg13g2_sdfrbpq_2 cell_x_check u_x_check (.clk(CLK), .q(Q));

// Bind every latch, judged as it closes
bind sg13g2_dlhq_1 cell_x_check #(.LATCH(1'b1)) u_x_check (.clk(GATE), .q(Q));
bind sg13g2_dlhr_1 cell_x_check #(.LATCH(1'b1)) u_x_check (.clk(GATE), .q(Q));
bind sg13g2_dlhrq_1 cell_x_check #(.LATCH(1'b1)) u_x_check (.clk(GATE), .q(Q));
bind sg13g2_dllr_1 cell_x_check #(.LATCH(1'b1)) u_x_check (.clk(!GATE_N), .q(Q));
bind sg13g2_dllrq_1 cell_x_check #(.LATCH(1'b1)) u_x_check (.clk(!GATE_N), .q(Q));

// Bind the clock gates' enable latches, which close at the rising clock edge. The latch output
// is the cell model's internal net, since an unknown there shows at GCLK only while CLK is high.
bind sg13g2_lgcp_1 cell_x_check #(.LATCH(1'b1)) u_x_check (.clk(!CLK), .q(int_fwire_int_GATE));
bind sg13g2_slgcp_1 cell_x_check #(.LATCH(1'b1)) u_x_check (.clk(!CLK), .q(int_fwire_int_GATE));
