Run 035: the top's hold cells in the electrical ECO
===================================================

Run 034 left the top at its threshold voltage swaps (``5_route.odb``, the
copy of 07:09), because the hold ECO's detailed route of the whole top
stopped twice with DRT-1231 on scan enable pins that no new cell was near.
This run routes the hold cells among held wires instead: ``route-eco-top``
now only lists them (``flow/scripts/eco_hold.tcl``, both scan states at
every corner, 160 pins), and the first round of ``eco-electrical-top`` takes
the listing as it takes the flat hold listings (commit ``078d80b``). The
lane beside it is run 032's; the A1 lane ECO ran beside it at 4 threads.

1 Listing
---------

``eco-electrical-top`` with the hold listing, 8 threads::

    eco_electrical: shift fast, 173 hold pins under 10 ps, worst -22.0 ps
    eco_electrical: shift slow, 33 hold pins under 10 ps, worst -22.0 ps
    eco_electrical: shift typ, 30 hold pins under 10 ps, worst -14.1 ps
    eco_electrical: 26 slew nets, 187 of 187 shift hold pins
    eco_electrical: 319 new or resized cells
    eco_electrical: 532 nets to route

2 Routes among held wires
-------------------------

Three attempts, each from the same swapped database and the same listing:

============  ====================================================  ==============================================
Attempt       Route                                                 Result
============  ====================================================  ==============================================
1             20 router iterations (as in runs 027 to 031)          861, 67, 33, 33 markers after iterations 0 to
                                                                    4; the fifth (stubborn tiles) grew to 35 GB
                                                                    and had moved 33 to 29 after 12 minutes, when
                                                                    it was stopped (the lane's sign-off beside it
                                                                    had been stopped by a memory guard)
2             4 iterations, then 2 marker passes                    33, 20, 12 markers; stopped by the flow
                                                                    ("the router left markers after 2 passes")
3             new cells kept off the M7 straps, 4 iterations, 3     25, 14, 12, 8 markers; stopped by the flow
              marker passes (commit ``faba5a7``)
============  ====================================================  ==============================================

Attempt 2's first route took 42 minutes (the first iteration 16), each
marker pass 10 to 15 minutes. In attempt 2 every marker of the last pass lay
at a cell under an M7 supply strap, where the grid's via stacks from the M2
rails to M7 close M3 at every rail: the new hold cells ``shift_hold16612``
and ``shift_hold16661`` sat under the straps, and ``net4569`` shorted to a
strap on M7 and to lane 3 on M6. Attempt 3 kept every new and resized cell
off the straps (hard placement blockages over them during legalisation; a
trial on the swapped top moved five buffers off the straps by at most
0.8 um), which took the markers of the last pass from 12 to 8. They remain
on five nets::

    Short  VDD, u_lane_3 (M6), VSS (M7), obstruction   net4569
    Short  VSS                                        shift_hold_net16589, shift_hold_net16545, _14642_
    Spacing VDD                                       shift_hold_net16638

Each of the four signal shorts overlaps by 2 nm the VIA23 of a via stack
under an M7 strap (for example VSS at x 24.408 to 24.952 um, the stack's
VIA23 from x 24.496 um), and the router reports for each of these nets a
landing off its access point. ``net4569`` runs from the repeater
``wire4570`` (north of lane 3) to ``output3087`` (south of it); in the
swapped database it crossed lane 3 on an M7 track at x 153.17 um, and the
ECO resized ``output3087`` from BUFx2 to BUFx3, which sent the net to be
routed again. In all three routes the router then took it across the lane
beside the VSS strap at x 154.0 um.

The cause is not found. One reading, not checked: the route among held
wires runs pin access only on the nets that it routes, and the access
points it picks beside a via stack cannot be left without touching the
stack. The remedy is not built yet.

3 The hold cells by a detailed route of the whole top
----------------------------------------------------

As a comparison, ``apply_hold.tcl`` (the lane's way, 178 BUFx2 on the 160
listed pins) with its access retry was run on the same swapped database at
8 threads, beside the A1 lane's sign-off and CI. The first iteration
stopped with DRT-1231 on ``u_parser.command[494]/SE`` as in run 034; the
retry destroyed the wires of ``fanout_124_0_30`` and started the route
again, and the kernel ended the router 30 minutes later (``Killed``, status
137), its peak at 30.8 GB. It was started again alone at 12 threads and stopped after 3 minutes,
to give the machine to the trial below; it has not run to its end.

A trial marker pass routed again, with attempt 3's database as input, every
signal net that has a wire within 1.5 um of one of attempt 3's 8 markers.
There were 476 nets, and the pass ran at 12 threads and 4 iterations, 20
minutes. It left 16 markers on 9 nets (12 shorts with the supply nets, one
with lane 3), ``net4569`` among them, and 1,729 of its 3,052 V1 landings off
their access points. Routing the markers' neighbourhoods again is therefore
not the remedy. The trial's scripts are not part of the flow.

4 State
-------

The top stands at run 034's swapped database. No electrical round, no cone
ECO, no final stage and no sign-off has run on the current RTL's top.
