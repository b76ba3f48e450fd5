name,figure,value
imb,bench_latency_cycles,800
imb,bench_throughput_msps,640
imb,cell_area_um2,316199
imb,core_area_um2,5.00228e+06
imb,die_area_um2,5.04071e+06
imb,excepted_endpoints,5104
imb,exceptions,13
imb,hold_slack_ns,0.096108
imb,max_delays_ns,31.25
imb,period_ns,6.25
imb,power_mw,234.65
imb,setup_slack_ns,0.837804
imb,synth_cells,15670
imb,timed_endpoints,30968
imb,wire_length_um,820050
imb_eco1,bench_latency_cycles,800
imb_eco1,bench_throughput_msps,640
imb_eco1,cell_area_um2,316199
imb_eco1,core_area_um2,5.00228e+06
imb_eco1,die_area_um2,5.04071e+06
imb_eco1,excepted_endpoints,5104
imb_eco1,exceptions,13
imb_eco1,hold_slack_ns,0.096098
imb_eco1,max_delays_ns,31.25
imb_eco1,period_ns,6.25
imb_eco1,power_mw,234.678
imb_eco1,setup_slack_ns,0.838001
imb_eco1,synth_cells,15670
imb_eco1,timed_endpoints,30968
imb_eco1,wire_length_um,820050
imb_eco2,bench_latency_cycles,800
imb_eco2,bench_throughput_msps,640
imb_eco2,cell_area_um2,319857
imb_eco2,core_area_um2,5.00228e+06
imb_eco2,die_area_um2,5.04071e+06
imb_eco2,excepted_endpoints,5104
imb_eco2,exceptions,13
imb_eco2,hold_slack_ns,0.097588
imb_eco2,max_delays_ns,31.25
imb_eco2,period_ns,6.25
imb_eco2,power_mw,234.724
imb_eco2,setup_slack_ns,0.821998
imb_eco2,synth_cells,15670
imb_eco2,timed_endpoints,30968
imb_eco2,wire_length_um,824358
imb_eco3,bench_latency_cycles,800
imb_eco3,bench_throughput_msps,640
imb_eco3,cell_area_um2,319857
imb_eco3,core_area_um2,5.00228e+06
imb_eco3,die_area_um2,5.04071e+06
imb_eco3,excepted_endpoints,5104
imb_eco3,exceptions,13
imb_eco3,hold_slack_ns,0.095848
imb_eco3,max_delays_ns,31.25
imb_eco3,period_ns,6.25
imb_eco3,power_mw,234.749
imb_eco3,setup_slack_ns,0.821974
imb_eco3,synth_cells,15670
imb_eco3,timed_endpoints,30968
imb_eco3,wire_length_um,824358
imb_eco4,bench_latency_cycles,800
imb_eco4,bench_throughput_msps,640
imb_eco4,cell_area_um2,319857
imb_eco4,core_area_um2,5.00228e+06
imb_eco4,die_area_um2,5.04071e+06
imb_eco4,excepted_endpoints,5104
imb_eco4,exceptions,13
imb_eco4,hold_slack_ns,0.095689
imb_eco4,max_delays_ns,31.25
imb_eco4,period_ns,6.25
imb_eco4,power_mw,234.814
imb_eco4,setup_slack_ns,0.820521
imb_eco4,synth_cells,15670
imb_eco4,timed_endpoints,30968
imb_eco4,wire_length_um,824358
imb_lane,bench_latency_cycles,796
imb_lane,bench_throughput_msps,160
imb_lane,cell_area_um2,544347
imb_lane,core_area_um2,1.10474e+06
imb_lane,die_area_um2,1.12833e+06
imb_lane,excepted_endpoints,12
imb_lane,exceptions,8
imb_lane,hold_slack_ns,0.070069
imb_lane,max_delays_ns,25
imb_lane,period_ns,6.25
imb_lane,power_mw,54.0572
imb_lane,setup_slack_ns,0.067873
imb_lane,synth_cells,22133
imb_lane,timed_endpoints,63667
imb_lane,wire_length_um,1.7982e+06
imb_lane_eco1,bench_latency_cycles,796
imb_lane_eco1,bench_throughput_msps,160
imb_lane_eco1,cell_area_um2,544384
imb_lane_eco1,core_area_um2,1.10474e+06
imb_lane_eco1,die_area_um2,1.12833e+06
imb_lane_eco1,excepted_endpoints,12
imb_lane_eco1,exceptions,8
imb_lane_eco1,hold_slack_ns,0.069934
imb_lane_eco1,max_delays_ns,25
imb_lane_eco1,period_ns,6.25
imb_lane_eco1,power_mw,54.0642
imb_lane_eco1,setup_slack_ns,0.067929
imb_lane_eco1,synth_cells,22058
imb_lane_eco1,timed_endpoints,62829
imb_lane_eco1,wire_length_um,1.79903e+06
imb_lane_eco2,bench_latency_cycles,796
imb_lane_eco2,bench_throughput_msps,160
imb_lane_eco2,cell_area_um2,550886
imb_lane_eco2,core_area_um2,1.10474e+06
imb_lane_eco2,die_area_um2,1.12833e+06
imb_lane_eco2,excepted_endpoints,12
imb_lane_eco2,exceptions,8
imb_lane_eco2,hold_slack_ns,0.06997
imb_lane_eco2,max_delays_ns,25
imb_lane_eco2,period_ns,6.25
imb_lane_eco2,power_mw,54.0742
imb_lane_eco2,setup_slack_ns,0.067583
imb_lane_eco2,synth_cells,22058
imb_lane_eco2,timed_endpoints,62829
imb_lane_eco2,wire_length_um,1.80756e+06
imb_lane_eco3,bench_latency_cycles,796
imb_lane_eco3,bench_throughput_msps,160
imb_lane_eco3,cell_area_um2,550886
imb_lane_eco3,core_area_um2,1.10474e+06
imb_lane_eco3,die_area_um2,1.12833e+06
imb_lane_eco3,excepted_endpoints,12
imb_lane_eco3,exceptions,8
imb_lane_eco3,hold_slack_ns,0.068922
imb_lane_eco3,max_delays_ns,25
imb_lane_eco3,period_ns,6.25
imb_lane_eco3,power_mw,54.0797
imb_lane_eco3,setup_slack_ns,0.064643
imb_lane_eco3,synth_cells,22138
imb_lane_eco3,timed_endpoints,62829
imb_lane_eco3,wire_length_um,1.80993e+06
imb_lane_eco4,bench_latency_cycles,796
imb_lane_eco4,bench_throughput_msps,160
imb_lane_eco4,cell_area_um2,550886
imb_lane_eco4,core_area_um2,1.10474e+06
imb_lane_eco4,die_area_um2,1.12833e+06
imb_lane_eco4,excepted_endpoints,12
imb_lane_eco4,exceptions,8
imb_lane_eco4,hold_slack_ns,0.068922
imb_lane_eco4,max_delays_ns,25
imb_lane_eco4,period_ns,6.25
imb_lane_eco4,power_mw,54.0938
imb_lane_eco4,setup_slack_ns,0.064643
imb_lane_eco4,synth_cells,22138
imb_lane_eco4,timed_endpoints,62829
imb_lane_eco4,wire_length_um,1.80993e+06
