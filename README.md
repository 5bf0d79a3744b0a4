# Mangalia-WDE

Mangalia-WDE is the sparse weight decompression engine of an automotive NPU, in ASAP7 at 900 MHz. It takes compressed weight tiles from the weight DMA on a 512-bit AXI4-Stream at its west edge and delivers 32-weight INT8 rows to the MAC array at its east edge, one row a cycle in each of eight lanes. Each lane (`wde_lane`, a hardened partition placed eight times) holds four canonical-code decoders, each with a 256x64 stream buffer and a 256x32 value table, so the engine holds 64 SRAMs. The top (`wde_top`) holds the input registers, the distributor with thermometer credit counts, the configuration parser, the status stream and the east port registers.

![Placed top with its eight lanes (run 010), made by make picture-top](runs/top_placed.png)

## Targets and results

Figures name the run that made them, as recorded in `runs/` and `runs/runs.csv`, and the commit whose files rebuild them. A figure on a placed, unrouted database uses placement parasitics and an ideal clock, and rests on the SRAMs' typical-only views with a 10% derate, so it is an estimate until the sign-off run.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1,111 ps met | lane placed: WNS -1.4 ps (0.1% of the period); global route probe -47.1 ps | lane 007, 54b6a01; 005, 6d1049f |
| | | top placed: WNS -59.4 ps (5.3% of the period), TNS -133 ps on 12 endpoints, 5 of them lane scan inputs that the lane's timing view keeps in mode func; global route probe overflows (296,309) | top 010, 84dcc1d |
| Throughput, 8 nonzeros a row | 128 weights a cycle | 128.0 (`bench_weights_per_cycle`) | bench `test=workload`, 7f63e5b |
| Row latency | at most 6 cycles, equal in all lanes | 5 cycles, asserted in every lane in every bench run | bench, 7f63e5b |
| Cells | about 224,000 (estimate) | lane 43,186 placed; top 55,709 placed; engine about 401,000 | lane 005; top 010 |
| SRAMs | 64 | 64 (8 a lane) | lane 005 |
| Lane utilization | 53% with spares | 50.8% placed, 53.2% after a first clock tree | lane 005, 007 |
| SLVT share | at most 32% a level | lane 0.0% placed, 0.5% after the tree | lane 005, 007 |
| Spares | at least 2% of cell area, 20 um rule | lane 2.21%, every sampled point within 20 um of each kind | lane 005 |
| Scan chains | at most 500 flops | lane 17 chains of 457 or 458 | lane 007 |
| Top aspect ratio | about 1.3 | 532.71 / 409.374 = 1.30 | top floorplan |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage`, both levels, 7f63e5b |
| Static IR drop | 3% in all | not measured yet | |
| CI (`make ci`) | passes, aim 20 minutes | 16 passed, 0 failed in 15.1 minutes on a clean clone | da4a433 |

## Closed and open

Closed:
- The specification (`doc/interface.rst`), the design plan with its derivations (`doc/plan.rst`) and the design review table (`doc/design_review.rst`).
- The reference model, the generated test inputs and the self-checking testbench, whose ten runs pass and give 128 weights a cycle. The mutants check of `signoff` catches every drawn mutant in the lane, and in the top all but three, which the testbench notes list as unreachable (a 32-bit counter's bit 27, a holder register that no port reads, and a refill read that only comes earlier).
- The RTL of both levels at full size: eight lanes of four decoders, 64 SRAMs, the distributor with thermometer credits, the parser, the status stream and the east registers.
- The Murphi models of the ordering rules (`make model`), which pass, and show each earlier rule failing.
- The constraints of both levels and modes, and the lane flow through placement at full size with its floorplan, grid, scan swap and stitching, spares and repair, held to its floorplan and scan targets by `make check-lane`, and the top flow through placement with the lane abstracts, fences designed from the data flow, pins by side and its M7 to M9 grid.
- The scan shift simulation of the lane (`make scan-lane`: all 17 chains shift with their length and inversion) and the four-state reset simulation of both levels (`make fourstate`: no control output unknown after the minimum reset), each shown failing on a broken copy.

Open:
- The top's routing: the global route probe overflows (296,309, run 010) because the west column's vertical wiring (the 512-bit beat bus to the eight holders and the parser) spills over the lanes, where only M7 is free; a wider west column is the planned fix. Placed, the top misses by 59.4 ps, on lane scan inputs that the lane's view keeps in mode func and on parser paths of -6 ps or better.
- The clock trees, routing, GDS, hand-off views and the whole sign-off run of both levels. A first lane clock tree with balanced gate branches (run 009) keeps the port registers within 30 ps of their mean at placement, but its insertion of about 530 ps is hardly shared between launch and capture: the lane's global route has no overflow, yet after hold repair it misses setup by 61.6 ps at 54.2% utilization, and the clock slew reaches 97.5 ps at typical against 60. The tree needs a shallower structure before detailed routing.
- The cell count is about 401,000 placed against the estimate of 224,000. Four decoders a lane are needed for the throughput target and the 64 SRAMs, and the flops without an enable variant in the kit (ASAP7 has none) cost a mux or a clock gate each (section 1.3 of the plan).
- The A1 respin, the ECO scripts, the flat timing script and the scan shift simulation through the top's pins are not written yet.
- The design is not signed off.

## Tools

The project needs these installed tools: `signoff` (the sign-off command, whose verdict SIGNOFF PASS alone signs a level off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), the ASAP7 platform of the flow, Verilator 5, Icarus Verilog, KLayout, Python 3, and `rumur` for the protocol models (from Debian, `apt-get install rumur`; `make model` stops without it).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, bench and mutants through `signoff`, the lane flow through global placement with its gates, the early sign-off of both levels, and the floorplan and scan check |
| `make synth-lane`, `make place-lane` | synthesis and placement of the lane, each from the previous stage's database |
| `make synth-top`, `make place-top` | the same for the top, with the lane's abstract and timing views |
| `make model` | the Murphi models of the ordering rules (outside CI) |
| `make fourstate`, `make scan-lane` | the four-state reset simulation and the lane's scan shift simulation, each with a `-fails` twin on a broken copy |
| `make picture-top`, `make picture-lane` | the layout pictures under `runs/` |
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
