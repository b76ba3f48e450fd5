name,figure,value
imb_lane,bench_latency_cycles,800
imb_lane,bench_throughput_msps,640
imb_lane,cell_area_um2,530032
imb_lane,core_area_um2,1.09833e+06
imb_lane,die_area_um2,1.12181e+06
imb_lane,excepted_endpoints,12
imb_lane,exceptions,8
imb_lane,hold_slack_ns,0.075337
imb_lane,max_delays_ns,25
imb_lane,period_ns,6.25
imb_lane,power_mw,51.8886
imb_lane,setup_slack_ns,0.061553
imb_lane,synth_cells,21965
imb_lane,timed_endpoints,63475
imb_lane,wire_length_um,1.73498e+06
