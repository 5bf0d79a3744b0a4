# Mangalia-WDE

Mangalia-WDE is the sparse weight decompression engine of an automotive NPU, in ASAP7 at 900 MHz. It takes compressed weight tiles from the weight DMA on a 512-bit AXI4-Stream at its west edge and delivers 32-weight INT8 rows to the MAC array at its east edge, one row a cycle in each of eight lanes. Each lane (`wde_lane`, a hardened partition placed eight times) holds four canonical-code decoders, each with a 256x64 stream buffer and a 256x32 value table, so the engine holds 64 SRAMs. The top (`wde_top`) holds the input registers, the distributor with thermometer credit counts, the configuration parser, the status stream and the east port registers.

![Routed lane (run 022): cells by RTL group, SRAMs and pins, drawn by make picture-lane](runs/lane_routed.png)

## Targets and results

Figures name the run that made them, as recorded in `runs/` and `runs/runs.csv`, and the commit whose files rebuild them. Sign-off figures come from `signoff run` on the final database (extracted parasitics, SS and FF, 5% OCV). The SRAMs have typical-only views with a 10% derate, so every figure on a path through them is an estimate. `wde_lane` is signed off (SIGNOFF PASS, runs 019 and 022). `wde_top` gives SIGNOFF OPEN (run 031): every check passes but the IR drop, whose item is a `tool:` row in `signoff/pending`, so the top and the design are not signed off. The top's figures come from the whole sign-off of run 031 at commit 4b0a6eb (`runs/031-top-ready-cone-hold.rst`) and the record rows of that run, unless a row names another run. The A1 top's figures come from run A1-13, change 1 on run 031, and its whole sign-off from run A1-12, change 1 on run 030 (`runs/a1-11-12-top-status-repeater.rst`).

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS, 29 checks passed, on a lane rebuilt from the committed files on a new machine (run 019 before it: 28), and again under `signoff run --release` (29 passed, commit 8f4af25); top (run 031: the routed top of run 025 after the electrical ECO's rounds, the corner repair of run 029, the flat hold round of run 030 and the ready cone's hold rework): `SIGNOFF OPEN`, 28 checks passed (DRC with no marker beyond the stock rules on 531 of 2,655 windows, LVS, routing, setup and hold in both modes at every corner, slew, clocks, power and the rest), open only on IR (a `tool:` row); runs 029 and 030 before it: SIGNOFF OPEN, 28 passed, the same IR item | lane 022, a5855d9 (release run 8f4af25); top 031, 4b0a6eb (030, bf372e0) |
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1,111 ps met | lane, routed: setup +9.5 ps at SS, hold +7.0 ps at FF (sign-off) | lane 022, a5855d9 |
| | | top, routed (sign-off): setup met in both modes at every corner, +30.1 ps at SS (parser to status register), the ready cone +59.6 ps (+20.0 ps in run 030) and the ready register +65.4 ps; hold met in both modes at every corner, +6.5 ps at FF; flat timing of both levels passes in both modes at SS and FF (the four sessions of `make flat-hold-top`): setup +9.5 ps at SS in the lanes and +30.1 ps at the top, hold +6.5 ps at FF, lane inputs +8.1 ps at FF | top 031, 4b0a6eb |
| Throughput, 8 nonzeros a row | 128 weights a cycle | 128.0 (`bench_weights_per_cycle`, also on the lane's final netlist, gatesim 20 of 20) | lane 019 |
| Row latency | at most 6 cycles, equal in all lanes | 5 cycles, asserted in every lane in every bench run | bench |
| Cells | about 224,000 (estimate) | lane 43,522 after synthesis and 51,375 routed, top 74,473 at global route: 485,473 in the engine | lane 022, top 024 |
| SRAMs | 64 | 64 (8 a lane) | lane 005 |
| Lane outline and utilization | 53% with spares; die 22,150 to 22,800 um2 | 53.44% routed (own check, 53% within half a point), die 361.368 x 62.64 um, 22,636 um2 | lane 022 |
| Top outline | about 1.3 taller than wide, plain channels of at most 12 um, die at most 273,000 um2 | 584.55 / 449.388 = 1.30, channels 10.176 um, 262,690 um2 | top 019 |
| SLVT share | at most 32% a level | lane 2.65% routed, top 0.50% at global route | lane 022, top 019 |
| Spares | at least 2% of cell area, 20 um rule | lane 2.24%, every sampled point within 17.7 um of each kind; top 5.32% at global route, within 17.5 um | lane 022, top 019 |
| Scan chains | at most 500 flops | lane 17 of at most 458, top 24 of at most 418; every chain shifts through the top's pins (run 013) | lane 012, top 019 |
| Clock slew | at most 60 ps at TT | lane 51.8 ps (sign-off); top 51.5 ps at TT and port registers within the sign-off's window of their mean (sign-off clocks); flat timing puts the top's port registers -23.2 to +29.9 ps about their mean at SS, inside the plan's 30 ps, the late edge set by 50 east registers of lane 2 (run 029: 18 of them at +30.7 ps); run 031 keeps the tree of run 030 | lane 022, top 030 and 031 |
| Coverage | 90% of lines and branches | 100% and 100% (`signoff` coverage) | lane 022 |
| Static IR drop | 3% in all (0.5% lane, 2.5% top) | lane 0.22%; top 4.47% on VDD and 4.03% on VSS at sign-off (28.5% and 26.1% in run 024), worst at lane centres, because the analysis puts each lane's current at the centres of its full-width supply straps (a `tool:` row); `make check-ir-top`, which spreads that current along the straps, reads 0.76% and 0.72% (run 028); the sign-offs of runs 030 and 031 read 4.47% and 4.03% again | lane 022, top 031, 4b0a6eb |
| DRC and LVS | clean | lane clean (`signoff` drc, lvs, routing); top: DRC finds no marker beyond the rules that stock blocks break on 531 of its 2,655 windows, LVS and routing pass (runs 029 to 031; run 028 failed routing on one M4 corner spacing) | lane 022, top 031 |
| Metal-only respin A1 | no change below V1, each change at most 30 gates | lane change 2 on the final lane of run 022: 15 gates (14 spares and the released tie cell), XOR PASS (M1 and every layer below V1 unchanged), whole `signoff run --record` SIGNOFF OPEN, 28 checks passed, with the frozen M1 item open as a `tool:` row (`--release`: SIGNOFF FAIL, 29 passed, on that item alone); top change 1 on the routed top of run 031, by `make eco-top` as one command (run A1-13, the pin moves of run A1-12 on run 030): 17 gates (18 pins on 14 cells, one spare inverter, and a spare BUFx2 that repeats lane 3's status bit 3), each pin of the 30 rerouted nets on an access point of its own, routed among held wires with no marker and no corner fault on M2 to M6, XOR PASS (M1 and every layer below V1 unchanged), ready register +64.8 ps setup at SS and +11.6 ps hold at FF (A1-12: +17.4 and +7.7 ps); flat timing of the A1 hierarchy (A1-13 with the A1 lane of A1-06) passes in both modes at SS and FF (setup +9.5 ps in the lanes and +30.0 ps at the top at SS, hold +5.8 ps at FF inside the A1 lane, lane inputs +8.1 ps), as on A1-12; the whole sign-off of A1-13 was not run, that of A1-12 gave SIGNOFF OPEN, 27 checks passed | A1-06, 6154c10; A1-13, 4b0a6eb (A1-12, 755d945) |
| CI (`make ci`) | passes, aim 20 minutes | 16 passed, 0 failed in 28.6 minutes on a clean clone of aaddbc4, beside two flat timing sessions (8d8b60f before it: 26.4 minutes); the commits after it change only the records and documents | aaddbc4 |

## Closed and open

Closed:
- The specification (`doc/interface.rst`, with stepping A1 in section 10), the design plan with its derivations (`doc/plan.rst`), the design review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
- The reference model, the generated test inputs and the self-checking testbench, whose ten runs pass on the RTL and, from random and all-ones starts, on the lane's synthesized and final netlists.
- The RTL of both levels at full size, frozen at commit b5a858e (plan section 15).
- The lane, signed off (run 019): the outline at 53% (62.64 um, inside the outline goal), the repair constraints holding nets to 48 pins (the FF slew of run 018), 20 ps more hold margin on SRAM inputs in the routed hold ECO (the value table miss of run 018), leaf drivers over 60 ps at SS swapped to SLVT, and a slew ECO on the routed wires for the two nets and one clock leaf that the first sign-off run found (`make route-lane` runs all ECOs; `signoff run` SIGNOFF PASS with 28 checks). Run 022 rebuilt it from the committed files on a new machine with `make final-lane` and `make abstract-lane`, with the same area, utilization and spares, and `signoff run` gave SIGNOFF PASS again with 29 checks (setup +9.5 ps, hold +7.0 ps, clock slew 51.8 ps).
- The top's floorplan from the beat data flow (run 019): a die 1.30 times taller than wide with 10.176 um channels, the 614 stream pins over 307 um of the west edge at 0.5 um on M4 and M6, the input registers in a 16 um stripe behind them, the holders, parser and status beside it, input taps 40 ps ahead of the tree, a V6 cut pitch in the grid, spares by the reach rule, design repair after the chain order, and a global route with no overflow and +2.9 ps (`runs/input_region_018.png` and `runs/input_region_019.png` show the west column before and after).
- Scan ports false in mode func, with `make check-scan-paths-top` and `check-scan-paths-lane` showing that the scan inputs reach only scan data pins, that each scan output ends a chain and that scan_en reaches every scan flop.
- Stepping A1 specification, RTL patches (`eco/`, 0 and 15 gates), testbench (`make a1-bench`, 12 of 12 on the A1 RTL, failing on the A0 RTL), the GDS XOR (`make xor-lane`), the ECO gate count and the hand-off views (`make handoff`), each own check with a failing twin.
- The A1 top's slew at lane 3's status bit 3 (run A1-12): change 1 now repeats each lane's status bit 3 net whose load lies more than 180 um from the lane's pin with a spare buffer (lane 3's 216 um net went from 373.4 ps of slew at SS in A1-11 to 147.9 ps, and sign-off's electrical check passes), and flat timing of the A1 hierarchy passes in both modes at SS and FF.
- The top's slew and hold at sign-off (runs 028 to 030): the electrical ECO on the routed wires in two rounds, every pin under the slew limit (worst 300.0 ps at SS) and hold met in both modes at every corner (+6.5 ps at FF); its corner check reads M4 to M6 since run 028's one M4 fault, which run 029 routed again (`runs/027-029-top-electrical-eco.rst`). The whole sign-off of run 029 and of run 030 gave SIGNOFF OPEN with 28 checks passed, DRC, LVS, routing, setup, hold, slew, clocks and power among them, and only the IR `tool:` row open.
- The ready cone's hold delay on the short paths (run 031, `runs/031-top-ready-cone-hold.rst`): the resizer had put its hold cells at the drivers of the failing min paths, on the decode nets of `s_axis_tdest` and `s_axis_tvalid` that every path of the cone crosses (90 to 130 ps of HB4xp67 at SS on each credit count's worst path). `make eco-cone-top`, the last step of `route-top`, takes those cells out (17 on run 030) and puts BUFx2 cells on the input pin of each short path with the most setup slack (66 on 40 pins), routed among held wires; the cone's setup at SS went from +20.0 to +59.6 ps at sign-off, and hold at FF stays met (+8.0 ps in the cone). The electrical ECO's corner passes now route the nets of any router marker that they leave, and keep the blockages of earlier passes, since one repeater net moved its corner fault between three places.
- Flat timing across the hierarchy (run 030, `runs/029-030-top-flat-hold.rst`): the lane's views carry no derate of the lane's own clock path into their hold arcs, so the top's listing missed lane inputs that flat timing failed (run 029: lane 7's scan inputs -14.1 ps, lane 4's link inputs -4.0 ps at FF). Flat timing now lists the lane input pins under a 10 ps hold margin, and the tree's delay cells above port registers clocked over the plan's 30 ps for a swap to SLVT, and `make flat-hold-top` (run by the top's final step) applies the swaps, runs the electrical ECO with those pins and the final step again: run 030 put 76 hold buffers on 66 lane input pins and swapped two delay cells, and `make flat-timing` passes in both modes at SS and FF (hold +6.5 ps at FF, lane inputs +8.1 ps, port registers -23.2 to +29.9 ps at SS).
- Own checks, each seen failing on a broken input: utilization at 53% within half a point (a twin on each side), SLVT share, spares and scan paths (`make check-targets-lane`, `check-targets-top`), the scan shift simulation of the lane and of the top through its 160 pin pairs (`make scan-lane`, `make scan-top`), the four-state reset simulation (`make fourstate`), flat timing across the hierarchy (`make flat-timing`), and the top's static drop with each lane's current spread along its supply straps (`make check-ir-top`).

