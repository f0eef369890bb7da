name,figure,value
scu_lane,bench_lane_cycles,6426
scu_lane,bench_lane_multipliers,2
scu_lane,bench_spread_lane_cycles,50072
scu_lane,cell_area_um2,8642.4
scu_lane,core_area_um2,39597.6
scu_lane,die_area_um2,40462.6
scu_lane,excepted_endpoints,0
scu_lane,exceptions,3
scu_lane,hold_slack_ns,0.010109
scu_lane,period_ns,1
scu_lane,power_mw,75.3547
scu_lane,setup_slack_ns,0.027313
scu_lane,synth_cells,47134
scu_lane,timed_endpoints,71676
scu_lane,wire_length_um,524581
scu_top,bench_lane_cycles,6426
scu_top,bench_lane_multipliers,2
scu_top,bench_spread_lane_cycles,50072
scu_top,cell_area_um2,11742.8
scu_top,core_area_um2,455177
scu_top,die_area_um2,459154
scu_top,excepted_endpoints,294
scu_top,exceptions,40
scu_top,hold_slack_ns,0.012012
scu_top,lane_multiplier_cycles,12852
scu_top,max_delays_ns,1
scu_top,period_ns,1
scu_top,power_mw,611.695
scu_top,setup_slack_ns,0.005524
scu_top,synth_cells,55999
scu_top,timed_endpoints,96387
scu_top,wire_length_um,1.25242e+06
scu_top_eco,bench_lane_cycles,6426
scu_top_eco,bench_lane_multipliers,2
scu_top_eco,bench_spread_lane_cycles,50072
scu_top_eco,cell_area_um2,11837.4
scu_top_eco,core_area_um2,455177
scu_top_eco,die_area_um2,459154
scu_top_eco,excepted_endpoints,294
scu_top_eco,exceptions,40
scu_top_eco,hold_slack_ns,0.001482
scu_top_eco,lane_multiplier_cycles,12852
scu_top_eco,max_delays_ns,1
scu_top_eco,period_ns,1
scu_top_eco,power_mw,611.84
scu_top_eco,setup_slack_ns,0.000867
scu_top_eco,synth_cells,55276
scu_top_eco,timed_endpoints,96387
scu_top_eco,wire_length_um,1.32222e+06
