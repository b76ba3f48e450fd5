// Checks bound inside the design

// Bind the partition and SRAM wrapper checks and the sleep monitor. The
// sign-off bench keeps to the top's ports, so this file is only part of the
// project's own four-state runs on the RTL and on netlists (tb/inside.f).
bind imb_lane imb_lane_x_checks u_x_checks (.*);
bind imb_lane imb_lane_sleep_monitor u_sleep_monitor (.*);
bind sram_256x32 imb_sram_x_checks u_x_checks (.*);
