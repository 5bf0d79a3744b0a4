# Mangalia-WDE

Mangalia-WDE is the sparse weight decompression engine of an automotive NPU, in ASAP7 at 900 MHz. It takes compressed weight tiles from the weight DMA on a 512-bit AXI4-Stream at its west edge and delivers 32-weight INT8 rows to the MAC array at its east edge, one row a cycle in each of eight lanes. Each lane (`wde_lane`, a hardened partition placed eight times) holds four canonical-code decoders, each with a 256x64 stream buffer and a 256x32 value table, so the engine holds 64 SRAMs. The top (`wde_top`) holds the input registers, the distributor with thermometer credit counts, the configuration parser, the status stream and the east port registers.

![Final lane of the changed RTL (run 032): cells by RTL group, SRAMs and pins, drawn by make picture-lane](runs/lane_routed_032.png)

## Targets and results

Figures name the run that made them, as recorded in `runs/` and `runs/runs.csv`, and the commit whose files rebuild them. Sign-off figures come from `signoff run` on the final database (extracted parasitics, SS and FF, 5% OCV). The SRAMs have typical-only views with a 10% derate, so every figure on a path through them is an estimate.

The RTL changed after its freeze, at commits 7696015 to 776f485, for two faults that tests found (design plan, section 15): a lane stopped for good once its decoders had passed more than 64 padding beats still to come, and stepping A1 delivered 93 to 106 weights a cycle in the full-rate order. Each lane's link input FIFO now has five slots drained by sub-stream side by side, each stream buffer control has a skip count, and the ready rule counts a credit returned with a take. Both levels and both steppings are therefore laid out again. **The lane of the current RTL is signed off: SIGNOFF PASS, 28 checks passed (run 032, judged on the current limits, whose outline goal is a utilization of 52.5% to 53.5%), and SIGNOFF PASS again, 29 checks passed with the same figures, when `make signoff` laid it out from a clean checkout with an empty build folder, of be502c5 (run 038) and again of 73c43e5 on a replaced machine (run 039).** The top and both A1 configurations of the current RTL are not signed off. The top of runs 034 to 037 had ended both of its electrical rounds and its cone ECO's route when the machine that held its databases was replaced, and none of its databases remains; run 039 lays the top out again from its synthesis on the final lane views, and its layout and sign-off have not ended; the A1 lane (record A1-17, and again run 039 on the rebuilt lane) gives SIGNOFF OPEN on its frozen M1 `tool:` row alone; the A1 top's change 1 has run only at a trial global route (record A1-15). The sections below say how far each got. The layouts and sign-offs of the RTL of the freeze (commit 04c88ae: lane runs 019 and 022, SIGNOFF PASS; top run 031, SIGNOFF OPEN on its IR `tool:` row alone; A1 runs A1-06, A1-12 and A1-13, SIGNOFF OPEN) no longer match the RTL, and the table gives their figures only where the current RTL has none yet, marked "freeze".

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | current RTL: lane SIGNOFF PASS, 28 checks passed, and 29 passed when laid out again from a clean checkout (runs 038 and 039, the same figures); A1 lane SIGNOFF OPEN, 29 passed (frozen M1 `tool:` row open); top and A1 top not judged yet; freeze: lane SIGNOFF PASS (29 checks), top SIGNOFF OPEN (28 passed, IR `tool:` row open), A1 lane and top SIGNOFF OPEN (frozen M1 and IR `tool:` rows) | lane 032 (0399dc1, judged on the limits of 4f5d6e8), lane 038 (be502c5), lane 039 and A1 lane 039 (73c43e5), A1-17 (6ce35dc); freeze: lane 022 (a5855d9), top 031 (4b0a6eb), A1-06, A1-12 |
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1,111 ps met | lane at sign-off +17.7 ps setup SS, +9.0 ps hold FF; A1 lane +13.0 ps on its one output path to `lane_status[3]` (+12.9 ps in A1-17) and +17.7 ps inside, +9.0 ps hold; top at global route +2.45 ps (flow's estimate); freeze: top +30.1 ps setup SS (ready cone +59.6 ps), +6.5 ps hold FF | lane 032 (0399dc1), A1 lane 039 (73c43e5), top 034; freeze 031 |
| Throughput, 8 nonzeros a row | 128 weights a cycle | 128.000 in the workload run and in the sustained runs (tiles of 16 to 64 rows, the full-rate order of specification section 3.6, on-time and late-ready DMA) in A0 and A1 on the RTL; the RTL of the freeze gave 127.892 in A0 and 92.725 in A1 in the sustained run | bench, 444972c |
| Row latency | at most 6 cycles, equal in all lanes | 5 cycles, asserted in every lane in every bench run | bench |
| Cells | about 224,000 (estimate) | lane 46,390 after synthesis and 54,178 routed; top 76,809 standard cells at global route on the final lane views (flow metrics), so about 510,000 with eight lanes (freeze: lane 43,522 and 51,375, about 486,000 in all) | lane 032, top 034; freeze 022, 024 |
| SRAMs | 64 | 64 (8 a lane) | lane 005 |
| Lane outline and utilization | 53% with spares (limits: 52.5% to 53.5%) | 370.008 x 64.26 um, 23,777 um2; 53.36% routed (own check, 53% within half a point; sign-off 53.36%) | lane 032 |
| Top outline | about 1.3 taller than wide, plain channels of at most 12 um, die at most 273,000 um2 | 595.89 / 458.028 = 1.30, channels 9.948 um, 272,934 um2; trial global route with no overflow (freeze: 449.388 x 584.55 um) | top 033 trial 2, 0b6d20e |
| SLVT share | at most 32% a level | lane 2.35% routed; freeze: lane 2.65%, top 0.50% at global route | lane 032; freeze 022, 019 |
| Spares | at least 2% of cell area, 20 um rule | lane 2.20% routed (170 sets), every sampled point within 16.3 um of each kind; freeze: lane 2.24%, top 5.32% | lane 032; freeze 022, 019 |
| Scan chains | at most 500 flops | lane 17 chains of at most 498 flops (8,290 flops and 170 spare flops), all 17 shifted by `make scan-lane`; freeze: lane at most 458, top 24 of at most 418 | lane 032; freeze 012, 019 |
| Clock slew | at most 60 ps at TT | lane 54.8 ps (sign-off, after the clock route of one leaf that had read 74.5 ps); freeze: top 51.5 ps (sign-off) | lane 032; freeze 031 |
| Coverage | 90% of lines and branches | 100% and 100% (lane sign-off) | lane 032 |
| Static IR drop | 3% in all (0.5% lane, 2.5% top) | lane 0.22%; freeze: top 4.47% on VDD and 4.03% on VSS at sign-off (a `tool:` row), 0.76% and 0.72% by `make check-ir-top` | lane 032; freeze 031, 028 |
| DRC and LVS | clean | lane clean (DRC, LVS, equivalence); freeze: top no marker beyond the stock rules, LVS and routing pass | lane 032; freeze 031 |
| Metal-only respin A1 | no change below V1, each change at most 30 gates | current RTL: change 2 on the lane takes 16 spare cells, one of them a flop (`make gate-count-lane`: 17 gates), XOR PASS with no difference below V1, corner check PASS, in A1-17 and again on the rebuilt lane of run 039; change 1 at the top's trial global route moves 16 count pins on 16 cells with no spare; `make a1-gates` fails on change 1 at 34 cells in its spares mapping (a listed miss, section 3 of `eco/README.rst`); freeze: change 2 15 gates, change 1 17 gates, XOR PASS on both levels | A1-17 (6ce35dc), 039 (73c43e5), A1-15; freeze A1-06, A1-13 |
| CI (`make ci`) | passes, aim 20 minutes | 16 passed, 0 failed in 17.3 minutes on a clean clone of 568bb34 (18.3 at ff3cc3c), beside the top's flow at 12 threads (35.3 minutes on the machine before, at be502c5) | 568bb34 |

## Closed and open

Closed:
- The specification (`doc/interface.rst`, with stepping A1 in section 10), the design plan with its derivations (`doc/plan.rst`), the design review table (`doc/design_review.rst`, with the review of the changes after the freeze in section 4) and the integration notes (`doc/integration.rst`).
- The reference model, the generated test inputs and the self-checking testbench: 13 A0 runs and 15 A1 runs (`make a1-bench`) pass on the RTL, among them `late_padding` (65 and 300 one-row jobs with every padding beat behind the header beats) and `sustained` (the full-rate order, tiles of 16 to 64 rows, on-time and late-ready DMA, 128.000 weights a cycle in both steppings), both failing on the RTL of the freeze. The sign-off's mutation check kills every mutant but three listed survivors (`tb/README.rst`, section 5).
- The mends of the two faults in the RTL (commits 7696015 to 776f485), each at its cause: the stream buffer's write pointer never trails its read pointer and a skip count drops passed words however they arrive, up to the 8,186 padding beats still to be sent of order rule 5; five FIFO slots drained by sub-stream and the credit rule of specification section 10.1 give A1 the full rate. The link FIFO asserts that no beat or write finds every slot taken.
- `make route-top` runs `make eco-cone-top` again: `TOP_CONE_ECO` was set after the rule that tests it, so make read it empty and dropped the step. Make's database shows the step in the recipe; no `make route-top` has reached it yet (run 037 ran the steps of `route-top` after the detailed route one at a time, `eco-cone-top` among them).
- The lane of the current RTL (run 032, `runs/032-lane-five-slot-fifo.rst`): routed with no router violation, its own checks passing (utilization 53.36%, SLVT 2.35%, spares 2.20% within 16.3 um of each kind, 17 scan chains of at most 498 flops, all shifted by `make scan-lane`), and SIGNOFF PASS with 28 checks on the current limits, whose outline goal is a utilization of 52.5% to 53.5% (53.36%). Its one clock slew miss (74.5 ps at TT on a spare flop whose leaf the router had taken 38 um north and back) is mended by the clock route that now ends the routed ECOs.

Closed on the RTL of the freeze, to be repeated on the current RTL (`runs/` holds each record):
- The top's floorplan from the beat data flow (run 019), its supply grid (run 025), the electrical ECO on the routed wires (runs 027 to 029), flat timing across the hierarchy (run 030), the ready cone's hold delay on its short paths (run 031), and stepping A1's two ECOs with their XOR, gate count and hand-off views (runs A1-06 to A1-13). Their scripts are the ones the current flow runs.
- Own checks of the top, each seen failing on a broken input: utilization, SLVT share, spares and scan paths (`make check-targets-top`), the scan shift simulation (`make scan-top`), flat timing (`make flat-timing`), and the top's static drop with each lane's current along its straps (`make check-ir-top`). The lane's (`make check-targets-lane`, `make scan-lane`) and the four-state reset simulation (`make fourstate`) pass on the current RTL.

Open (`signoff/pending` lists each sign-off item with its figure):
- The top of the current RTL. Runs 034 to 037 (`runs/034-top-final-lane-views.rst` to `runs/037-top-corner-repair.rst`) took it on the final lane views through the tree (no overflow, +2.45 ps at global route), the detailed route (one marker left), the threshold voltage swaps, both electrical rounds among held wires (no router marker; corner check passing after `flow/eco/corner_patch.py` patched staggered line ends) and the cone ECO's route (13 line ends patched, corner check passing); the machine that held those databases was then replaced before `final-top`, and none of them remains. Run 038 (`runs/038-signoff-from-clean.rst`) laid the top out again from its synthesis, by the rule of `make signoff`, on the final lane views that it wrote (global route with no overflow and +0.28 ps in the flow's report), and lost it with the next machine during its detailed route. Run 039 (`runs/039-signoff-from-clean-2.rst`) reached the same global route by the same rule; its detailed route ended with one marker (a metal spacing fault on M3 between `VSS` and a fanout net, as in run 034), and the threshold voltage swap that follows it stopped with a segmentation fault inside the timing engine (signal 11) while it listed the failing paths; with the swap mended (it now passes over top-level ports), `route-eco-top` made 45 swaps and listed 116 hold pins, and the first electrical round stopped with two router markers that three marker passes kept (a V3 cut spacing and an M3 spacing to `VDD`); the second round, `eco-cone-top`, `final-top`, `flat-hold-top`, the own checks and `signoff-top` have not run on it, and the sign-off's DRC has yet to judge the line-end patches of the electrical rounds.
- Stepping A1 on the current RTL: the lane's change 2 ECO (record A1-17, `runs/a1-17-lane-first-repeater.rst`) takes 16 spares, the first repeater of the flag's wire to `lane_status[3]` beside the flag's inverter, and passes its corner check once a fault that repeats the pass before it has both nets routed again; its sign-off gives SIGNOFF OPEN with 28 checks passed (that output path at +12.9 ps at SS), open only on the frozen M1 `tool:` row (19 new V1 cuts), where `make xor-lane` passes. On the lane rebuilt by run 039 (`runs/039-signoff-from-clean-2.rst`) the same ECO passed its corner check after the same passes, `make xor-lane` and `make gate-count-lane` (17 gates) passed, and its sign-off gave SIGNOFF OPEN with 29 checks passed (+13.0 ps on that path), open only on the same row (16 new V1 cuts); the hand-off views of the lane in both steppings were written from it. The top's change 1 at a trial global route (record A1-15) moves 16 count pins on 16 cells and takes no spare; its route, equivalence proof, `make gate-count-top`, XOR and sign-off wait for the routed A0 top.
- `make a1-gates` fails on change 1 at 34 cells in its spares mapping, where it measures a resynthesis of the ready cone and not the ECO (`eco/README.rst`, section 3).
- On the RTL of the freeze the top stayed SIGNOFF OPEN on its IR `tool:` row (4.47% and 4.03%, with `make check-ir-top` standing in at 0.76% and 0.72%), the ready cone kept +59.6 ps against the plan's 100 ps (its register's nine gates from `s_axis_tdest[3]`), the input taps covered less than half of the stream inputs' derate penalty (1,212 hold buffers), and the A1 lane and top stayed open on their frozen M1 `tool:` rows, for which `make xor-lane` and `make xor-top` stand in. These `tool:` rows stay in `signoff/pending`; the A1 lane's was tried again on the current RTL (A1-17, 19 V1 cuts; run 039, 16) and stands, and the top's IR row waits for the top's sign-off.
- `make signoff` has not run end to end from a clean checkout. Run 038 started it on a clean checkout of be502c5 with an empty build folder: it signed the lane off (SIGNOFF PASS, 29 checks) and then stopped at the top's final rule, which marked its stage as running in a folder that did not exist yet on an empty build; the rule now makes the folder, and the top goes on by that rule. Run 039 ran it again from a clean checkout of 73c43e5 and stopped it after the lane's final step, so that the top, the A1 lane and the lane's sign-off ran side by side by their own targets. In run 039 the lane took 2 hours to its GDS and the top 2 h 15 min from its synthesis to the end of its first electrical round, besides 2 hours lost to a route ended by the memory killer and to the swap's fault. Release 1.0 is not cut (`doc/release.rst`).
- The cell count (about 510,000 on the current RTL) is about twice the estimate of 224,000 (plan section 1.3).
- The pictures of the top show runs 024 and 030, both of the freeze; the lane's shows run 032 (`runs/pictures.rst`).

