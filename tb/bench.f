tb/imb_bench_pkg.sv
tb/imb_x_checks.sv
tb/imb_slot_checker.sv
tb/imb_latency_checker.sv
tb/imb_response_checker.sv
tb/imb_virus_monitor.sv
tb/imb_tb.sv
