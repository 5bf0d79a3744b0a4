================================
Mangalia-WDE Integration Notes
================================

1 Design
========

``wde_top`` is the Mangalia-WDE sparse weight decompression engine, delivered as one hard block in ASAP7 for 900 MHz at the slow corner. It is placed between the weight DMA on its west edge and the MAC array, which abuts its east edge. Clock, reset and scan pins are on the south edge, and the north edge carries no pin. The block holds eight hardened lanes, ``u_lane_0`` in the north to ``u_lane_7`` in the south, all in R0, with the top's own logic in a west column and an east strip beside them. The function, the stream format, the DMA order rules and the cycle behaviour at every port are given in the Mangalia-WDE Interface and Register Specification, and the floorplan and clocking in the Mangalia-WDE Design Plan.

The following table gives the outline as ``flow/outline.mk`` and ``flow/wde_top/config.mk`` compute it. Horizontal positions are measured from the west die edge and vertical positions from the south die edge.

===================  ==============================  ============================================================
Item                 Size or position (um)           Content
===================  ==============================  ============================================================
die                  458.028 x 595.89                1.30 times taller than wide, 272,934 um2
west column          60 wide, x 6 to 66              input stripe of 16 um at the pins, holders, parser, status
lane column          370.008 wide, x 70.032          eight lanes of 64.26 um on a pitch of 74.208 um
channels             9.948 high                      plain channels between the lanes
east strip           8 wide, x 444.0 to 452.0        east port registers beside their lanes
gaps                 4                               between the lane column and each side column
margins              6                               at the die edges
===================  ==============================  ============================================================

This outline holds the lane of the RTL after its changes of commits ``7696015`` to ``776f485`` (five input slots a lane, Mangalia-WDE Design Plan, section 15), which run 032 lays out. Every measured figure in these notes that names a run before 032 was taken on the RTL of the freeze and the outline before it, with a die of 449.388 x 584.55 um, lanes of 361.368 x 62.64 um and channels of 10.176 um, and stands until the new runs replace it. Run 024 placed, routed and judged the top of that outline with the lanes of run 022. Top figures that run 024 did not measure come from runs 013 to 018 on earlier outlines, the latest of them run 018, which placed and routed a die of 437.4 x 549.99 um with a 48-um west column and lanes 63.72 um high. The lane of 62.64 um was signed off on the RTL of the freeze (SIGNOFF PASS in runs 019 and 022). The lane of 64.26 um that holds the current RTL gives SIGNOFF PASS in run 032, 28 checks passed on the current limits, whose outline goal is a utilization of 52.5% to 53.5% (section 11). Each figure names its run, and a figure that no run has produced is given as not measured. The top is not signed off (section 11).

2 Pins
======

The block has 3,189 signal pins: 650 on the west edge, 2,216 on the east edge and 323 on the south edge. Pins on the west and east edges use the horizontal layers M4 and M6, and pins on the south edge the vertical layers M5 and M7. The following table gives each group, as ``flow/wde_top/pins.tcl`` places it.

=====  ============================================  ========  ========  ==================================================================
Edge   Ports                                         Pins      Layers    Place
=====  ============================================  ========  ========  ==================================================================
west   ``s_axis_t*`` inputs                          614       M4, M6    y 138.8 to 445.8 um at a pitch of 0.5 um, the layers in turn
west   ``s_axis_tready``                             1         M4        mid height of the lane column, y 292.2 um
west   ``m_axis_status_*``                           35        M4, M6    within the height of the status fence, south of the stream pins
east   ``east_*`` of lane j                          8 x 277   M4, M6    within the height of lane j (section 9)
south  ``clk``                                       1         M5        under the lanes' clock pins
south  ``scan_en``                                   1         M5, M7    over the span of the lanes' scan pins, 1 um beyond each end
south  ``scan_in``, ``scan_out`` 24 to 159           272       M5        eight bands of 34 pins at 0.192 um, west and east in turn
south  ``rst_n``                                     1         M5        below the input stripe, 14 um from the west die edge
south  ``scan_in``, ``scan_out`` 0 to 23             48        M5, M7    x 0 to 66 um (west column chains), x 435.4 to 449.4 um (east strip chains)
=====  ============================================  ========  ========  ==================================================================

