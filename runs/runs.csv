run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
001,uncommitted,wde_lane,3_5_place_dp,-75.6,-9765.6,-13.6,527,,7549.4
002,uncommitted,wde_lane,3_6_place_repair_timing,-4.9,-95.8,0.1,318,,7626.5
003,uncommitted,wde_lane,3_3_place_gp (CI variant; gate 0 faults),,,,,,
004,uncommitted,wde_lane,global route probe of 3_place,-87.1,-16916.5,,0,,7626.5
005,uncommitted,wde_lane,3_6_place_repair_timing,-3.2,-11.2,0.0,344,,6421.9
005,uncommitted,wde_lane,global route probe of 3_place,-47.1,-2240.1,,0,,6421.9
