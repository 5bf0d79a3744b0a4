Run 039: both levels from a clean checkout, again
=================================================

The machine was replaced once more before this run, and the build folder of
run 038, with every database, view and log of it, was lost. This run lays
the design out again from the committed files alone: a clean checkout of
commit ``73c43e5`` with an empty build folder. ``make signoff NUM_CORES=8
SIGNOFF_JOBS=8`` started at 22:37 and took the lane to its final step; it
was then stopped (00:42), so that the top, the A1 lane and the lane's
sign-off could run side by side rather than one after the other:

- the top: ``make NUM_CORES=10 build/flow_top/results/asap7/wde_top/base/6_final.gds``
  (the rule of ``make signoff``: the final lane's views, one corner a
  session, synthesis against them, ``route-top`` with its ECOs,
  ``final-top`` and ``flat-hold-top``), then ``make signoff-top``;
- the A1 lane: ``make build/flow_lane/results/asap7/wde_lane/a1/6_final.gds``
  (change 2 at the ECO's 2 threads), then ``make signoff-lane-a1``,
  ``xor-lane``, ``gate-count-lane`` and ``abstract-lane-a1``;
- the lane: ``make signoff-lane SIGNOFF_JOBS=3``, ``check-targets-lane``
  and ``scan-lane``.

The RTL, constraints and flow of the lane are those of runs 032 and 038,
at the same thread count, so their figures are the reference. This machine
ran the flow about twice as fast as the one of run 038.

1 Lane, from a clean checkout to its final step
-----------------------------------------------

=======================  ==========  ==================================  ===============
Stage                    Ended       This run                            Runs 032, 038
=======================  ==========  ==================================  ===============
synthesis                22:40       46,390 cells                        the same
placement, repaired      22:53
clock tree               23:00
global route, repaired   23:15       11,942 um2 (53%), worst setup       the same
                                     -0.018 ps
detailed route           00:00       0 violations, 41 min, peak 21.9 GB  the same
                                                                         (1 h 26 min)
threshold voltage swaps  00:02       982 swaps, worst setup +17.4 ps     the same
hold ECO                 00:19       464 buffers                         the same
slew ECO                 00:34       2 nets                              the same
clock route              00:36       spare_98_flop's leaf at 78.6 ps     the same
                                     routed again
final step and GDS       00:42
=======================  ==========  ==================================  ===============

The lane took 2 h 5 min from a clean checkout to its GDS at 8 threads.

2 Lane sign-off and own checks
------------------------------

``make signoff-lane SIGNOFF_JOBS=3`` (00:43 to 01:09) gave **SIGNOFF PASS
wde_lane: 29 passed** (not applicable: frozen, antenna, rebuilt, levels,
faults), its figures those of runs 032 and 038 (setup +17.7 ps at SS, hold
+9.0 ps at FF, 44.012 mW, 46,390 cells after synthesis, 128 weights a cycle
in the workload and both sustained runs), and its record check passing on
all 19 items. On the same final lane ``make check-targets-lane`` passed
(utilization 53.36% within 52.5 to 53.5%, SLVT share 2.35%, spares 2.20% of
cell area with every sample point within 16.32 um of a spare NAND2, 16.00
of a NOR2 and 15.65 of an inverter, 17 scan chains) and ``make scan-lane``
shifted all 17 chains (SCAN PASS). ``make fourstate`` passed on the RTL
(330 checks, no control output unknown).

3 The A1 lane
-------------

``make build/flow_lane/results/asap7/wde_lane/a1/6_final.gds`` (change 2 on
a copy of the final lane, the ECO's 2 threads, 00:42 to 01:36) beside the
top's synthesis, placement and tree and the lane's sign-off:

=========================  ==========  ================================================
Step                       Ended       Figures
=========================  ==========  ================================================
edits on spare cells       00:43       16 spares, one of them a flop (spare_60_flop)
first route among held     00:54       11 minutes, inside the limit of 1,800 s
wires
corner passes              01:30       12, 4, 5, 2, then 0 corners under 20 nm on M2 and
                                       M3 (as in run A1-17); router markers after the
                                       first two passes (3 and 5, beside the blockages)
                                       routed again without blockages; CORNER PASS on
                                       43 nets
final step and GDS         01:36
=========================  ==========  ================================================

``make signoff-lane-a1 SIGNOFF_JOBS=3`` (01:36 to 02:09) gave **SIGNOFF OPEN
wde_lane_a1 (not signed off): 29 passed; open: frozen**, open only on the
frozen M1 ``tool:`` row of ``signoff/pending``, which counted 16 new V1
cuts on the ECO's spare cell pins as changes of M1 (19 in run A1-17). Setup
+13.0 ps at SS, hold +9.0 ps at FF, 44.011 mW, 47,295 cells after synthesis
of the A1 RTL, 128 weights a cycle in the workload and the late-ready
sustained run, record check 18 of 18. ``make xor-lane`` then gave XOR PASS
(no difference below V1) and ``make gate-count-lane`` GATE COUNT PASS (17
gates: 16 spares and one other, limit 30).

``make abstract-lane-a1`` then wrote the A1 lane's views, and ``make
handoff`` the hand-off views of the lane in both steppings (02:19 and
02:22: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF of each corner and
the SDC of each mode, with their SHA-256 sums, under
``build/handoff/A0/lane`` and ``build/handoff/A1/lane``).

4 The top
---------

``make NUM_CORES=10 build/flow_top/results/asap7/wde_top/base/6_final.gds``
(00:42) wrote the final lane's views one corner a session and took the top
through the rule of ``make signoff``, with the figures of run 038 at every
stage up to the global route (at 10 threads here, 8 there):

=======================  ==========  ==================================================
Stage                    Ended       Figures
=======================  ==========  ==================================================
synthesis                00:45
placement, repaired      00:55       199,013 um2 (74%)
clock tree               01:02       3,250 hold buffers; worst setup -1.72 ps, hold
                                     +0.06 ps in the flow's report
global route, repaired   01:19       overflow 0 on every layer, 7.88% of the
                                     resources; worst setup +0.28 ps; 560 hold
                                     buffers; 199,841 um2 (74%); 932,232 um of wire
=======================  ==========  ==================================================

The detailed route ran at 10 threads beside the A1 lane's sign-off (3 jobs,
10.5 GB). At 01:43, 24 minutes in and at 90% of its first iteration (13,564
markers, 29.4 GB), the kernel's memory killer ended the router (peak 30.4
GB), as it did in run 034 beside the same two runs. The command's next step,
``make signoff-top``, started the route again from its busy file at the
default 4 threads; it was stopped, and the top's route was started again at
02:09, once the A1 lane's sign-off had ended, by ``make NUM_CORES=12`` on the
same rule, with the router's processes given a lower claim on the memory
killer than the side runs.

