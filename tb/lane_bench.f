tb/imb_bench_pkg.sv
tb/imb_lane_x_checks.sv
tb/lane_scoreboard.sv
tb/lane_tb.sv