## Tools

The project needs these installed tools: `signoff` (the sign-off command, whose verdict SIGNOFF PASS alone signs a level off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), the ASAP7 platform of the flow, Verilator 5, Icarus Verilog, KLayout, Python 3, and `rumur` for the protocol models (from Debian, `apt-get install rumur`; `make model` stops without it).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, bench and mutants through `signoff`, the lane flow through global placement with its gates, the early sign-off of both levels, the floorplan and scan checks |
| `make synth-lane`, `place-lane`, `cts-lane`, `grt-lane`, `route-lane`, `final-lane` | the lane from RTL to GDS, each from the previous stage's database; `route-lane` ends with the ECOs on the routed wires (threshold voltage swaps, hold buffers, slew repeaters, then the clock route: clock nets with a register clock pin still over 60 ps are routed again among held wires; `make clock-route-lane` runs it alone) |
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
| `make eco-lane-start`, `make eco-lane` | copies the routed A0 lane into the variant `a1`, then makes change 2 of stepping A1 on that copy: the edits on spare cells (`flow/eco/lane_invalid_flag.tcl`), an access point for each pin of the rerouted nets that keeps M1 (`access_points.py`), the route around held wires (`lane_route.tcl`) with up to four corner spacing passes, each followed where it leaves router markers by a route of the markers' nets without blockages, the flow's final step and GDS |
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
