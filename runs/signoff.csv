name,figure,value
pue,bench_cycles,11922
pue,bench_lanes,4
pue,bench_passthrough_cycles,2
pue,bench_tone_cycles,68
pue,bench_tone_cycles_1_line,68
pue,bench_workload_end_ns,7632.5
pue,bench_workload_start_ns,2736.5
pue,cell_area_um2,7273.28
pue,core_area_um2,27098.3
pue,die_area_um2,27833.8
pue,excepted_endpoints,620
pue,exceptions,22
pue,hold_slack_ns,0.010485
pue,max_delays_ns,16
pue,period_ns,1
pue,power_mw,66.0279
pue,setup_slack_ns,0.034718
pue,synth_cells,41174
pue,timed_endpoints,32312
pue,tone_slot_lane_cycles,272
pue,wire_length_um,558307
pue_1200mhz,bench_cycles,12330
pue_1200mhz,bench_lanes,4
pue_1200mhz,bench_passthrough_cycles,2
pue_1200mhz,bench_tone_cycles,68
pue_1200mhz,bench_tone_cycles_1_line,68
pue_1200mhz,bench_workload_end_ns,6507.3
pue_1200mhz,bench_workload_start_ns,2424
pue_1200mhz,cell_area_um2,8218.51
pue_1200mhz,core_area_um2,27098.3
pue_1200mhz,die_area_um2,27833.8
pue_1200mhz,excepted_endpoints,632
pue_1200mhz,exceptions,34
pue_1200mhz,hold_slack_ns,0.009709
pue_1200mhz,max_delays_ns,15.833
pue_1200mhz,period_ns,0.833
pue_1200mhz,power_mw,78.7263
pue_1200mhz,setup_slack_ns,0.020635
pue_1200mhz,synth_cells,43756
pue_1200mhz,timed_endpoints,36736
pue_1200mhz,tone_slot_lane_cycles,272
pue_1200mhz,wire_length_um,559331
pue_eco,bench_cycles,11937
pue_eco,bench_lanes,4
pue_eco,bench_passthrough_cycles,2
pue_eco,bench_tone_cycles,68
pue_eco,bench_tone_cycles_1_line,68
pue_eco,bench_workload_end_ns,7647.5
pue_eco,bench_workload_start_ns,2751.5
pue_eco,cell_area_um2,7274.95
pue_eco,core_area_um2,27098.3
pue_eco,die_area_um2,27833.8
pue_eco,excepted_endpoints,632
pue_eco,exceptions,34
pue_eco,hold_slack_ns,0.010485
pue_eco,max_delays_ns,16
pue_eco,period_ns,1
pue_eco,power_mw,66.0418
pue_eco,setup_slack_ns,0.034718
pue_eco,synth_cells,40882
pue_eco,timed_endpoints,32348
pue_eco,tone_slot_lane_cycles,272
pue_eco,wire_length_um,560936
pue_power,bench_cycles,11937
pue_power,bench_lanes,4
pue_power,bench_passthrough_cycles,2
pue_power,bench_tone_cycles,68
pue_power,bench_tone_cycles_1_line,68
pue_power,bench_workload_end_ns,7647.5
pue_power,bench_workload_start_ns,2751.5
pue_power,cell_area_um2,7054.82
pue_power,core_area_um2,27098.3
pue_power,die_area_um2,27833.8
pue_power,excepted_endpoints,632
pue_power,exceptions,34
pue_power,hold_slack_ns,0.010128
pue_power,logic_power_mw,24.8585
pue_power,max_delays_ns,16
pue_power,period_ns,1
pue_power,power_mw,63.4022
pue_power,setup_slack_ns,0.036071
pue_power,synth_cells,37106
pue_power,timed_endpoints,32418
pue_power,tone_slot_lane_cycles,272
pue_power,wire_length_um,555396