The 614 stream pins (``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tuser``, ``s_axis_tdest``, ``s_axis_tlast`` and ``s_axis_tvalid``) face the input stripe, where each input and skid register sits beside its pin. Each layer carries one pin every 1.0 um. The pins are ordered along the edge by the height of the registers that they feed, as found by a placement without pins, and not by bit index. The DMA's wires must therefore follow the pin positions of the block's final database. ``s_axis_tready`` sits among them at mid height, beside the ready register and the credit counts. M4 pins are 0.084 x 0.024 um and M6 pins 0.128 x 0.032 um.

The lane chain bands lie in lane order, lane 0 west of the lanes' own scan pins, lane 1 east of them, and so on outwards, 2 um apart. The top's chains are split between the foot of the west column and the foot of the east strip by their share of scan flops, which the floorplan counts at each build. Positions that the table gives as a rule and not as a figure are set at floorplan by ``pins.tcl`` and the pin placer, and no LEF of ``wde_top`` has been written from a routed database yet (``make abstract-top``), so they are read from the final database.

3 Port budgets
==============

All port budgets count from the mean clock arrival at the block's own registers (``constraints/wde_top_ports.tcl``), so they assume that the neighbours' port registers are clocked at that arrival (section 4). Each top port is registered next to its pin. An input delay is the time that the neighbour takes after the clock edge, and an output delay is the time that the neighbour keeps before the next edge. Every minimum delay is 0 ps, so inputs may change from the mean arrival on, and outputs change no earlier than it. The following table gives the budgets of both modes.

============================  ====  ===========  ============  =============  ==================================
Ports                         Dir   func (ps)    block's part  shift (ps)     Driver or load
============================  ====  ===========  ============  =============  ==================================
``s_axis_t*`` inputs          in    550          561           3,000          ``BUFx2_ASAP7_75t_L``
``s_axis_tready``             out   550          561           3,000          10 fF
``m_axis_status_*`` outputs   out   550          561           3,000          10 fF
``m_axis_status_tready``      in    550          561           3,000          ``BUFx2_ASAP7_75t_L``
``east_*``                    out   420          691           3,000          5 fF
``rst_n``, ``scan_en``        in    550          561           3,000          ``BUFx2_ASAP7_75t_L``
``scan_in``                   in    550          561           3,000          ``BUFx2_ASAP7_75t_L``
``scan_out``                  out   420          691           3,000          5 fF
============================  ====  ===========  ============  =============  ==================================

Mode ``func`` has a period of 1,111 ps with ``scan_en`` at 0, and mode ``shift`` a period of 10,000 ps with ``scan_en`` at 1. Both modes carry an uncertainty of 33 ps for setup and 8 ps for hold, and a derate of 5% on cells and nets (10% on the SRAMs, whose views are typical only). Setup is timed at SS (0.63 V, 100 C) and hold also at FF. The input driver ``BUFx2_ASAP7_75t_L`` is an LVT cell. The same budgets, drivers and loads stand in ``signoff/wde_top.limits.toml``.

4 Clock
=======

4.1 Structure
-------------

``clk`` is the only clock, and no port is asynchronous. The ``clk`` pin feeds a ``BUFx16f`` in the south margin, which drives two roots in the channel nearest mid height. Each root drives a spine over its half of the lane column with a ``BUFx16f`` below every lane (``flow/wde_top/clock_trunk.tcl``). Each channel buffer feeds a ``BUFx4`` tap for the lane clock pin above it and a ``BUFx12`` branch to the top registers at that height on each side, which the tree builder buffers down to the leaves. After the tree every tap is delayed to the latest one within 8 ps, with a lane tap counted at its pin arrival plus the lane's insertion from its timing view, so a lane register and a top register see the same arrival (``flow/wde_top/post_cts.tcl``).

