# Mangalia-WDE

Mangalia-WDE is the sparse weight decompression engine of an automotive NPU, in ASAP7 at 900 MHz. It takes compressed weight tiles from the weight DMA on a 512-bit AXI4-Stream at its west edge and delivers 32-weight INT8 rows to the MAC array at its east edge, one row a cycle in each of eight lanes. Each lane (`wde_lane`, a hardened partition placed eight times) holds four canonical-code decoders, each with a 256x64 stream buffer and a 256x32 value table, so the engine holds 64 SRAMs. The top (`wde_top`) holds the input registers, the distributor with thermometer credit counts, the configuration parser, the status stream and the east port registers.

![Routed lane (run 017b), made by make picture-lane-routed](runs/lane_routed.png)

## Targets and results

Figures name the run that made them, as recorded in `runs/` and `runs/runs.csv`, and the commit whose files rebuild them. Sign-off figures come from `signoff run` on the final database (extracted parasitics, SS and FF, 5% OCV). The SRAMs have typical-only views with a 10% derate, so every figure on a path through them is an estimate.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1,111 ps met | lane, routed: setup +6.9 ps at every corner, hold -5.1 ps at FF on 1 of 16,027 endpoints (sign-off) | lane 018, 78e4a05 |
| | | top, routed for two router iterations: setup -190.0 ps at SS on 486 of 21,191 endpoints, hold -25.1 ps at SS and -15.5 ps at FF (sign-off); flat timing gives the same -190.0 ps | top 018, b423a25 |
| Throughput, 8 nonzeros a row | 128 weights a cycle | 128.0 (`bench_weights_per_cycle`, also on the lane's final netlist, gatesim 20 of 20) | lane 018 |
| Row latency | at most 6 cycles, equal in all lanes | 5 cycles, asserted in every lane in every bench run | bench |
| Cells | about 224,000 (estimate) | lane 43,522 after synthesis and 49,674 routed, top 61,259 placed: 458,651 in the engine | lane 018, top 018 |
| SRAMs | 64 | 64 (8 a lane) | lane 005 |
| Lane utilization | 53% with spares | 51.97% routed (own check) | lane 018 |
| SLVT share | at most 32% a level | lane 2.22% routed, top 0.61% at global route | lane 018, top 018b |
| Spares | at least 2% of cell area, 20 um rule | lane 2.22%, every sampled point within 16.5 um of each kind; top 6.32%, but up to 10 points of the west column 21.6 to 22.6 um from a spare | lane 018, top 018b |
| Scan chains | at most 500 flops | lane 17 of at most 458, top 24 of at most 421; every chain shifts through the top's pins | lane 012, top 013 |
| Top aspect ratio | about 1.3 | 549.99 / 437.4 = 1.26 (floorplan with the taller lane) | top 017 |
| Coverage | 90% of lines and branches | 100% and 100% (`signoff` coverage) | lane 018 |
| Static IR drop | 3% in all (0.5% lane, 2.5% top) | lane 0.17% VDD, 0.22% VSS; top 17.4% on a layout with a supply short | lane 018, top 018 |
| DRC and LVS | clean | lane clean (`signoff` drc, lvs, routing); top 64,107 DRC markers and 492 shorted nets | lane 018, top 018 |
| CI (`make ci`) | passes, aim 20 minutes | 16 passed, 0 failed in 19.1 minutes on a clean clone | c0dcb3b |

## Closed and open

Closed:
- The specification (`doc/interface.rst`), the design plan with its derivations (`doc/plan.rst`) and the design review table (`doc/design_review.rst`).
- The reference model, the generated test inputs and the self-checking testbench, whose ten runs pass on the RTL and, from random and all-ones starts, on the lane's synthesized and final netlists.
- The RTL of both levels at full size, frozen at commit b5a858e (plan section 15).
- The lane from RTL to a routed GDS (`make route-lane final-lane`) on an outline eight rows taller than before, with its setup closed by threshold voltage swaps on the routed wires and its hold by an ECO on the routed wires (372 buffers, routed with no violation), its timing views written one corner a session from the final SPEF with the clock propagated (`make abstract-lane`), and a whole sign-off run, SIGNOFF OPEN with 24 checks passed and three open items listed in `signoff/pending` (run 018).
- The top's floorplan with a 48 um west column (run 013), its clock spine fed from mid height with a tap in each channel, balanced to the lane's insertion from its final views, its chains ordered by clock leaf after the tree, and its global route with an overflow of 17 (run 018b, was 4,158 in run 015).
- The top routed for two router iterations to a GDS with the lanes merged (`make route-top final-top`), a whole sign-off run on it (SIGNOFF FAIL, 18 groups passed, every failing item in `signoff/pending`), and flat timing on both levels' final netlists and SPEF in all four mode and corner sessions (run 018).
- Own checks, each seen failing on a broken input: utilization, SLVT share and spares (`make check-targets-lane`), the scan shift simulation of the lane and of the top through its 160 pin pairs (`make scan-lane`, `make scan-top`), the four-state reset simulation (`make fourstate`), and flat timing across the hierarchy with the clock arrival at both levels' port registers (`make flat-timing`).

Open (`signoff/pending` lists each sign-off item with its figure):
- The top does not route clean. A route with 20 iterations still had 37,714 violations after three iterations and 70 minutes, so the committed top comes from two iterations (35,953 violations, 7,863 shorts); 82% of the markers lie at the input corner of the west column, where the 615 stream pins, the input registers and their hold cells meet (run 018). Its sign-off run fails routing, DRC (also 59,981 V6 markers in the grid's M6 to M7 via arrays, which need a wider cut pitch), LVS (shorts), IR drop (17.4%, on a layout with a supply short), slack (setup -190.0 ps at SS, hold -25.1 ps), clocks (port registers 56.5 ps from the mean, clock slew 66.3 ps at TT), electrical (SI nets made long by the chain order by leaf, without a repair after it) and macros (placed with the lane LEF of run 017b). Flat timing gives -190.0 ps setup on the top's paths and into lanes 0 to 3 (-95.1 ps), hold -15.5 ps at FF, and top port registers up to 54 ps from their mean against the plan's 30 ps.
- Lane sign-off items (run 018): hold -5.1 ps at FF on 1 of 16,027 endpoints (an input of a table SRAM, whose view is typical only), 30 pins at FF over the slew limit (333 ps against 320), and the clock slew of one leaf at TT (60.7 ps against 60).
- An ECO that repairs on the routed lane and keeps the unchanged wires was tried four ways and not achieved (run 011). `make route-lane LANE_ECO=1` keeps the version that routes the lane again.
- The top's aspect ratio is 1.26 against about 1.3, because the west column grew to 48 um for routing.
- The cell count is 458,651 against the estimate of 224,000 (plan section 1.3).
- Stepping A1: change 2 runs as an ECO on the routed lane (`make eco-lane`, run A1-01) with 15 gates, but its XOR fails on M1 by 0.011 um2, the pads of 63 V1 landings that the router moved, added or removed at the pins of the rerouted nets. Its hand-off views were gathered (`make handoff HANDOFF_STEPPING=A1`). Change 1 at the top has no ECO yet, and neither level has an A1 sign-off configuration or equivalence proof. The design is not signed off.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, whose verdict SIGNOFF PASS alone signs a level off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), the ASAP7 platform of the flow, Verilator 5, Icarus Verilog, KLayout, Python 3, and `rumur` for the protocol models (from Debian, `apt-get install rumur`; `make model` stops without it).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, bench and mutants through `signoff`, the lane flow through global placement with its gates, the early sign-off of both levels, the floorplan and scan checks |
| `make synth-lane`, `place-lane`, `cts-lane`, `grt-lane`, `route-lane`, `final-lane` | the lane from RTL to GDS, each from the previous stage's database; `route-lane` ends with the ECOs on the routed wires (threshold voltage swaps, hold buffers, slew repeaters) |
| `make abstract-lane` | the lane's LEF and its Liberty views at SS, TT and FF, one corner a session |
| `make synth-top`, `place-top`, `cts-top`, `grt-top`, `route-top`, `final-top` | the same for the top, with the lane's views |
| `make signoff` | both levels to GDS, `signoff run` on each, then every own check with its failing twin |
| `make check-targets-lane`, `make check-targets-top`, `make scan-lane`, `make scan-top`, `make flat-timing`, `make fourstate` | the own checks (utilization at 53% within half a point, SLVT share, spares, scan paths of mode func, scan shift, flat timing, reset), each with a `-fails` twin on a broken copy |
| `make model` | the Murphi models of the ordering rules (outside CI) |
| `make a1-rtl`, `a1-lint`, `a1-gates` | the stepping A1 RTL from the frozen RTL and the patches in `eco/`, its lint and its gate estimate, each check with a `-fails` twin |
| `make a1-bench`, `a1-bench-fails` | the stepping A1 testbench (a patch of the A0 bench) on the A1 RTL, and its failing twin on the A0 RTL and planted faults |
| `make eco-lane` | change 2 of stepping A1 on the routed A0 lane (`flow/eco/lane_invalid_flag.tcl`), then the flow's final step and GDS in the variant `a1` |
| `make xor-lane`, `make xor-top` | the layer-by-layer XOR of the A0 and A1 GDS (or `XOR_A0`, `XOR_A1`), which fails on any difference below V1; `xor-lane-fails` moves an M1 and a gate polygon |
| `make gate-count-lane`, `make gate-count-top` | the gates that an ECO changed (or of `GATE_A0`, `GATE_A1`, databases or netlists), which fails over 30 or on an added, removed, moved or resized cell; `gate-count-lane-fails` |
| `make handoff HANDOFF_LEVEL=lane HANDOFF_STEPPING=A0` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner and SDC for each mode under `build/handoff/STEPPING/LEVEL/`, failing on a missing view; `make abstract-top` writes the top's LEF and Liberty; `handoff-fails` |
| `make picture-lane-routed`, `make picture-top`, `make picture-top-routed` | the layout pictures under `runs/` |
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
