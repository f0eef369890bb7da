name,figure,value
scu_lane,bench_lane_cycles,6426
scu_lane,bench_lane_multipliers,2
scu_lane,bench_spread_lane_cycles,50072
scu_lane,cell_area_um2,9093.55
scu_lane,core_area_um2,39597.6
scu_lane,die_area_um2,40462.6
scu_lane,excepted_endpoints,0
scu_lane,exceptions,3
scu_lane,hold_slack_ns,0.01284
scu_lane,period_ns,1
scu_lane,power_mw,75.4398
scu_lane,setup_slack_ns,0.060892
scu_lane,synth_cells,47134
scu_lane,timed_endpoints,71676
scu_lane,wire_length_um,495639