The stream input and skid registers hang on clock taps of their own, balanced 40 ps (``CLOCK_INPUT_ADVANCE``) ahead of the other taps, because a stream input's hold counts from the mean arrival with no clock path in common with its register. The advance is taken from the block's own part of the input budgets. The ready register stays on the ordinary taps. ``signoff/wde_top.toml`` lists the advanced registers (``u_input.*``) as a clock offset with that reason. In run 019 the input taps came 42 to 56 ps ahead of the target after the tree, on placement parasitics; runs 018b and 018 used an advance of 30 ps by removing delay cells in front of 114 leaves.

4.2 Latency and skew at the ports
---------------------------------

Chip integration must clock the DMA's and the MAC array's port registers at the block's mean register arrival, since every budget of section 3 counts from it. Any difference between the two is taken from the neighbour's share of the budget, on its setup side in one direction and on its hold side in the other. The following table gives the measured figures. The rows of run 024 are on the current outline. Those of runs 014, 018b and 018 are on earlier outlines, runs 014 and 018b on estimated parasitics and run 018 on the top routed for two router iterations only.

===========================================  ==========================================  =====  ======================================
Figure                                       Value                                       Run    Basis
===========================================  ==========================================  =====  ======================================
port registers about their mean              within 30 ps                                024    sign-off, routed
clock slew, worst tree pin                   within 60 ps at TT                          024    sign-off, routed
port registers about their mean, SS          -35.0 / +33.6 ps                            024    clock tree, placement parasitics
east port registers about their mean, SS     -16.5 / +21.1 ps                            024    clock tree, placement parasitics
input port registers, SS                     35 ps ahead of the rest, 40 ps planned      024    clock tree, placement parasitics
insertion, ``clk`` pin to top registers, SS  977 ps (mean of the top registers)          018b   clock spine, global route
top port registers about their mean          -54.0 / +34.4 ps at SS, mode func           018    flat timing, both levels
                                             -27.8 / +35.1 ps at FF, mode shift
port registers, mean arrival                 1,075 / 791 / 633 ps at SS / TT / FF        014    earlier serial trunk, placement
===========================================  ==========================================  =====  ======================================

The plan holds the west and east port registers within 30 ps of their mean arrival, and the sign-off clock check allows 55.6 ps. The sign-off of run 024 passed both clock items and printed no further figure for them. Before routing, the tree of run 024 read a clock slew of 66.4 ps at TT on placement parasitics, at a wire repeater on the trunk from the clock port. The spine's insertion at every corner and the flat timing across both levels are not measured on the current outline. The run 014 row comes from a serial trunk that the spine has replaced, and is given only as the latest figure at three corners.

5 Reset
=======

``rst_n`` is synchronous and active low, so ``clk`` must run while it is low. It is registered once in the south rows near the middle of the die and again at each lane's input, so a reset reaches every register of a lane two cycles after the pin. The minimum reset is 8 consecutive cycles with ``rst_n`` low, which covers both reset registers, the input and skid registers, the lane holders and links, and the lane pipelines (Mangalia-WDE Interface and Register Specification, section 8). Its input budget is 550 ps in mode ``func``.

The following table gives what the ports show for ``rst_n`` low in cycles a to r-1 and high from cycle r.

============================================  ===================================================================
Port                                          Behaviour
============================================  ===================================================================
``s_axis_tready``                             low in cycles a+1 to r+2, high in cycle r+3
``m_axis_status_tvalid``, ``east_valid``      low in cycles a+2 to r+2
``east_*`` in cycle a+1                       may carry a complete row from before the reset
``m_axis_status_*``                           a reply that is being sent is cut off and never gets its last word
============================================  ===================================================================

A reset clears every beat, flit, write, row and reply in flight, the credit counts (five for each lane, two for the parser), the buffer pointers and skip counts, the lane configuration (disabled, sub-stream count 0), the lane status and the parser's counters. It keeps the code limits, offsets and value tables, which hold no defined value after power-up until configuration packets write them. After every reset each lane must be enabled again by a lane command before its tiles are sent.

6 Scan
======

Every flop is an ``SDFHx1`` scan flop, and the chains are stitched by location after synthesis. The cell has only a ``QN`` output, so every stage of a chain inverts. Spare flops sit in the chains with D tied low. The clock gates take ``scan_en`` as their test enable, so gated flops shift. Chains shift in mode ``shift``, with ``scan_en`` high and ``clk`` at 100 MHz (10,000 ps), and every port has a budget of 3,000 ps in that mode (section 3). Only the modes ``func`` and ``shift`` are constrained.

