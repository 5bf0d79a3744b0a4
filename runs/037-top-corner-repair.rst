Run 037: the top's electrical ECO through its corner repair
=========================================================

Run 036 stopped in the first electrical round's corner repair, on four
shorts of held net ``_07282_`` (its driver under an M7 strap pair) with the
VDD via stacks, left by the marker pass that routed the net again after
corner pass 1. This run changes the corner repair of
``eco-electrical-repair-top`` (``flow/wde_top/top.mk``) step by step, each
time from the database where the attempt before it stopped. Every route
ran at 8 threads (``make NUM_CORES=8``) on the swapped database of run 034
and the listing of run 035 (``5_7_electrical.txt``), beside CI at 8 threads
for about 30 minutes at a time.

1 Changes
---------

=======  ========  =============================================================
Commit   Step      Change
=======  ========  =============================================================
db470c5  a         in the corner passes and their marker passes, a held net that
                   the ECO has not routed and that has a pin under or within
                   1 um of an M7 strap keeps its wires when a marker names it
                   (``strap_held_nets`` in ``flow/eco/held_route.tcl``)
4e7f701  b         a corner fault at the same place as in the pass before routes
                   both nets again with no blockage between them (the A1 lane's
                   rule, ``corner_check.py --previous``); the nets of each corner
                   pass join the routed list; ``ECO_ELEC_CORNER_FIRST`` resumes
                   a stopped repair at its pass
1fc1257  c         a corner pass gets up to three marker passes, and a resumed
                   repair starts with the stopped pass's markers
ede373f  d         line-end patches (``flow/eco/corner_patch.py``) for the M2 and
                   M3 faults between staggered line ends on neighbouring tracks,
                   after a failing check and before the pass routes what is left
=======  ========  =============================================================

2 Attempts
----------

Attempt 1 (step a, ``make NUM_CORES=8 eco-electrical-route-top``, from
02:16): the first route and its marker passes repeated run 036's (27, then
2, then 0 router markers; first route 38 minutes).

==============  =============================================================
Corner pass     Result
==============  =============================================================
check 1         53 faults on M2 and M3, none on M4 to M6
pass 1          5,972 blockages; 176 router markers against blockages alone;
                held nets ``_07282_``, ``_23212_``, ``fanout_131_0_10``,
                ``fanout_4_0_5``, ``net4760`` and ``net5429`` kept their
                wires; 49 markers on 27 nets; its marker pass left 0
check 2         27 faults
pass 2          9 markers on 6 nets (``fanout_127_0_4`` and ``fanout_50_0_1``
                kept their wires); its marker pass left 0
check 3         17 faults; the flow was stopped in pass 3
==============  =============================================================

Step a did what run 036 lacked: ``_07282_`` kept its wires and no marker
pass of this run left a short at a stack. The faults fell slowly, and 9 of
the 17 lay at the same place in checks 2 and 3 (``_14740_``,
``fanout_18_0_1``, ``fanout_48_0_10``, ``fanout_51_0_14`` among them),
each 18 nm from a held line end on the neighbouring track.

