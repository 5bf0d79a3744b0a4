# Mangalia-WDE

Mangalia-WDE is the sparse weight decompression engine of an automotive NPU, in ASAP7 at 900 MHz. It takes compressed weight tiles from the weight DMA on a 512-bit AXI4-Stream at its west edge and delivers 32-weight INT8 rows to the MAC array at its east edge, one row a cycle in each of eight lanes. Each lane (`wde_lane`, a hardened partition placed eight times) holds four canonical-code decoders, each with a 256x64 stream buffer and a 256x32 value table, so the engine holds 64 SRAMs. The top (`wde_top`) holds the input registers, the distributor with thermometer credit counts, the configuration parser, the status stream and the east port registers.

![Routed lane (run 017b), made by make picture-lane-routed](runs/lane_routed.png)

## Targets and results

Figures name the run that made them, as recorded in `runs/` and `runs/runs.csv`, and the commit whose files rebuild them. Sign-off figures come from `signoff run` on the final database (extracted parasitics, SS and FF, 5% OCV). The SRAMs have typical-only views with a 10% derate, so every figure on a path through them is an estimate.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1,111 ps met | lane, routed: setup +6.9 ps at every corner, hold -5.1 ps at FF on 1 of 16,027 endpoints (sign-off) | lane 018, 78e4a05 |
| | | top, global route: setup -123.4 ps (TNS -2,672 ps) at SS, hold -12.0 ps at FF (see Open) | top 018b, 18cfe79 |
| Throughput, 8 nonzeros a row | 128 weights a cycle | 128.0 (`bench_weights_per_cycle`, also on the lane's final netlist, gatesim 20 of 20) | lane 018 |
| Row latency | at most 6 cycles, equal in all lanes | 5 cycles, asserted in every lane in every bench run | bench |
| Cells | about 224,000 (estimate) | lane 43,522 after synthesis and 49,674 routed; engine about 470,000 with the top (top of run 015) | lane 018 |
| SRAMs | 64 | 64 (8 a lane) | lane 005 |
| Lane utilization | 53% with spares | 51.97% routed (own check) | lane 018 |
| SLVT share | at most 32% a level | lane 2.22% routed | lane 018 |
| Spares | at least 2% of cell area, 20 um rule | lane 2.22%, every sampled point within 16.5 um of each kind | lane 018 |
| Scan chains | at most 500 flops | lane 17 of at most 458, top 24 of at most 421; every chain shifts through the top's pins | lane 012, top 013 |
| Top aspect ratio | about 1.3 | 549.99 / 437.4 = 1.26 (floorplan with the taller lane) | top 017 |
| Coverage | 90% of lines and branches | 100% and 100% (`signoff` coverage) | lane 018 |
| Static IR drop | 3% in all (0.5% lane, 2.5% top) | lane 0.17% VDD, 0.22% VSS | lane 018 |
| Lane DRC and LVS | clean | clean (`signoff` drc, lvs, routing) | lane 018 |
| CI (`make ci`) | passes, aim 20 minutes | 16 passed, 0 failed in 19.8 minutes on a clean clone | 78e4a05 |

## Closed and open

Closed:
- The specification (`doc/interface.rst`), the design plan with its derivations (`doc/plan.rst`) and the design review table (`doc/design_review.rst`).
- The reference model, the generated test inputs and the self-checking testbench, whose ten runs pass on the RTL and, from random and all-ones starts, on the lane's synthesized and final netlists.
- The RTL of both levels at full size, frozen at commit b5a858e (plan section 15).
- The lane from RTL to a routed GDS (`make route-lane final-lane`) on an outline eight rows taller than before, with its setup closed by threshold voltage swaps on the routed wires and its hold by an ECO on the routed wires (372 buffers, routed with no violation), its timing views written one corner a session from the final SPEF with the clock propagated (`make abstract-lane`), and a whole sign-off run, SIGNOFF OPEN with 24 checks passed and three open items listed in `signoff/pending` (run 018).
- The top's floorplan with a 48 um west column (run 013), its clock spine fed from mid height with a tap in each channel, balanced to the lane's insertion from its final views, its chains ordered by clock leaf after the tree, and its global route with an overflow of 17 (run 018b, was 4,158 in run 015).
- Own checks, each seen failing on a broken input: utilization, SLVT share and spares (`make check-targets-lane`), the scan shift simulation of the lane and of the top through its 160 pin pairs (`make scan-lane`, `make scan-top`), the four-state reset simulation (`make fourstate`), and flat timing across the hierarchy with the clock arrival at both levels' port registers (`make flat-timing`).

Open (`signoff/pending` lists each sign-off item with its figure):
- The top's detailed route, GDS and sign-off run (see the end of run 018). At global route (run 018b), mode func: setup -123.4 ps at SS (TNS -2,672 ps), on the stream inputs into the `s_axis_tready` register, where hold cells for a short path from the same input sit in front of the port buffer, on lane scan inputs 465 um from their pins, and on the reset; hold -12.0 ps at FF (TNS -519 ps); the worst clock slew 104.8 ps at a leaf buffer's input behind delay cells. Top registers lie -38.1/+96.5 ps about their mean at SS, the port registers -36.0/+41.4.
- Lane sign-off items (run 018): hold -5.1 ps at FF on 1 of 16,027 endpoints (an input of a table SRAM, whose view is typical only), 30 pins at FF over the slew limit (333 ps against 320), and the clock slew of one leaf at TT (60.7 ps against 60).
- An ECO that repairs on the routed lane and keeps the unchanged wires was tried four ways and not achieved (run 011). `make route-lane LANE_ECO=1` keeps the version that routes the lane again.
- The top's aspect ratio is 1.26 against about 1.3, because the west column grew to 48 um for routing. Flat timing was last run on the estimates of run 016, on the lane of run 012.
- The cell count is about 470,000 against the estimate of 224,000 (plan section 1.3).
- The A1 respin is not done. The design is not signed off.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, whose verdict SIGNOFF PASS alone signs a level off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), the ASAP7 platform of the flow, Verilator 5, Icarus Verilog, KLayout, Python 3, and `rumur` for the protocol models (from Debian, `apt-get install rumur`; `make model` stops without it).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, bench and mutants through `signoff`, the lane flow through global placement with its gates, the early sign-off of both levels, the floorplan and scan checks |
| `make synth-lane`, `place-lane`, `cts-lane`, `grt-lane`, `route-lane`, `final-lane` | the lane from RTL to GDS, each from the previous stage's database; `route-lane` ends with the threshold voltage swaps |
| `make abstract-lane` | the lane's LEF and its Liberty views at SS, TT and FF, one corner a session |
| `make synth-top`, `place-top`, `cts-top`, `grt-top`, `route-top`, `final-top` | the same for the top, with the lane's views |
| `make signoff` | both levels to GDS, `signoff run` on each, then every own check with its failing twin |
| `make check-targets-lane`, `make scan-lane`, `make scan-top`, `make flat-timing`, `make fourstate` | the own checks, each with a `-fails` twin on a broken copy |
| `make model` | the Murphi models of the ordering rules (outside CI) |
| `make picture-lane-routed`, `make picture-top` | the layout pictures under `runs/` |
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
| `doc/` | the design plan, the interface specification and the design review |
| `runs/` | the run table and the record of each deciding run |
