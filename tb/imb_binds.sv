// Checks bound inside the design

// Bind the partition and SRAM wrapper checks, the sleep monitor and the
// probes of the power-virus monitor. The
// sign-off bench keeps to the top's ports, so this file is only part of the
// project's own four-state runs on the RTL and on netlists (tb/inside.f).
bind imb_lane imb_lane_x_checks u_x_checks (.*);
bind imb_lane imb_lane_sleep_monitor u_sleep_monitor (.*);
bind sram_256x32 imb_sram_x_checks u_x_checks (.*);

// Probes of the power-virus monitor: the window network and arrays of each partition, and the
// gain at the top. A netlist keeps neither module, so there they bind to nothing.
bind lane_detector imb_virus_window_probe #(
  .CHANNELS(CHANNELS),
  .WINDOW_LENGTH(WINDOW_LENGTH),
  .MAGNITUDE_WIDTH(MAGNITUDE_WIDTH)
) u_virus_probe (
  .clk(clk),
  .rst_n(rst_n),
  .write(write_3),
  .leave(leave_3),
  .below_leave(u_window.below_leave),
  .take_new(u_window.take_new),
  .entries(u_window.entries)
);
bind imb_taper imb_virus_gain_probe #(.GAIN_WIDTH(GAIN_WIDTH)) u_virus_probe (
  .clk(clk),
  .rst_n(rst_n),
  .load(load),
  .gain(gain)
);
