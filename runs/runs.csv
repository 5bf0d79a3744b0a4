run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
001,uncommitted,wde_lane,3_5_place_dp,-75.6,-9765.6,-13.6,527,,7549.4
002,uncommitted,wde_lane,3_6_place_repair_timing,-4.9,-95.8,0.1,318,,7626.5
003,uncommitted,wde_lane,3_3_place_gp (CI variant; gate 0 faults),,,,,,
004,uncommitted,wde_lane,global route probe of 3_place,-87.1,-16916.5,,0,,7626.5
005,uncommitted,wde_lane,3_6_place_repair_timing,-3.2,-11.2,0.0,344,,6421.9
005,uncommitted,wde_lane,global route probe of 3_place,-47.1,-2240.1,,0,,6421.9
006,uncommitted,wde_top,3_5_place_dp (lane abstract 381.24 x 64.80),-405.9,-424176.6,-1.4,2178,,7585.4
007,uncommitted,wde_lane,4_cts (chains by location),-30.0,-197.5,-65.8,,,7366.6
007,uncommitted,wde_lane,4_cts (chains by clock net),-30.3,-347.1,-39.0,,,6935.9
007,uncommitted,wde_lane,3_6_place_repair_timing (chains by clock net),-1.4,-6.4,0.0,,,6421.9
008,uncommitted,wde_top,3_6 repair (spine; lane abstract 381.24 x 64.80),-146.7,-51206.4,-1.4,,,7604.1
008,uncommitted,wde_top,3_6 repair (spine; lane abstract 361.368 x 61.56),-181.0,-44211.8,-3.0,,,8490.8
008,uncommitted,wde_top,3_6 repair (spine and load clusters),-111.4,-35338.4,-3.0,,,8461.3
009,uncommitted,wde_lane,4_cts (branches balanced; func SDC),-21.6,-682.7,-20.5,,,6986.4
009,uncommitted,wde_lane,5_1_grt (default rule below clock gates),-61.6,-618.2,1.7,0,,7141.9
010,uncommitted,wde_top,3_6 repair (registered reset in RTL; load clusters),-59.4,-133.1,-4.1,,,8438.1
010,uncommitted,wde_top,global route probe of 3_place (5 congestion iterations),-407.3,-393451.8,,296309,,8438.1
011,5a8bc53,wde_lane,6_final (plain detailed route; sign-off),-94.1,-1444.0,-0.6,0,0,7057.1
011,5a8bc53,wde_lane,5_4_eco (repair on extracted wires and new route; not kept),-99.2,-6680.7,-12.3,0,0,
012,e809ff5,wde_lane,6_final (threshold voltage swaps; sign-off),8.4,0.0,-0.6,0,0,7057.1
013,a928011,wde_top,3_6 repair (48 um west column; probe overflow 0),-56.4,-103.4,,0,,
014,a928011,wde_top,4_cts (trunk and taps; placement parasitics),-163.6,-6944.0,-6.2,,,
015,a928011,wde_top,5_1_grt (5 congestion iterations allowed),-166.3,-22479.0,-10.4,4158,,9659.8
016,7e2d0da,wde_top+wde_lane,flat timing func SS (top at 5_1_grt with estimated parasitics; lane final SPEF),-176.4,-17796.1,-23.6,,,
017a,uncommitted,wde_lane,5_1_grt (taller outline; spare-flop scan enable at 509 ps),-6.3,-52.7,,0,,
017b,b429ffb,wde_lane,6_final (vias over SRAM rows; slew repair after timing repair; sign-off),6.0,0.0,-14.1,0,0,7049.0
018,bf6f86d,wde_lane,6_final (hold ECO on 017b's routed lane; sign-off),6.9,0.0,-5.1,0,0,7076.1
018a,bf6f86d,wde_top,5_1_grt (clock spine; chains by leaf; rst_n at x 40 um),-139.4,-17489.1,-20.2,156,,
018b,18cfe79,wde_top,5_1_grt (rst_n mid die; hold with delay cells; input leaves advanced),-123.4,-2672.0,-12.0,17,,
018,b423a25,wde_top,6_final (two router iterations; sign-off),-190.0,,-25.1,,64107,8894.5
018,b423a25,wde_top+wde_lane,flat timing in four sessions (top 6_final; lane 018 6_final),-190.0,-24123.4,-15.5,,,
A1-01,uncommitted,wde_lane,6_final (change 2 ECO on 018; 15 gates; XOR fails on M1 by 0.011332 um2 of V1 pads),8.75,0.0,,,0,
019,a9a74f4,wde_lane,6_final (outline at 53%; hold ECO with SRAM margin; slew ECO; sign-off PASS),10.0,0.0,7.1,0,0,7103.6
019,a9a74f4,wde_top,5_1_grt (1.3 die; input stripe; input taps 40 ps ahead; repair on the global route),2.9,0.0,,0,,9321.6
020,not landed,wde_top,5_2_route stopped (final lane views; 42982 violations after 3 iterations),0.7,,,0,42982,
021,not landed,wde_top,5_2_route stopped (parser at 45%; 4643 violations after 11 iterations),-15.5,-45.0,,0,4643,
A1-03,uncommitted,wde_top,5_1_grt trial (change 1 ECO on an unrouted trial top; 15 gates; equiv and frozen pass; ready register setup -0.1 ps before and -0.2 ps after at SS; hold +12.9 ps at FF),,,,0,,
A1-02,uncommitted,wde_lane,6_final trial (change 2 ECO on 5_2_route of 022; own access points; 0 router violations; 0 corner faults; XOR PASS with the tie pad kept),,,,,0,
022,a5855d9,wde_lane,6_final (rebuilt from the committed files on a new machine; sign-off PASS),9.5,0.0,7.0,0,0,7103.6
022 trial,2755a60,wde_top,5_1_grt (lane views from its global route; parser at 40%; stream pin nets out of the post-tree repair),0.2,0.0,,0,,
A1-04,5ff6766,wde_lane,6_final (change 2 ECO reading router patches; sign-off routing 3 M2 corner faults and 1 short from the second repair pass; equiv PASS; DRC 1 M2.S.6 marker on 52 of 259 windows),,,,,1,
023,5a980d0,wde_top,5_1_grt (top proper of run 022; antenna step left out; parser cells in a full ring at the fence's edges),-46.8,-5622.3,-19.0,1,,9382.8
023,5a980d0,wde_top,5_2_route after iteration 0 (12 threads; stopped),,,,,69194,
024,39b7ea2,wde_top,5_1_grt (fences taken away after global placement),0.5,0.0,10.0,0,,9388.6
024,39b7ea2,wde_top,5_2_route after iteration 0 (12 threads),,,,,22053,
A1-05,7d5e1fe,wde_lane,6_0 first repair pass (change 2 ECO on a fresh copy of 022; corner repair routes the net away from its pads; stopped twice on an M4 short of spare_141_low; no new A1 database),,,,,,
024,39b7ea2,wde_top,5_2_route after iteration 1 (12 threads; still routing),,,,,3636,
024,39b7ea2,wde_top,5_2_route after iteration 3 (12 threads; still routing),,,,,128,
024,39b7ea2,wde_top,5_2_route after iteration 7 (12 threads; 1 h 48 min; 31.7 GB; clean),,,,,0,
A1-06,6154c10,wde_lane,6_final (change 2 ECO on a fresh copy of 022; line-end blockages near the faults only; 0 corner faults after two repair passes; sign-off routing and equiv PASS; DRC PASS on 52 of 259 windows; frozen M1 tool item at 16 cuts),,,,,0,
024,39b7ea2,wde_top,6_final with the slew repeater ECO (flow report; 14 BUFx4f routed on M2 to M4; replaced),-864.5,-2181.6,,,0,
024,7ffee1b,wde_top,6_final after the hold ECO (flow report; 104 BUFx2; router 368 131 142 0 markers; 1 h 20 min at 12 threads),18.8,0.0,,,0,
024,7ffee1b,wde_top,6_final sign-off (func setup at SS; shift hold at SS; IR 28.5% VDD; 14 slew pins; DRC not judged),24.0,,-9.6,,,
A1-07,b4c234f,wde_top,6_final of change 1 on run 024 (held-wire route of 27 nets; 0 markers; gate count 15; XOR FAIL on 6 M1 polygons; ready cone setup at SS),21.6,,5.6,,0,
025,5a4f328,wde_top,6_final sign-off after regrid-top (M8 and M9 1.92 um on a 6-um pitch; 9 x 12 pads; IR 4.47% VDD and 4.03% VSS with lane current at pin centres; own spread analysis 0.74%; LVS PASS; 19 slew pins),20.1,,-10.0,,,
025,2d90b4f,wde_top,6_final flat timing with the lanes of run 022 (func SS setup; func FF hold -11.5 ps; shift SS hold -12.4 ps; port registers -23.1 to +36.6 ps),-34.2,-749.8,-11.5,,,
025,0560b78,wde_top,6_final sign-off DRC (531 of 2655 windows; no marker beyond the 17 stock rules; SIGNOFF FAIL only on a stale pending row),,,,,0,
A1-06,2d90b4f,wde_lane,6_final sign-off with --record (SIGNOFF OPEN; 28 passed; frozen M1 tool item),,,,,0,
A1-08,acf25d1,wde_top,6_final of change 1 on run 024 with its new grid (an access point per pin; 1 marker pass and 1 corner pass; XOR PASS; gate count 15; sign-off equiv LVS and routing PASS run with --only; frozen OPEN on its M1 tool item),,,,,0,
026,e15a28c,wde_top,6_final sign-off of the shift hold ECO on run 025 (72 BUFx2 on 67 pins; router 62 8 8 then 2 markers; slack electrical routing only; routing FAIL 2 shorts 3 corner spacings; 19 slew pins),20.1,,6.9,,5,
A1-07,a8a2fe2,wde_top,6_final flat timing of the A1 hierarchy with the A1 lanes of A1-06 (func SS setup; func FF hold -9.7 ps on 71 endpoints),-31.4,-581.4,-9.7,,,
027,145f7b2,wde_top,6_final of the electrical ECO with both kinds on run 025 (72 repeaters on 28 nets; 72 hold buffers on 67 pins; first route 141 9 8 then 2 markers; 1 marker pass with a clock leaf net; 1 corner pass; sign-off stopped after 13 min: hold met; 3 slew pins pushed over by neighbours' repeaters),,,,,,
028,fe930fc,wde_top,6_final of the second round on run 027 (12 repeaters on 4 nets; 1 hold buffer; first route 0 markers; access points written again),,,,,,
028,260a529,wde_top,6_final sign-off with --record (setup +20.0 ps SS; hold +6.5 ps FF both modes; slew worst 300.0 ps; IR tool row 4.47%; routing FAIL 1 M4 corner spacing; DRC no marker beyond the stock rules on 531 windows; SIGNOFF FAIL 27 passed),20.0,,6.5,,0,
028,812e161,wde_top,6_final flat timing with the lanes of run 022 (port budgets from the top's registers; func SS setup; shift FF hold -13.4 ps at lane 7 scan inputs; lane 4 link inputs -4.0 ps; port registers +30.7 ps at SS),9.5,,-13.4,,,
A1-09,812e161,wde_top,6_final of change 1 on run 028 by make eco-top end to end (1 marker pass; 1 corner pass; XOR PASS; gate count 15; ready cone +17.7 ps SS +8.3 ps FF; sign-off equiv PASS and frozen OPEN on its M1 tool item with --only),,,,,,
029,8e67c43,wde_top,6_final of the repair steps with the M4 to M6 corner check on run 028's route (1 fault on M4; 1 corner pass; corner check PASS on M2 to M6; sign-off routing PASS run alone with --only),,,,,0,
029,2053f6f,wde_top,6_final sign-off with --record (SIGNOFF OPEN 28 passed; open only ir on its tool row 4.47%/4.03%; setup +20.8 ps SS; hold +6.5 ps FF both modes; slew worst 300.0 ps; routing PASS; DRC no marker beyond the stock rules on 531 windows; LVS PASS),20.8,,6.5,,0,
029,985b486,wde_top,6_final flat timing with the lanes of run 022 and the lane input listing (func SS setup; shift FF hold -14.1 ps at lane 7 scan inputs; lane 4 link inputs -4.0 ps; port registers +30.7 ps at SS; 66 lane input pins and 2 delay cells listed),9.5,,-14.1,,,
A1-10,2053f6f,wde_top,6_final of change 1 on run 029 by make eco-top (1 marker pass; 1 corner pass on M2 and M3; XOR PASS; gate count 15; ready cone +17.2 ps SS +7.6 ps FF),,,,,,
030,985b486,wde_top,6_final of the flat hold round on run 029 (2 delay cells to SL; 76 BUFx2 on 66 lane input pins; 142 nets routed; 0 router markers; 1 corner pass for 2 M3 faults; corner check PASS on M2 to M6),,,,,0,
030,bf372e0,wde_top,6_final sign-off with --record (SIGNOFF OPEN 28 passed; open only ir on its tool row 4.47%/4.03%; setup +20.0 ps SS; hold +6.5 ps FF both modes; slew worst 300.0 ps; routing PASS; DRC no marker beyond the stock rules on 531 windows; LVS PASS),20.0,,6.5,,0,
030,bf372e0,wde_top,6_final flat timing with the lanes of run 022 (PASS in both modes at SS and FF; func SS setup +9.5 ps; hold +6.5 ps FF; lane inputs +8.1 ps; port registers -23.2/+29.9 ps at SS),9.5,,6.5,,,
A1-11,88a64c3,wde_top,6_final of change 1 on run 030 by make eco-top (1 marker pass; 1 corner pass; corner check on M2 to M6; XOR PASS; gate count 15; ready cone +17.4 ps SS +7.7 ps FF),,,,,,
A1-11,88a64c3,wde_top,6_final sign-off with --record (SIGNOFF FAIL 26 passed; failed electrical 1 slew pin _74009_/A1 373.4 ps SS and ir 4.47%/4.03% without a pending row; open frozen M1 tool row and levels; DRC and LVS and routing PASS),,,,,0,
022,8f4af25,wde_lane,6_final sign-off with --release (SIGNOFF PASS 29 passed; 30 min at -j 6),9.5,,7.0,,0,
A1-06,b04d6a4,wde_lane,6_final sign-off with --release (SIGNOFF FAIL 29 passed; failed only frozen M1 whose tool row a release does not accept),,,,,0,
A1-12,b04d6a4,wde_top,6_final of change 1 with the status bit 3 repeater on run 030 by make eco-top (spare_149_buf on lane_status[51]; 1 marker pass; 1 corner pass for 5 M2/M3 faults; corner check on M2 to M6; XOR PASS; gate count 17; ready cone +17.4 ps SS +7.7 ps FF; 47 min),,,,,0,
A1-12,9a4f168,wde_top,6_final flat timing with the A1 lanes of run A1-06 (PASS in both modes at SS and FF; func SS setup +9.5 ps; hold +5.8 ps FF inside the A1 lane; lane inputs +8.1 ps FF; port registers -23.2/+29.9 ps at SS),9.5,,5.8,,,
030,8f4af25,wde_top,6_final sign-off --only ir again (tool row; 4.47%/4.03% as before),,,,,,
A1-06,8f4af25,wde_lane,6_final sign-off --only frozen again (tool row; the same 16 V1 cuts),,,,,,
A1-12,9a4f168,wde_top,6_final sign-off with --record (SIGNOFF FAIL 27 passed; failed only levels which read the A1 lane's --release report; open frozen M1 and ir on their tool rows; electrical PASS; DRC and LVS and routing PASS),17.4,,6.5,,0,
A1-12,755d945,wde_top,6_final sign-off with --record again with the release runs moved out of build/signoff (SIGNOFF OPEN 27 passed; open frozen M1 and ir on their tool rows and levels on the A1 lane's OPEN; electrical PASS with lane 3's status load at 147.9 ps SS; DRC and LVS and routing PASS; 1 h 17 min at -j 14),17.4,,6.5,,0,
031,4b0a6eb,wde_top,6_final of make eco-cone-top on run 030 (17 resizer hold cells out and 66 BUFx2 on 40 pins of the ready cone; 87 nets; first route 7 markers then 0 after 1 marker pass; corner passes 9 4 2 1 1 then 0 with the blockages of earlier passes kept; ready cone setup +59.6 ps SS and hold +8.0 ps FF by OpenSTA on the flow's extraction),,,,,0,
031,4b0a6eb,wde_top,6_final flat timing with the lanes of run 022 (the four sessions of make flat-hold-top; its ECO round not run; func SS setup +9.5 ps in the lanes and +30.1 ps at the top; hold +6.5 ps FF; lane inputs +8.1 ps FF; port registers -23.2/+29.9 ps at SS),9.5,,6.5,,,
A1-13,4b0a6eb,wde_top,6_final of change 1 on run 031 by make eco-top (the 18 pin moves and the status repeater of A1-12; 1 marker pass; 1 corner pass for 7 M2/M3 faults; XOR PASS; gate count 17; ready register +64.8 ps SS +11.6 ps FF; 55 min at 4 threads),,,,,0,
A1-06,8d8b60f,wde_lane,6_final sign-off --only frozen again (tool row; the same 16 V1 cuts at signoff 1.6d),,,,,,
031,4b0a6eb,wde_top,6_final sign-off with --record (SIGNOFF OPEN 28 passed; open only ir on its tool row 4.47%/4.03%; setup +30.1 ps SS parser to status; ready cone +59.6 ps SS; hold +6.5 ps FF both modes; DRC no marker beyond the stock rules on 531 windows; routing and LVS PASS; 2 h 2 min at -j 8),30.1,,6.5,,0,
A1-13,cfee0db,wde_top,6_final flat timing with the A1 lanes of run A1-06 (PASS in both modes at SS and FF; func SS setup +9.5 ps in the lanes and +30.0 ps at the top; hold +5.8 ps FF inside the A1 lane; lane inputs +8.1 ps FF; port registers -23.2/+29.9 ps at SS),9.5,,5.8,,,
032,776f485,wde_lane,1_synth (RTL changed after the freeze: five FIFO slots and skip counts; 46398 cells and 10292.1 um2 with SRAMs; 8290 flops),,,,,,10292.1
032,776f485,wde_lane,5_1_grt (area with the SRAMs; new outline 370.008 x 64.26; 170 spare sets 2.61% at placement; 3039 hold buffers after the tree; 17 chains of at most 498 flops; 8 threads),-0.02,,,0,,11942.0
033,20933db,wde_top,5_1_grt trial 1 (lane views from 032's global route; new outline 458.028 x 595.89; lanes' east edge on a global-route cell boundary at x 440.04),0.65,,,2135,,
033,0b6d20e,wde_top,5_1_grt trial 2 (lane column at x 69.888 with its east edge 0.43 um into its cell; 75024 cells; 4 threads),0.11,,,0,,9449.0
032,0b6d20e,wde_lane,5_route (detailed route 0 violations in 1 h 44 min at 8 threads; vt swaps 982 to +17.4 ps; hold ECO 464 buffers on 330 pins; slew ECO 2 stronger leaf drivers for decoder 0's staging clock at 124.5 ps SS and a spare flop; routed stage 3 h 7 min and 22.8 GB),17.4,,,,0,
032,0b6d20e,wde_lane,6_final (own checks: utilization 53.36% PASS; 54178 cells; SLVT 2.35%; spares 2.20% with reach 16.3 um PASS; sign-off not run),,,,,,7763.7
032,0b6d20e,wde_lane,6_final sign-off with --record (SIGNOFF FAIL: clock slew 74.5 ps at TT on spare_98_flop/CLK whose leaf the router took 38 um north and back; die area goal 23777 against 22800),17.7,,9.0,,0,
032,0399dc1,wde_lane,6_final after the clock route of the leaf (39 um; make clock-route-lane) and sign-off with --record (SIGNOFF OPEN 27 passed; open only the die area goal on its pending row; clock slew 54.8 ps TT; IR 0.22%; 60 min at -j 3),17.7,,9.0,,0,7674.0
034,0b6d20e,wde_top,4_cts and 5_1_grt on the final lane views of run 032 (3159 hold buffers at the tree; overflow 0; 76809 standard cells; 8 threads),2.45,0.0,,0,,
034,0399dc1,wde_top,5_route (first attempt ended by the kernel's memory killer at 27.4 GB beside side runs; again at 12 threads: 21921 markers after iteration 0 and 1 after iteration 20; 2 h 25 min; peak 31.2 GB),,,,,1,
034,0399dc1,wde_top,5_4 vt swap (+15.3 ps setup and -20.0 ps hold in the flow's view; 12 swaps) then hold ECO of 160 pins stopped by DRT-1231 on u_parser.command[494]/SE; retried with 0c4b7c6: a second DRT-1231 on u_distributor.g_holder[1].u_holder.data[232]/SE 24 min into iteration 0; third attempt stopped with the session,15.3,0.0,-20.0,,,
A1-14,0399dc1,wde_lane,change 2 ECO on the final lane of run 032 (15 spares; first route clean; corner faults 12 then 4 8 4 8 over four passes with marker passes after each; make eco-lane stopped at its final corner check),,,,,,
A1-15,0399dc1,wde_top,change 1 ECO at the global route of run 034 before its detailed route (ECO_DETAILED_ROUTE=0; 16 count pins on 16 cells; no spare; 8 shared cells keep bit 0),,,,,,
032,0399dc1,wde_lane,signoff run judged again on the limits of 4f5d6e8 (utilization goal 52.5% to 53.5%): SIGNOFF PASS 28 passed (utilisation 53.36%),17.7,0.0,9.0,0,0,
A1-16,dc2818b,wde_lane,change 2 ECO on lane 032 with pairing of repeated corner faults (corner checks 12 4 4 then resumed 4 9 4 0; CORNER PASS) and sign-off: SIGNOFF FAIL 27 passed (output setup -8.4 ps on lane_status[3]; frozen M1 tool row open),-8.4,,9.0,,0,
035,078d80b,wde_top,electrical ECO with the 160 listed hold pins among held wires at 8 threads (187 hold pins; 26 slew nets; 532 nets): attempt 1 stopped in its fifth router iteration at 35 GB with 29 markers; attempt 2 left 33 then 20 then 12 markers,,,,,12,
035,faba5a7,wde_top,electrical ECO attempt 3 with new cells kept off the M7 straps: 25 then 14 then 12 then 8 markers on 5 nets at via stacks under the straps; the flow stopped,,,,,8,
035,faba5a7,wde_top,trial marker pass on attempt 3's database routing the 476 signal nets within 1.5 um of its 8 markers (12 threads; 4 iterations; 20 min): 16 markers on 9 nets; 1729 of 3052 V1 landings off their access points,,,,,16,
A1-17,6ce35dc,wde_lane,change 2 ECO on lane 032 with the first repeater beside the flag inverter (16 spares; corner checks 12 4 5 2 0; CORNER PASS) and sign-off: SIGNOFF OPEN 28 passed (output setup +12.9 ps on lane_status[3]; frozen M1 tool row open with 19 V1 cuts),12.9,,9.0,,0,
036,c9bd324,wde_top,electrical ECO among held wires with new cells 1 um off the M7 straps and resized pins keeping their wires (18): attempt 2 (row rule) left 3 markers after its passes; attempt 3 (driver rule) 27 then 2 then 0 markers; corner check 53 faults; corner pass 1 left 4 markers on the held net _07282_ under a strap; three marker passes kept them; the flow stopped,,,,,4,
037,db470c5,wde_top,electrical ECO round 1 with held nets under straps keeping their wires in corner passes: first route 27 then 2 then 0 markers; corner checks 53 then 27 then 17 faults on M2 and M3; stopped in corner pass 3,,,,,0,
037,1fc1257,wde_top,corner repair resumed with repeated faults routing both nets and up to three marker passes a corner pass: checks 17 then 17 (all new places) then 12 faults; corner pass 5 left 2 markers naming only held nets under straps (FLW-1016); stopped,,,,,2,
037,ede373f,wde_top,corner_patch.py alone on the database after corner pass 3: 18 staggered line-end faults on M2 and M3 patched and 0 left; corner_check CORNER PASS on M2 and M3 (not yet in a flow run),,,,,,
037,ede373f,wde_top,electrical ECO round 1 corner repair resumed at pass 3 with line-end patches: marker pass 0; check 4 17 faults on M2 and M3; 17 patched; CORNER PASS on M2 M3 and M4 to M6; fill and pin access; round 1 ended,,,,,0,
037,ede373f,wde_top,electrical ECO round 2: 5 slew nets and 9 shift hold pins; 26 new or resized cells; 37 nets routed with 0 markers; 1 corner fault patched; CORNER PASS; round 2 ended,,,,,0,
037,ede373f,wde_top,eco-cone-top on round 2: 15 hold cells out; 30 cone pins; 40 new cells; 62 nets routed with 5 markers on 8 nets then 0 after one marker pass; 13 corner faults patched; CORNER PASS M2 to M6; fill and exit status not read; the build folder was lost with the machine before final-top,,,,,0,
038,be502c5,wde_lane,5_1_grt from a clean checkout (synthesis 10292.1 um2 and 8290 flops; 170 spare sets 2.61%; 83 min at 8 threads; the same as run 032),-0.02,,,0,,11942.0
038,be502c5,wde_lane,5_route and 6_final by make signoff (detailed route 0 violations in 1 h 26 min; 982 vt swaps to +17.4 ps; hold ECO 464 buffers on 330 pins; 2 slew nets; clock route of spare_98_flop's leaf at 78.6 ps),17.4,,,,0,11977.0
038,be502c5,wde_lane,signoff run by make signoff (8 jobs; 26 min): SIGNOFF PASS 29 passed; record check 19 items equal to run 032,17.7,0.0,9.0,0,0,
038,be502c5,wde_top,make signoff stopped at the top's final rule: touch of 6_final.busy in a results folder not yet made on an empty build; the rule now makes the folder,,,,,,
038,f3f04cc,wde_top,5_1_grt on the final lane views of run 038 (synthesis against them; 3250 hold buffers at the tree; overflow 0; 77105 instances; 8 threads),0.28,0.0,,0,,
038,f3f04cc,wde_lane_a1,change 2 ECO beside the top's build (2 threads): first route stopped twice at ECO_TIMEOUT 1800 s with 7 markers left; no A1 layout,,,,,,
039,73c43e5,wde_lane,6_final by make signoff from a clean checkout (8 threads; detailed route 0 violations in 41 min; 982 vt swaps; 464 hold buffers; 2 slew nets; clock route of spare_98_flop's leaf),17.4,,,,0,
039,73c43e5,wde_lane,signoff run (3 jobs; 26 min): SIGNOFF PASS 29 passed; record check 19 items equal to runs 032 and 038; check-targets-lane and scan-lane pass,17.7,0.0,9.0,0,0,
039,73c43e5,wde_top,5_1_grt by the rule of make signoff on the final lane views of run 039 (10 threads; 3250 hold buffers at the tree; 560 at global route; overflow 0; the figures of run 038),0.28,0.0,,0,,199841.0
039,73c43e5,wde_top,5_2_route (12 threads; after a first route at 10 threads ended by the memory killer): 1 marker (M3 spacing VSS / fanout_126_0_7); the vt swap after it stopped with signal 11,,,,,1,
039,568bb34,wde_top,route-eco-top (45 vt swaps after the port fix; 116 hold pins listed) and electrical round 1 (34 slew nets; 135 hold pins; 33 markers after the first route; 2 left after 3 marker passes: V3 cut spacing on _09942_; M3 spacing _00853_/VDD); stopped,16.7,,-34.1,,2,
