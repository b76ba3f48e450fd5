tb/imb_lane_x_checks.sv
tb/imb_sram_x_checks.sv
tb/imb_lane_sleep_monitor.sv
tb/imb_virus_probes.sv
tb/imb_binds.sv
