name,figure,value
dptrg_lane,bench_throughput_permille,1000
dptrg_lane,cell_area_um2,237345
dptrg_lane,core_area_um2,719411
dptrg_lane,die_area_um2,749044
dptrg_lane,excepted_endpoints,112
dptrg_lane,exceptions,17
dptrg_lane,hold_slack_ns,0.044264
dptrg_lane,max_delays_ns,7
dptrg_lane,period_ns,7.14
dptrg_lane,power_mw,23.5868
dptrg_lane,setup_slack_ns,0.085303
dptrg_lane,synth_cells,11319
dptrg_lane,timed_endpoints,8584
dptrg_lane,wire_length_um,962588
dptrg_top,bench_throughput_permille,1000
dptrg_top,cell_area_um2,732326
dptrg_top,core_area_um2,4.71659e+06
dptrg_top,die_area_um2,4.79506e+06
dptrg_top,excepted_endpoints,72
dptrg_top,exceptions,11
dptrg_top,hold_slack_ns,0.03565
dptrg_top,max_delays_ns,7
dptrg_top,period_ns,7.14
dptrg_top,power_mw,136.228
dptrg_top,setup_slack_ns,0.05346
dptrg_top,synth_cells,35265
dptrg_top,timed_endpoints,27628
dptrg_top,wire_length_um,3.69826e+06
