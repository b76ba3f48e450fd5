// One SRAM data bit stuck at 1

// Hold bit 5 of the read data of SRAM 1 in lane 2 at 1, so that MBIST must report fail bit 9
// alone. The path is that of the synthesized and of the routed netlist.
module mbist_stuck_bit;
  initial begin
    force imb_tb.dut.u_lane2.\u_delay.channel[1].u_sram.u_macro .A_DOUT[5] = 1'b1;
  end
endmodule

bind imb_tb mbist_stuck_bit u_stuck_bit ();