The block has 160 chains, one ``scan_in`` and one ``scan_out`` bit each, at most 500 flops a chain. The following table gives their numbering and the lengths measured.

==================  =======================  =====================  ==================================  ========
Chains              Pins                     Count                  Longest measured                    Run
==================  =======================  =====================  ==================================  ========
top's own logic     bits 0 to 23             24                     418 flops                           019
chain k of lane j   bit 24 + 17j + k         8 x 17                 458 flops                           012
all, by clock leaf  bits 0 to 159            160                    460 flops, every chain shifts       018
==================  =======================  =====================  ==================================  ========

The run 018 figure is from the scan shift simulation through the top's pins (``make scan-top``) on the routed top of an earlier outline, with its chains reordered by clock leaf. The scan shift simulation has not run on the routed top of run 024.

7 Supply grid and IR drop
=========================

The block has one supply domain (VDD and VSS), and its supply pins are on M9. The top's rows take their rails straight up to M7, so the channels and side columns have no strap below M7. Each lane brings its supply on M6 straps, joined to the top's M7 straps. The following table gives the grid (``flow/wde_top/pdn.tcl`` and ``flow/wde_lane/pdn.tcl``).

=====  =====  ========================  ==========  ============  ==========  ======================================
Level  Layer  Use                       Width (um)  Spacing (um)  Pitch (um)  Vias
=====  =====  ========================  ==========  ============  ==========  ======================================
top    M1     rails, following rows     0.018                     0.54        M1 to M2
top    M2     rails, following rows     0.018                     0.54        M2 to M7, cut pitch 0.34 x 0.08 um
top    M7     vertical straps           0.544       0.224         10.8        M7 to M8
top    M8     horizontal straps         1.6         0.8           25.0        M8 to M9, cut pitch 0.114 um
top    M9     vertical straps, pins     1.6         0.8           25.0
lane   M5     vertical straps           0.12        0.072         2.7         M2 to M5, M5 to M6
lane   M6     horizontal straps, pins   0.288       0.096         5.4         M6 to top M7, cut pitch 0.34 x 0.08 um
=====  =====  ========================  ==========  ============  ==========  ======================================

The analysis assumes package bumps as 108 pads of 16 um on a 50-um pitch, 9 columns by 12 rows centred on the die, with VDD and VSS alternating in a checkerboard (54 pads a rail). Each pad feeds every M9 strap of its rail that lies beneath it, two or three straps, at five points 3 um apart (``flow/wde_top/supply_points.tcl``). The pad points are ideal sources, so the drop in the bumps, the package and any chip grid above M9 is outside the shares below. The committed ``signoff/wde_top_supply.toml`` was generated from the routed top of run 025 and holds 630 points a rail. A fresh run gives the same points from its floorplan, since the grid is the same there.

The static IR drop limit is 3% per rail in all, split as 0.5% in the lane and 2.5% at the top, because the drops of the two levels add. The following table gives the measured drop.

=====  ======  ======================  ========================================================  =====
Level  Share   Measured (VDD, VSS)     Note                                                      Run
=====  ======  ======================  ========================================================  =====
lane   0.5%    not recorded, 0.22%     sign-off, routed lane, passed                             022
top    2.5%    4.47%, 4.03%            sign-off, each lane's current at its pin shapes' centres  025
top    2.5%    0.74%, 0.71%            ``make check-ir-top``, each lane's current along its      025
                                       straps, worst at the clock root buffer
=====  ======  ======================  ========================================================  =====

The sign-off analysis puts a hardened block's whole current at the centre of each of its supply pin shapes. A lane's pins are straps across its full width, so each lane's 62 mA a rail enters the top's grid on its centre line, and the worst nodes of that analysis are lane centres. The lane draws its current along the straps from its M5 straps every 2.7 um, which ``make check-ir-top`` models by cutting each strap of the lane's abstract into segments of that length. An integrator who analyses the chip with the lane as an abstract should spread its current in the same way. The grid of run 024 (M8 and M9 straps of 1.6 um on a 25-um pitch, 7 x 9 pads) read 28.5% at sign-off (``runs/025-top-supply-grid.rst``).

