name,figure,value
dptrg_lane,bench_throughput_permille,1000
dptrg_lane,cell_area_um2,230823
dptrg_lane,core_area_um2,719411
dptrg_lane,die_area_um2,749044
dptrg_lane,excepted_endpoints,112
dptrg_lane,exceptions,17
dptrg_lane,hold_slack_ns,-0.034695
dptrg_lane,max_delays_ns,7
dptrg_lane,period_ns,7.14
dptrg_lane,power_mw,22.8829
dptrg_lane,setup_slack_ns,-1.50031
dptrg_lane,synth_cells,11221
dptrg_lane,timed_endpoints,8544
dptrg_lane,wire_length_um,904545
