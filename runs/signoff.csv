name,figure,value
wde_lane,bench_steady_from_ns,1259.9
wde_lane,bench_steady_to_ns,3099.7
wde_lane,bench_weights_per_cycle,128
wde_lane,cell_area_um2,7057.07
wde_lane,core_area_um2,20949
wde_lane,die_area_um2,22245.8
wde_lane,excepted_endpoints,0
wde_lane,exceptions,2
wde_lane,hold_slack_ns,-0.000583
wde_lane,period_ns,1.111
wde_lane,power_mw,43.5976
wde_lane,setup_slack_ns,0.008406
wde_lane,synth_cells,43522
wde_lane,timed_endpoints,32632
wde_lane,wire_length_um,422376