Attempt 2 (steps a and b, ``eco-electrical-repair-top
ECO_ELEC_CORNER_FIRST=3`` on attempt 1's database after pass 2): check 3
paired the 9 repeats. Pass 3 laid 11,370 blockages (301 beside pins), gave
220 markers against blockages alone and 24 on 19 nets, and its one marker
pass left one M3 short of ``_26970_`` and ``net4414``. The flow stopped.

Attempt 3 (steps a to c, resumed at pass 3 on that database): the marker
pass left 0. Check 4 found 17 faults, none at a place of check 3. Pass 4
(13,937 blockages, 122 beside pins; 383 markers against blockages alone,
25 on 18 nets, 0 after its marker pass) left 12 at check 5. Pass 5's route
left 2 router markers that named only held nets with pins under straps
(``_29324_``, ``fanout_66_0_2``, ``net7079``), and ``top_route.tcl``
stopped with FLW-1016 (05:10), as it must when a marker names no net to
route again.

3 The faults
------------

Every fault of checks 3 to 5 has the same form: two line ends on
neighbouring M2 or M3 tracks, 18 nm apart across the tracks, whose ends
are staggered by 0 to 3 nm along them, so that the corners are 18 nm apart
in one axis and under 20 nm (the technology LEF's CORNERSPACING) in the
other. The router keeps no corner spacing to held wires, and routing one or
both nets again moved such faults to other line ends rather than ending
them (17, then 17 new ones, then 12).

Step d mends them without a route: one of the two line ends is extended
along its track until the ends overlap by 1 nm, which leaves plain 18 nm
spacing (the layer's SPACING), as a RECT patch of the net's wire, where
the patch keeps 31 nm end to end (LEF58_SPACING ENDTOEND), 18 nm across
and the corner spacing to every other net's shape. Run alone on the
database after attempt 2's pass 3 (the one short still in it), it read 18
faults on M2 and M3 and patched all 18 (3 min 41 s); ``corner_check.py``
on the patched copy then gave CORNER PASS on M2 and M3 (569 nets). Neither
the router's checker nor the sign-off's DRC has judged a patched database.

4 Attempt 4
-----------

Steps a to d (``eco-electrical-repair-top ECO_ELEC_CORNER_FIRST=3``,
07:42 to 08:08, on attempt 2's database after pass 3 and its marker file):
the marker pass left 0 router markers; check 4 found 17 faults on M2 and
M3 (none on M4 to M6); ``corner_patch.py`` patched all 17 and left none;
the check after it gave CORNER PASS on M2 and M3 (577 nets) and on M4 to
M6 (575 nets), and so did the final check. The fill step placed the fill
cells, ran pin access (its log reports 3,952 connected signal pins without
an access point, a figure not compared with earlier runs) and wrote the
round's database to ``5_route.odb``. The first electrical round of the
current RTL's top has thus ended with no router marker and no corner fault
under the corner check; the router's checker and the sign-off's DRC have
not yet judged it.

5 Second round
--------------

``eco-electrical-top`` (08:08 to 08:48) listed, on round 1's database, 5
slew nets (output buffers ``output3089``, ``output3094`` and
``output3095`` at 310.9 to 326.2 ps and wire repeaters ``wire16745`` and
``wire16760`` at 343.2 and 360.0 ps, func and shift at SS) and 9 shift hold
pins, 8 of them under or beside a strap. The edits made 26 new or resized
cells (3 pins of cells resized in place kept their wires) and 37 nets to
route. The route (12 minutes) left no router marker; the corner check
found 1 fault on M2 and M3, which ``corner_patch.py`` patched, and the
check then passed on M2 to M6. The fill step wrote ``5_route.odb``
(3,952 connected signal pins without an access point, as in round 1).

6 State
-------

``eco-cone-top`` started at 08:48 on round 2's database. Its logs, read
while it ran, gave: 15 of the resizer's hold cells on the ready cone's decode
nets taken out, delay put on 30 cone pins with 40 new cells, 62 nets routed
among held wires with 5 router markers on 8 nets, which one marker pass
cleared; the corner check then found 13 faults on M2 and M3, all of them
staggered line ends, which ``corner_patch.py`` patched, and the corner check
passed on M2 to M6. The step's fill and its exit status were not read.

The machine was then replaced, and its build folder, with every database and
log of runs 034 to 037, was lost before ``final-top`` ran. None of
``final-top``, ``flat-hold-top``, the own checks or ``signoff-top`` has a
result on this top. Logs of attempts 1 to 4, of round 2 and of the cone step
were read from ``build/flow_top/logs`` and the make logs of each step before
the loss. The top is laid out again from the committed files by ``make
signoff`` (run 038).