8 Power
=======

IR analysis and the sign-off power figure add a fixed power to each SRAM macro, as the requirements set it (``signoff/wde_lane.limits.toml``). The following table gives these figures for the 64 SRAMs.

=======================  ==============  ======  ==========  ==========
Macro                    Power each      Count   Per lane    Engine
=======================  ==============  ======  ==========  ==========
``fakeram_256x64``       2.0 mW          32      8.0 mW      64.0 mW
``fakeram7_256x32``      1.2 mW          32      4.8 mW      38.4 mW
total                                    64      12.8 mW     102.4 mW
=======================  ==============  ======  ==========  ==========

The following table gives the block's power figures from the sign-off power check, which runs the bench's sustained workload (8 nonzeros in every row, 128 weights a cycle) on the final netlist in mode ``func`` at the typical corner with extracted parasitics.

==============  ==========  ====================================================================  =====
Level           Power       Basis                                                                 Run
==============  ==========  ====================================================================  =====
``wde_lane``    43.4 mW     routed lane of 62.64 um, SRAM figures added                           022
``wde_top``     379.4 mW    earlier outline, top routed for two iterations, each lane at its      018
                            own run's power
==============  ==========  ====================================================================  =====

No power figure of run 024 was read, because its records give none, so the top figure of run 018 is the latest whole-block figure. It comes from a die of 437.4 x 549.99 um routed with 7,863 shorts and lanes of 63.72 um, and the power of the current outline is not known.

9 East abutment
===============

The MAC array abuts the east die edge at x 449.388 um. Each lane's row bundle leaves through its own port registers in the east strip, right beside the lane, so no row bus crosses another lane, and a row reaches the east port exactly five cycles after its last nonzero leaves the decode loop, in every lane. The following table gives what lies within each distance of the east edge, as the floorplan scripts set it for the current outline.

==================  =================================================================================
From the edge (um)  Content
==================  =================================================================================
0                   2,216 pins on M4 and M6, at the die boundary
0 to 1.08           no rows (core inset)
1.08 to 6.05        rows outside every fence, where port buffers, repair cells and spares may be placed
6.05 to 13.99       east strip fences with the 277 east port registers of each lane, beside it
13.99 to 17.99      gap beside the lane column, no fence
from 17.99          lane east edges, where each lane's scatter network and row registers sit
==================  =================================================================================

Top signals route on M2 to M7, and the grid's M7, M8 and M9 straps cover the whole core. The east pins of lane j lie within the lane's own height and none beside the channels. The following table gives those heights, which follow from the lane pitch of 72.816 um.

=====  ====================  =====  ====================
Lane   y (um)                Lane   y (um)
=====  ====================  =====  ====================
0      515.712 to 578.352    4      224.448 to 287.088
1      442.896 to 505.536    5      151.632 to 214.272
2      370.080 to 432.720    6      78.816 to 141.456
3      297.264 to 359.904    7      6.000 to 68.640
=====  ====================  =====  ====================

Lane j drives ``east_row`` bits 256j+255 to 256j, ``east_valid[j]``, ``east_tag`` bits 4j+3 to 4j and ``east_scale`` bits 16j+15 to 16j, 277 pins in all. Over its 62.64 um the band has 1,305 M4 tracks and 978 M6 tracks, about 8.2 tracks a pin, and a mean pin pitch of 0.226 um. The pin placer spreads the pins within the band, so the exact pitch and order are read from the final database. They were not read from the routed top of run 024.

10 Steppings A0 and A1
======================

Stepping A0 is the design described in these notes. Stepping A1 is its metal-only respin, and it has the same pins, the same outline and the same placements. Its cell placements and masters, front-end layers, local interconnect and M1 are frozen, only spare cells are used, and a layer-by-layer XOR of the A0 and A1 GDS must show no change below V1. Each change is at most 30 gates. The Mangalia-WDE Interface and Register Specification, section 10, gives both changes in full: the credit rule (section 10.1), the DMA that answers ready a cycle later (section 10.2), and the flag, what sets and clears it and how a status reply reads it (section 10.3). The following table sums them up.

