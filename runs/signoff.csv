name,figure,value
wde_lane,bench_steady_from_ns,1259.9
wde_lane,bench_steady_to_ns,3099.7
wde_lane,bench_sustained_late_weights_per_cycle,128
wde_lane,bench_sustained_weights_per_cycle,128
wde_lane,bench_weights_per_cycle,128
wde_lane,cell_area_um2,7673.96
wde_lane,core_area_um2,22446.1
wde_lane,die_area_um2,23776.7
wde_lane,excepted_endpoints,0
wde_lane,exceptions,2
wde_lane,hold_slack_ns,0.008991
wde_lane,period_ns,1.111
wde_lane,power_mw,44.0117
wde_lane,setup_slack_ns,0.017717
wde_lane,synth_cells,46390
wde_lane,timed_endpoints,35274
wde_lane,wire_length_um,484518
wde_lane_a1,bench_steady_from_ns,1259.9
wde_lane_a1,bench_steady_to_ns,3099.7
wde_lane_a1,bench_sustained_late_weights_per_cycle,128
wde_lane_a1,bench_weights_per_cycle,128
wde_lane_a1,cell_area_um2,7673.96
wde_lane_a1,core_area_um2,22446.1
wde_lane_a1,die_area_um2,23776.7
wde_lane_a1,excepted_endpoints,0
wde_lane_a1,exceptions,2
wde_lane_a1,hold_slack_ns,0.008991
wde_lane_a1,period_ns,1.111
wde_lane_a1,power_mw,44.0108
wde_lane_a1,setup_slack_ns,0.012922
wde_lane_a1,synth_cells,47295
wde_lane_a1,timed_endpoints,35278
wde_lane_a1,wire_length_um,485139
wde_top,bench_steady_from_ns,1259.9
wde_top,bench_steady_to_ns,3099.7
wde_top,bench_sustained_weights_per_cycle,127.892
wde_top,bench_weights_per_cycle,128
wde_top,cell_area_um2,9060.26
wde_top,core_area_um2,260461
wde_top,die_area_um2,262690
wde_top,excepted_endpoints,320
wde_top,exceptions,4
wde_top,hold_slack_ns,0.006452
wde_top,period_ns,1.111
wde_top,power_mw,377.699
wde_top,setup_slack_ns,0.030072
wde_top,synth_cells,44616
wde_top,timed_endpoints,46742
wde_top,wire_length_um,813458
wde_top_a1,bench_steady_from_ns,1263.2
wde_top_a1,bench_steady_to_ns,3103
wde_top_a1,bench_weights_per_cycle,128
wde_top_a1,cell_area_um2,9057.07
wde_top_a1,core_area_um2,260461
wde_top_a1,die_area_um2,262690
wde_top_a1,excepted_endpoints,320
wde_top_a1,exceptions,4
wde_top_a1,hold_slack_ns,0.006452
wde_top_a1,period_ns,1.111
wde_top_a1,power_mw,377.639
wde_top_a1,setup_slack_ns,0.017402
wde_top_a1,synth_cells,42433
wde_top_a1,timed_endpoints,46742
wde_top_a1,wire_length_um,813484