The second detailed route (02:09 to 03:15, 12 threads, peak 32.4 GB) ended
after its 20th iteration with one marker, a metal spacing fault on M3
between ``VSS`` and ``fanout_126_0_7`` at (35.388, 110.717) um, as run 034's
route ended with one such fault beside ``fanout_129_0_7``
(``5_route_drc.rpt``). The router's log gave 22,104 violations after its
first iteration and 3,781 after its second; the marker reports of the
iterations numbered 2 to 20 hold 3,211, 181, 35, 25, 25, 3, 3, 2, 2, then 1
or 2 (report 14 is missing, report 1 was written over by the later route).

``route-top`` then went on to the threshold voltage swap
(``flow/scripts/eco_vt_swap.tcl`` at 12 threads on the extracted routed top:
worst setup +7.8 ps and worst hold -34.1 ps before it, 13 data drivers over
300 ps, no clock driver over 60 ps), which stopped with signal 11 inside the
timing engine's property lookup of a pin (``sta::Properties::getProperty``)
while it walked the paths under its setup margin. The rule set the routed
database aside as ``5_route.odb.incomplete``, and the next command of the
sequence, ``make signoff-top``, started the detailed route a third time from
the busy file; that route was stopped after 45 minutes, before it could
write over the finished route's database ``5_2_route.odb``. The finished
route's log was replaced by the stopped route's, so the figures above come
from its marker reports. ``5_route.odb`` was put back from the set-aside
copy (equal to ``5_3_fillcell.odb``), and ``make NUM_CORES=12
route-eco-top`` (04:17) stopped again at the same place. A copy of the
script that printed each path point named the first: the top-level port
``s_axis_tdest[1]``, where the ready cone's paths start. The lane's swaps
never met a port on a path under the margin. The script now passes over
top-level ports, which have no cell to swap (``flow/scripts/eco_vt_swap.tcl``),
and the copy with that change swapped 13 data drivers and 32 cells on 9
paths, worst setup +7.8 ps to +16.7 ps at SS (hold -34.1 ps at FF before the
hold listing), 45 swaps in all.

The steps of ``route-top`` after its detailed route then ran one at a time
in the recipe's order from 04:24 (``route-eco-top``, the two electrical
rounds, ``eco-cone-top``), so this run does not show ``make route-top``
ending with ``eco-cone-top`` in one command.

=====================  ==========  =====================================================
Step                   Ended       Figures
=====================  ==========  =====================================================
``route-eco-top``      04:27       45 threshold voltage swaps; hold listing of 116 pins
                                   for the first electrical round
electrical round 1     04:57       listing: 34 slew nets and 135 shift hold pins (37 of
                                   them under or beside a strap); first route among held
                                   wires 1,062 s with 33 router markers on 51 signal
                                   nets; marker passes 1 to 3 (364, 104 and 117 s) each
                                   left the same 2 markers; the step stopped there
                                   ("the router left markers after 3 passes", exit 2)
=====================  ==========  =====================================================

The two markers that the three passes kept are a cut spacing fault on V3 of
``_09942_`` at (57.096, 46.248) um, and a metal spacing fault on M3 between
``_00853_`` and ``VDD`` at (446.454, 194.653) um
(``5_7_electrical_route_3_drc.rpt``). Both nets are among the 423 nets that the
round's edits listed to route (``5_7_electrical_nets.txt``), and each
marker pass routed the same two nets again and left the same two faults.
Why the router does not move them was not read before this record was
written; the second electrical round, ``eco-cone-top``,
``final-top``, ``flat-hold-top``, the own checks of the top and
``signoff-top`` did not run. The routed top with its ECO databases is in the
build folder (``5_route.odb``, ``5_7_electrical_route.odb``), and
``make eco-electrical-repair-top`` resumes after the first route where the
folder survives.

5 What this run leaves open
---------------------------

- The top: the first electrical round's two markers, the rest of
  ``route-top`` (second round, ``eco-cone-top``), ``final-top``,
  ``flat-hold-top``, the own checks and ``signoff-top``. ``make route-top``
  did not run its steps after the detailed route in one command here.
- Stepping A1 at the top (``eco-top``, XOR, gate count, ``timing-ready-top``,
  ``signoff-top-a1``) and the top's hand-off views, which wait for the top.
- ``make signoff`` in one command from a clean checkout. Here the lane took
  2 h 5 min to its GDS, and the top 35 minutes to its global route, 66
  minutes of detailed route at 12 threads and 33 minutes for its swaps and
  first electrical round; the route lost to the memory killer and the swap's
  fault cost another 2 hours. Whether the whole command fits between two of
  the machine's stops is not known until it has run once without a fault.