========  ===================================================================  ============================================================
Change    A1                                                                   A0
========  ===================================================================  ============================================================
1         ``s_axis_tready`` withheld while any lane has fewer than two         ``s_axis_tready`` set only while every destination keeps at
          credits, for the DMA revision that answers ready a cycle later       least one credit, now and after the cycle's transfer
2         sticky per-lane invalid-code flag, set when a window matches no      bit 3 of ``lane_status`` is reserved and reads zero
          code length, read as bit 3 of the lane status word in a status
          reply
========  ===================================================================  ============================================================

Change 1 serves the next DMA revision, which the requirements give as still awaiting approval. It touches the ready path at the west edge, whose setup is +59.6 ps at SS at the sign-off of the routed A0 top of run 031 against the plan's 100 ps (+20.0 ps in run 030, before the cone's hold delay moved to its short paths), and the A0 rule is given in the Mangalia-WDE Design Plan, section 4.3. Change 2 is requested by the customer's safety review.

The following table gives the state of both changes. Neither A1 level is signed off.

========  ========  ========================================================================================
Change    Run       Result
========  ========  ========================================================================================
2, lane   A1-06     15 gates (14 spares and the released tie cell) on the final lane of run 022, no router
                    marker and no corner fault, XOR with no change below V1, equivalence of 294 of 294
                    outputs; whole sign-off SIGNOFF OPEN with 28 checks passed, open on the frozen M1
                    tool item alone; a release run (``--release``, commit b04d6a4) gives SIGNOFF FAIL with
                    29 checks passed, failing that item alone, since a release accepts no open item
1, top    A1-13     17 gates on the routed top of run 031 (18 pins of the ready cone on 14 cells, one spare
                    inverter, and a spare BUFx2 that repeats lane 3's status bit 3, whose load lies 216 um
                    from the lane's pin), each pin of the 30 rerouted nets on an access point of its own,
                    no router marker and no corner fault on M2 to M6, XOR with no change below V1; the
                    same moves as run A1-12 on run 030, whose whole sign-off gave SIGNOFF OPEN
========  ========  ========================================================================================

The frozen M1 check of the sign-off (version 1.6d) counts each new or removed V1 cut on a cell's M1 pin as a change of M1, 19 in the lane of the current RTL (run A1-17) and 3 at the top of the freeze (run A1-12: the output of the spare inverter, and the new and the former landing of the repeated status load ``_74009_/A1``), while the layer-by-layer XOR finds the M1 mask unchanged at both levels. Change 2 drives each lane's ``lane_status[3]`` from a spare BUFx2 inside the lane where A0 has a tie cell, so the top's wire of that bit, routed in A0 for a constant, now carries an edge: in run A1-11, without the repeater, lane 3's load read 373.4 ps of slew at SS against the limit of 320 ps. On the route of run A1-13 the ready register keeps +64.8 ps of setup at SS (+65.4 ps in A0) and +11.6 ps of hold at FF (run A1-12: +17.4 ps and +7.7 ps).

11 Open items
=============

The design is not signed off. On the current RTL the lane gives SIGNOFF PASS (run 032, 28 checks passed; runs 038 and 039, 29 checks passed with the same figures, laid out from a clean checkout), the top of runs 034 to 037 was lost with the machine that held it after its electrical rounds and cone ECO had routed, run 038's top was lost with the next machine during its detailed route, and run 039 lays it out again from its synthesis, with its routed ECOs, final step and sign-off still to end, and stepping A1's lane gives SIGNOFF OPEN on its frozen M1 ``tool:`` row alone (record A1-17, and run 039 on the rebuilt lane) while the A1 top has run only at a trial global route (record A1-15); the rest of this section gives the figures of the RTL of the freeze. On that RTL the lane was signed off (SIGNOFF PASS in runs 019 and 022), and the top of run 031, the routed top of run 024 with the supply grid of section 7, the electrical ECO's rounds (runs 027 to 029), the flat hold round (run 030) and the ready cone's hold delay on its short paths (run 031), gives SIGNOFF OPEN at sign-off: 28 checks passed, DRC, LVS, routing, setup and hold in both modes at every corner, slew and clocks among them, and only the IR drop open, on a ``tool:`` row. Flat timing across both levels passes in both modes at SS and FF on runs 030 and 031, and on the A1 hierarchy of runs A1-06 and A1-12. Runs 019, 022 and 024 closed the items that run 018 had left on routing, shorts, setup, port register skew, clock slew and capacitance at the top, and on hold, slew and clock slew in the lane; runs 027 to 030 closed the top's slew, shift hold, routing and flat hold at the lane inputs, and run 031 took the ready cone from +20.0 to +59.6 ps of setup. The following table gives every open item of ``signoff/pending`` and the README with its latest figure and run.

==========================  ================================================================================  =================
Item                        Figure                                                                            Run
==========================  ================================================================================  =================
top layout                  run 037 ended both electrical rounds and the cone ECO's route with no router      top 037, 039
                            marker and CORNER PASS after line-end patches, and was lost with its machine
                            before ``final-top``; run 039 lays the top out again from its synthesis
                            (detailed route with one marker; its first electrical round stopped with two
                            router markers)
top IR drop                 4.47% VDD, 4.03% VSS against 2.5% at sign-off, with each lane's current at the    top 031
                            centres of its supply straps (a ``tool:`` row, the same in runs 028 to 031);
                            0.76% and 0.72% in ``make check-ir-top``, with the current along the straps (run
                            028)
ready cone setup            +59.6 ps at SS in A0 at sign-off against the plan's 100 ps (+20.0 ps in run       top 031, A1-13
                            030); the ready register's nine gates from ``s_axis_tdest`` hold it at +65.4 ps
                            (an RTL change, not made); +64.8 ps with change 1 of A1 (run A1-13)