Open (`signoff/pending` lists each sign-off item with its figure):
- The top is not signed off: its whole sign-off (run 031, and runs 029 and 030 before it) gives SIGNOFF OPEN with 28 checks passed, open only on the IR drop, which reads 4.47% on VDD and 4.03% on VSS because the analysis puts each lane's current at the centres of its full-width supply straps, a `tool:` row (tried again in each of these runs, the same figures at signoff 1.6d) for which `make check-ir-top` stands in (0.76% and 0.72%, each lane's current along its straps, run 028). The path there: run 024 routed the top clean without fences after global placement (`runs/023-024-top-fences.rst`), run 025 rebuilt its supply grid above M7 on the routed database (`make regrid-top`; `runs/025-top-supply-grid.rst`), runs 027 to 029 closed slew, shift hold and routing with the electrical ECO on the routed wires (`runs/027-029-top-electrical-eco.rst`), run 030 the hold at lane inputs that flat timing reads (`runs/029-030-top-flat-hold.rst`), and run 031 moved the ready cone's hold delay to its short paths (`runs/031-top-ready-cone-hold.rst`).
- The ready cone keeps +59.6 ps of routed setup at SS (run 031), not the plan's 100 ps. The ready register's own logic holds it at +65.4 ps: its worst path from `s_axis_tdest[3]` runs through nine gates, because synthesis put the destination decode first and not, as planned, at the last gates; that takes an RTL change, not made. The credit counts of lane 7 need up to 34 ps of hold delay at FF on pins that their long paths share (+59.6 ps). Flat timing of run 031 lists the same 5 to 6 lane input pins under the 10 ps hold margin at FF as run 030 (worst +8.1 ps); the flat hold round was not run again on it. The top's port registers stay 0.1 ps inside the plan's 30 ps at SS, the late edge set by 50 east registers of lane 2 (918.0 ps against a mean of 888.1 ps). `make handoff HANDOFF_LEVEL=top` wrote the hand-off views of the routed A0 top of run 031 and of the A1 top of run A1-13 (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, the LEF and Liberty written again from the new databases), as it had for runs 030 and A1-12.
- The input taps' 40 ps advance covers less than half of the stream inputs' derate penalty on a tree of about 960 ps, because the skid and head registers' enables from the holders' busy flags kept only 65 to 100 ps of setup; 1,212 hold buffers stay on the stream inputs.
- Stepping A1: change 2 gives each pin of a rerouted net its own access point and keeps the released tie cell's pad, which keeps M1 (run A1-02). The router keeps no corner spacing to held wires, so `make eco-lane` checks the corners of every changed net and routes the nets of each fault again, with blockages over the fault and over the held line ends within 600 nm of it (run A1-06, `runs/a1-06-lane-eco-line-ends.rst`). The whole `signoff run signoff/wde_lane_a1.toml --record` of that lane gave SIGNOFF OPEN: 28 checks passed, and its frozen M1 item stays open: the check (version 1.6d) counts each new V1 cut on a spare cell's M1 pin as a change of M1 (16 items) while the M1 mask is unchanged, a `tool:` row in `signoff/pending`, for which `make xor-lane` stands in. Change 1 at the top runs as one command, `make eco-top`. The whole sign-off of run A1-11 (commit 88a64c3) failed electrical on one pin, `_74009_/A1` at 373.4 ps of slew at SS (limit 320): change 2 drives lane 3's `lane_status[3]` from a spare BUFx2 inside the lane, where A0 has a tie cell, and the top's wire of that bit runs 216 um from the lane's pin to its load without a repeater. The ECO now gives each lane's status bit 3 net whose farthest load lies more than 180 um from the pin the nearest free spare buffer to the middle of that span (lane 3 alone on run 030), and `access_points.py` gives the lane's pin of such a net a point of its own in the lane's pin access index, since a first run aborted in the router on the lane's empty index. Run A1-12 (`runs/a1-11-12-top-status-repeater.rst`, 47 minutes at 4 threads): 17 gates, one marker pass and one corner pass, `make xor-top` passes, the ready cone keeps +17.4 ps of setup at SS (+20.1 ps in A0) and +7.7 ps of hold at FF, and `make flat-timing` on the A1 top and lane passes in both modes at SS and FF (hold +5.8 ps at FF inside the A1 lane, lane inputs +8.1 ps). The whole `signoff run signoff/wde_top_a1.toml --record` of A1-12 (commit 755d945) gives SIGNOFF OPEN, 27 checks passed: electrical, DRC (no marker beyond the stock rules on 531 windows), LVS, routing, equivalence, the bench and slack in both modes at every corner pass (setup +17.4 ps at SS, hold +6.5 ps at FF), and it stays open on the IR `tool:` row (4.47% and 4.03%), the frozen M1 `tool:` row and levels, which follows the A1 lane's OPEN; an earlier whole run of A1-12 failed levels alone, having read the A1 lane's `--release` report, since moved out of `build/signoff`. The frozen check counts three V1 cuts on cell pins as M1 changes (the spare inverter's output and the new and former landing of `_74009_/A1`), a `tool:` row for which `make xor-top` stands in. Run A1-13 made change 1 on run 031 with the same 18 pin moves and repeater (55 minutes at 4 threads): 17 gates, one marker pass and one corner pass, XOR PASS, the ready register +64.8 ps at SS and +11.6 ps at FF; its whole sign-off was not run, for want of memory beside the release clone's lane route (`runs/031-top-ready-cone-hold.rst`, section 7).
- `make signoff` has not run end to end from a clean checkout; its parts ran separately. A full rebuild of both levels and both steppings takes longer than a working session of this machine. A run on a clean clone (`make signoff NUM_CORES=6 SIGNOFF_JOBS=6`, started at f1fe6b3 and brought to 8d8b60f before the top's first step, the lane's files being the same) built the lane to its detailed route with the same router marker counts as run 022, and then lost the lane's hold ECO to the kernel's memory killer beside the top's sign-off (19 GB, 21 GB and the A1 ECO at once). make then took the half-made `5_route.odb` as done and started the lane's final step without the hold ECO, so the run was ended; the routed and final rules now set their database aside when their recipe fails (`NAME.incomplete`), and leave a `NAME.busy` file while they run, so that a stage that a stop of the machine ends is started again too. The clean clone's run started again from the lane's detailed route (commit 8d8b60f) and was stopped four minutes in, because the lane's routed stage (its route and ECOs, about 2 h 45 min at 6 threads) could not end before the machine's stop, and CI and flat timing needed the memory. The stages of `make signoff` take about three working sessions of this machine in all, and the top's routed stage alone about six hours, so each routed stage has to start early in a session with the machine to itself.
- Release 1.0 is not cut, since no `make signoff` run stands under it and the tops are not signed off: `doc/release.rst` gives the latest verdict of each of the four sign-off configurations and the `--release` runs made so far (`wde_lane` SIGNOFF PASS, `wde_lane_a1` SIGNOFF FAIL on its frozen `tool:` item alone; `wde_top` stopped in its DRC with no verdict, after its IR item had failed as a release fails a `tool:` row).
- The cell count is 485,473 against the estimate of 224,000 (plan section 1.3).
- The top pictures show a placed top (`runs/top_placed.png`, lane views of a CI placement), the markers of run 024's detailed route after its second iteration on its global route database (`runs/top_route_024.png`) the routed top of run 024 (`runs/top_routed.png`) and the routed top of run 030, judged at sign-off as SIGNOFF OPEN (`runs/top_routed_030.png`; run 031 differs from it by 66 small cells and was not drawn); `runs/pictures.rst` names the database of each.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, whose verdict SIGNOFF PASS alone signs a level off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), the ASAP7 platform of the flow, Verilator 5, Icarus Verilog, KLayout, Python 3, and `rumur` for the protocol models (from Debian, `apt-get install rumur`; `make model` stops without it).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, bench and mutants through `signoff`, the lane flow through global placement with its gates, the early sign-off of both levels, the floorplan and scan checks |
| `make synth-lane`, `place-lane`, `cts-lane`, `grt-lane`, `route-lane`, `final-lane` | the lane from RTL to GDS, each from the previous stage's database; `route-lane` ends with the ECOs on the routed wires (threshold voltage swaps, hold buffers, slew repeaters) |
| `make abstract-lane` | the lane's LEF and its Liberty views at SS, TT and FF, one corner a session |
| `make synth-top`, `place-top`, `cts-top`, `grt-top`, `route-top`, `final-top` | the same for the top, with the lane's views; `route-top` ends with the routed threshold voltage swap and hold ECO (`make route-eco-top` alone; the flow's slew repeaters are off at the top, `TOP_SLEW_ECO`), each skipped where it lists nothing, then with two rounds of the electrical ECO (`ECO_ELEC_ROUNDS`) |
| `make regrid-top` | rebuilds the supply grid of `flow/wde_top/pdn.tcl` on the routed top, stopping if any wire or via below M8 differs; `final-top` runs after it |
| `make supply-points-top` | the pads of the IR analysis in `signoff/wde_top_supply.toml`, from the top's grid (`SUPPLY_ODB`) |
| `make eco-electrical-top` | slew repeaters on the listed nets alone and shift hold cells on the routed top: the listing times each mode at one corner a session as sign-off does (`ECO_KINDS` takes `slew`, `hold` or both), the edits write the nets to route, `top_route.tcl` routes them among held wires with pin access, routes the nets of any router marker again (clock leaf nets included) and mends corner faults with the A1 ECO's blockages, and the fill step writes every pin's access points again; it leaves the top as it is where nothing is listed, and `make eco-electrical-repair-top` resumes after the first route; `final-top` runs after it |
| `make eco-cone-top` | the resizer's hold cells on the ready cone's decode nets taken out and the delay that hold still needs put on the short paths' own pins (`flow/wde_top/cone_hold.tcl`: paths from `s_axis_tvalid` and `s_axis_tdest` under `CONE_SETUP_TARGET`, 100 ps, at SS; min paths under `CONE_HOLD_MARGIN`, 10 ps, at FF), routed as the electrical ECO routes; `route-top` ends with it (`TOP_CONE_ECO`) |
| `make flat-hold-top` | flat timing of the final top (four sessions), then the swaps of the tree's delay cells that it lists (`make clock-swaps-top`), the electrical ECO with the lane input pins that it lists under the 10 ps hold margin (`ECO_FLAT_HOLD`), and `final-top`; the top's final step in `make signoff` ends with it (`TOP_FLAT_HOLD_ECO`) |
| `make signoff` | both levels to GDS, `signoff run` on each, the same for both levels of stepping A1, every own check with its failing twin, then the hand-off views of both levels and steppings |
| `make release` | `signoff run --release` on the four configurations after `make signoff`, with reports under `build/release/` |
| `make signoff-lane-a1`, `make signoff-top-a1` | `signoff run` of one A1 configuration, after its ECO, its netlist from the A1 RTL and the A1 bench; `make abstract-lane-a1` writes the A1 lane's views for the A1 top |
| `make check-ir-top`, `check-ir-top-fails` | the top's static drop on both rails with each lane's current along its supply straps, the sign-off run's power table and the supply table's pads as the only sources, and its twin on a table of one pad |
| `make check-targets-lane`, `make check-targets-top`, `make scan-lane`, `make scan-top`, `make flat-timing`, `make fourstate` | the own checks (utilization at 53% within half a point, SLVT share, spares, scan paths of mode func, scan shift, flat timing, reset), each with a `-fails` twin on a broken copy |
| `make model` | the Murphi models of the ordering rules (outside CI) |
| `make a1-rtl`, `a1-lint`, `a1-gates` | the stepping A1 RTL from the frozen RTL and the patches in `eco/`, its lint and its gate estimate, each check with a `-fails` twin |
| `make a1-bench`, `a1-bench-fails` | the stepping A1 testbench (a patch of the A0 bench) on the A1 RTL, and its failing twin on the A0 RTL and planted faults |
| `make eco-lane-start`, `make eco-lane` | copies the routed A0 lane into the variant `a1`, then makes change 2 of stepping A1 on that copy: the edits on spare cells (`flow/eco/lane_invalid_flag.tcl`), an access point for each pin of the rerouted nets that keeps M1 (`access_points.py`), the route around held wires (`lane_route.tcl`) with up to four corner spacing passes, the flow's final step and GDS |
| `make eco-lane-corner`, `eco-lane-corner-fails` | the corner spacing (20 nm) of the ECO's M2 and M3 wires on the A1 lane, and its failing twin on a copy with two planted faults |
| `make synth-lane-a1` | the A1 RTL synthesized with the lane's settings, the reference of the A1 equivalence proof |
| `make synth-top-a1` | the top synthesized from the stepping A1 RTL in the variant `a1`, the reference of the A1 top's equivalence proof |
| `make eco-top` | change 1 of stepping A1 on the routed A0 top (`flow/eco/top_ready_credit.tcl`, or `ECO_TOP_INPUT`), with a spare repeater on each lane's status bit 3 net longer than `ECO_STATUS_REPEAT_UM` (180 um): an access point of its own for each pin of the rerouted nets (`access_points.py`), the route among held wires (`top_route.tcl`), which routes the nets of any router marker again, the lane's corner passes, then the flow's final step and GDS in the variant `a1`; `ECO_DETAILED_ROUTE=0` for a top at global route, which stops after the global route |
| `make timing-ready-top`, `timing-ready-top-fails` | setup at SS and hold at FF of the ready register before and after the top's ECO, one corner a session, failing on negative slack or a path that cannot be timed |
| `make xor-lane`, `make xor-top` | the layer-by-layer XOR of the A0 and A1 GDS (or `XOR_A0`, `XOR_A1`), which fails on any difference below V1 and lists where each lies; `xor-lane-fails` moves an M1 and a gate polygon of the lane, `xor-top-fails` an M1 polygon of the top |
| `make gate-count-lane`, `make gate-count-top` | the gates that an ECO changed (or of `GATE_A0`, `GATE_A1`, databases or netlists), which fails over 30 or on an added, removed, moved or resized cell; `gate-count-lane-fails` |
| `make handoff HANDOFF_LEVEL=lane HANDOFF_STEPPING=A0` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner and SDC for each mode under `build/handoff/STEPPING/LEVEL/`, failing on a missing view; `make abstract-top` writes the top's LEF and Liberty; `handoff-fails` |
| `make picture-lane`, `make picture-top` | the layout pictures under `runs/`: cells coloured by RTL group, SRAMs, lanes, fences and pins, with DRC markers (`PICTURE_DRC=report` or `database`) or global-route overflow (`PICTURE_CONGESTION=report`) as a heat map; `PICTURE_ODB`, `PICTURE` and `PICTURE_RUN` choose the database, the file and the caption, and each has a `-fails` twin |
| `make picture-input-region REGION_ODB=... REGION_PICTURE=runs/....png` | cell density, fences, stream pins and global-route overflow of the top's west 80 um, with a `-fails` twin |
| `python3 -m model.cases` | writes the test inputs in `tests/cases/` |

`build/` holds every result, and is best a link to a folder outside the checkout.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the macro and clock gate models |
| `model/` | the reference model, the test case generator and the Murphi models |
| `tests/cases/` | generated test inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and hooks of each level, and the flow's own checks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `eco/` | the stepping A1 RTL patches and their make targets |
| `doc/` | the design plan, the interface specification, the design review and the integration notes |
| `runs/` | the run table and the record of each deciding run |