input tap advance           40 ps planned; flat timing reads the input registers 15.9 to 25.0 ps ahead of     top 030
                            the other port registers; 1,212 hold buffers on the stream inputs (run 019)
port registers              -23.2 to +29.9 ps about their mean at SS in flat timing, 0.1 ps inside the        top 030
                            plan's 30 ps after two delay cells of the tree went to SLVT (+30.7 ps in run
                            029); the late edge is 50 east registers of lane 2 at 918.0 ps
top views                   A0 views of run 031 and A1 views of run A1-13 (make handoff), not signed off      top 031, A1-13
A1 lane sign-off            SIGNOFF OPEN, 29 checks passed, open only on the frozen M1 tool item; output      039
                            setup +13.0 ps at SS on the flag's path to ``lane_status[3]`` (+12.9 ps in
                            A1-17)
A1 lane frozen M1           16 new V1 cuts counted as M1 changes by the check (19 in A1-17), a tool item,     039, A1-17
                            XOR passes
A1 top sign-off             SIGNOFF OPEN, 27 checks passed (run A1-12, change 1 on run 030): electrical,      A1-12
                            DRC, LVS, routing and slack pass; open on the IR ``tool:`` row (4.47%, 4.03%),
                            the frozen M1 ``tool:`` row and levels (the A1 lane's OPEN); A1-11 failed slew
                            at lane 3's status bit 3 (373.4 ps at SS), 147.9 ps with a spare repeater; not
                            run on run A1-13, change 1 on run 031
A1 top frozen M1            3 V1 cuts on cell pins (the spare inverter's output, the new and the former       A1-12
                            landing of ``_74009_/A1``) counted as M1 changes by the check, a tool item, XOR
                            passes
``make signoff``            not run end to end from a clean checkout, its parts ran separately; a run on a    none
                            clean clone lost the lane's hold ECO to the kernel's memory killer, started
                            again from the lane's detailed route and was stopped; release 1.0 not cut
cell count                  485,473 against the estimate of 224,000                                           lane 022, top 024
==========================  ================================================================================  =================

The cut pitch in the grid's M6 to M7 via arrays, which addresses the 59,981 V6 spacing markers of run 018, is in the top, and the DRC of runs 025 and 028 found no marker beyond the stock rules. The slew repeaters of the flow are off at the top, since in run 024 they routed their nets on M2 to M4 where the A0 wires ran on M7 and cost the lanes' reset path 880 ps of setup.
