=====================================================================================
Runs A1-11 and A1-12: the A1 top's sign-off, and a repeater on lane 3's status bit 3
=====================================================================================

Run A1-11 is change 1 of stepping A1 on the routed A0 top of run 030
(``make eco-top``, ``runs/029-030-top-flat-hold.rst`` section 6). Its whole
sign-off failed on one slew pin. Run A1-12 is the same ECO with a repeater
from the top's spares on that net, made at its cause.

1 Sign-off of A1-11
-------------------

``signoff run signoff/wde_top_a1.toml --record -j 9`` (signoff 1.6d,
commit 88a64c3, about 2 h, DRC 7,080 s)::

    FAIL  electrical   7 of 13 items passed, 513 s
            fail slew/func/SS: 1 pins over; worst _74009_/A1 0.3734 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst _74009_/A1 0.3384 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst _74009_/A1 0.3215 ns (at most 0.32)
    OPEN  frozen       7 of 8 items passed, 548 s
            fail layer/M1: 1 changes: eco_ready_lane2_bit1_phase1 (VIA12 new at 18.819 276.867) [open: tool: ...]
    FAIL  ir           0 of 2 items passed, 1866 s
            fail drop/VSS: 4.0327 % (at most 2.5), 28.2 mV at u_lane_3 (250.716, 326.937)
            fail drop/VDD: 4.4659 % (at most 2.5), 31.3 mV at u_lane_6 (250.716, 108.873)
    PASS  drc          3 of 3 items passed, 7080 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail wde_lane: build/signoff/wde_lane_a1/report.json says OPEN [open: listed at the block's level]
    SIGNOFF FAIL wde_top_a1 (not signed off): 26 passed; failed: ir, electrical; open: frozen, levels

The IR item fails at the A0 top's figures for the A0 top's ``tool:`` cause
(``signoff/pending``); the A1 top had no pending row of its own for it at
the time, and has one since commit d3c707f.

2 Cause of the slew
-------------------

``_74009_`` (AO21x1) is the status reply's load of ``lane_status[51]``,
which is lane 3's ``lane_status[3]``. In A0 a tie cell inside the lane drives
that pin; change 2 drives it from the spare BUFx2 ``spare_22_buf`` of the
lane. The top routed the net in A0 from the lane's west pin (M4, x 70.0 um,
y 324.6 um) down the west column to ``_74009_`` at x 43.8, y 134.2 um, 216 um
with no repeater. The lanes' nets of bit 3, read with OpenSTA on the sign-off
database and its SS parasitics (``read_sdc constraints/wde_top_func.sdc``,
``get_property slew_max``):

=====  =================================  ============================  =============================
Lane   Farthest top load from the pin     Slew at the lane's pin, SS    Slew at the farthest load, SS
=====  =================================  ============================  =============================
0      99.2 um (repair buffer wire9707)   127.4 ps                      170.9 ps
3      216.4 um (``_74009_/A1``)          177.5 ps                      373.4 ps
4      148.5 um (``_58348_/A1``)          153.1 ps                      238.3 ps
5      71.3 um                            not read                      119.9 ps
6      61.9 um                            not read                      88.0 ps
=====  =================================  ============================  =============================

Lanes 1 and 2 reach repair buffers of A0 within 112 um; lane 7's load lies
124.7 um away. Only lane 3 is over the limit at any corner, and its load
sees 321.5 ps even at FF: the lane's BUFx2 drives both the lane's wire and
216 um of the top's.

3 Fix
-----

``flow/eco/top_ready_credit.tcl`` now ends change 1 with the status bit 3
nets: a net whose farthest top load lies further than
``ECO_STATUS_REPEAT_UM`` (180 um) from the lane's pin gets the free spare
buffer (``spare_*_buf``, BUFx2) nearest to the middle of that span, which
then drives all the net's top loads. Taking the two lanes' slews as a fixed
part and one that grows with the square of the length
(118.5 ps + 0.00545 ps/um2), 180 um gives about 295 ps, 25 ps under the
limit, and lane 4 (238.3 ps) keeps its net as it is. On run 030 the rule picks lane 3
alone: ``spare_149_buf`` at x 57.9, y 224.8 um, 5.6 um from the middle.
The gate count of change 1 grows by that buffer.

The first ``make eco-top`` with the repeater (commit 15638ca) aborted in
the detailed router after the edits::

    GuideProcessor::coverPins ... std::vector<std::unique_ptr<drt::frPinAccess>>::operator[] ... Signal 6 received

``access_points.py`` gave every cell on a rerouted net a pin access index
of its own, so that the router lands only on the chosen points. The lane
``u_lane_3`` is on the repeated net, and its pins have no M1 shape and no
stored access point (the router finds a block's points in its own pin
access, which the A1 route does not run), so the lane's new index held
nothing. Commit b04d6a4 keeps a block's index and gives the rerouted
block pin one point at the middle of its lowest shape (M4), reached from
outside the lane (west) and from above (VIA45).

4 Run A1-12
-----------

``make eco-top ECO_THREADS=4`` on the final database of run 030 (commit
b04d6a4 for the access points; the edits as committed in 8f4af25, whose
later change in commit b04d6a4's parent only orders the lanes by name and
words the summary line), then ``make gate-count-top``, ``make xor-top`` and
``make timing-ready-top``:

=======================  ==============================  ==============================
Figure                   A1-11 (88a64c3)                 A1-12 (b04d6a4)
=======================  ==============================  ==============================
edits                    18 count pins on 14 cells,      the same, and lane 3's status
                         1 spare inverter, 27 nets       load on spare_149_buf, 30 nets
access points            135 pins of 27 nets             152 pins of 30 nets, 1 of them
                                                         the lane's pin (M4)
router markers           3 on 2 nets; 0 after 1 pass     3 on 2 nets; 0 after 1 pass
corner faults            5 on M2 and M3, 0 on M4 to M6;  5 on M2 and M3, 0 on M4 to M6;
                         0 after 1 pass                  0 after 1 pass
time, peak memory        46 min, 6.7 GB                  47 min, 7.3 GB
gate count               15 (1 spare, 14 other)          17 (2 spare, 15 other)
XOR                      PASS, nothing below V1          PASS, nothing below V1
ready cone setup, SS     A0 +20.1, A1 +17.4 ps           A0 +20.1, A1 +17.4 ps
ready cone hold, FF      A0 +6.7, A1 +7.7 ps             A0 +6.7, A1 +7.7 ps
=======================  ==============================  ==============================

The gate count lists the repeater as a spare and ``_74009_`` as a cell whose
pin moved (``A1: lane_status[51] -> eco_status_u_lane_3_bit3``).

5 Flat timing of the A1 hierarchy
---------------------------------

``make flat-timing`` with the A1 top of run A1-12 and the A1 lane of run
A1-06 (their ``6_final.v`` and ``6_final.spef``, ``FLAT_OUT=build/flat/timing_a1``,
commit 9a4f168's files, 38 minutes, two sessions at a time, 8.0 GB each).
It passes in all four sessions:

===================================  ============================  ============================
Figure                               A0 (runs 022 and 030)         A1 (runs A1-06 and A1-12)
===================================  ============================  ============================
setup, func SS (all / top)           +9.5 / +19.9 ps               +9.5 / +17.4 ps
hold, func FF (all / top)            +6.5 / +6.5 ps                +5.8 / +6.5 ps
hold at lane inputs, FF              +8.1 ps (lane 4)              +8.1 ps (lane 4)
hold, shift SS / FF (all)            +8.8 / +6.5 ps                +8.8 / +5.8 ps
port registers, SS                   -23.2 / +29.9 ps              -23.2 / +29.9 ps
input registers ahead, SS / FF       15.9 / 25.0 ps                15.9 / 25.0 ps
lane input pins under 10 ps hold     5 at FF                       5 at FF
make flat-timing                     PASS (4 of 4 sessions)        PASS (4 of 4 sessions)
===================================  ============================  ============================

The A1 figure of all holds at FF, +5.8 ps, lies inside each A1 lane
(``u_lane_N.inside``), as in the A1 lane's own sign-off (+5.8 ps at FF,
run A1-06); the A0 lane reads +7.0 ps there. The top's setup falls by 2.5 ps, the ready cone's
change. The clock tree is the same, so the port registers' spread is too:
its late edge is set by 50 east registers of lane 2 (``g_east[2]``, 918.0 ps
against a mean of 888.1 ps) and its early edge near ``g_east[3]``'s
``east_row[201]`` (742.6 ps against 765.4 ps), as read from
``clock_arrival.txt`` of run 030's session at SS.

6 Sign-off of A1-12
-------------------

Three whole runs of ``signoff run signoff/wde_top_a1.toml --record``
(signoff 1.6d, through ``make signoff-top-a1``) were started on A1-12:

- The first (commit b04d6a4, ``-j 8``) was ended by the kernel's memory
  killer after 16 minutes, beside two flat timing sessions of 8 GB each:
  the sign-off's own process held 16.9 GB and its timing sessions 2.3 GB
  each. Its electrical check had passed (13 of 13 items).
- The second (commit 9a4f168, ``-j 8``, 2 h 1 min, DRC 7,276 s) gave
  SIGNOFF FAIL, 27 passed, failed: levels, open: frozen, ir. Every check
  passed but these three: frozen and ir stood open on their ``tool:`` rows,
  and levels read ``build/signoff/wde_lane_a1_release/report.json``, the A1
  lane's ``--release`` run, whose FAIL is that of its frozen ``tool:`` item
  under the release bar: the check found that run under ``build/signoff``,
  beside the configuration's own folder ``wde_lane_a1``. The release and
  probe runs were moved to ``build/release`` and ``build/signoff_extra``.
- The third (commit 755d945, ``-j 14``): 1 h 17 min, DRC 4,573 s, peak 21.2 GB: SIGNOFF OPEN, 27 passed, open: frozen, ir, levels, with every other check passing (electrical, DRC with no marker beyond the stock rules on 531 windows, LVS, routing, equivalence, the bench, setup +17.4 ps at SS and hold +6.5 ps at FF in both modes). Levels now reads build/signoff/wde_lane_a1/report.json, which says OPEN.

The repeated net, read as in section 2 on the third run's database and SS
parasitics: 141.9 ps at lane 3's pin (177.5 ps in A1-11), 188.7 ps at the
repeater's input, 147.9 ps at ``_74009_/A1`` (373.4 ps in A1-11), and +185.8 ps
of setup on the path from the lane through the repeater into
``u_status.reply_word[19]``.

7 Before and after
------------------

=====================================  ============================  ============================
Figure                                 A1-11                         A1-12
=====================================  ============================  ============================
sign-off verdict                       SIGNOFF FAIL, 26 passed       SIGNOFF OPEN, 27 passed
electrical                             FAIL, 1 pin (373.4 ps SS)     PASS (lane 3's load 147.9 ps,
                                                                     lane 4's 238.3 ps)
frozen M1 (``tool:`` row)              1 cut                         3 cuts
IR (``tool:`` row)                     4.47% / 4.03%                 4.47% / 4.03%
setup, SS / hold, FF (sign-off)        +17.4 / +6.5 ps               +17.4 / +6.5 ps
gate count, change 1                   15                            17
XOR                                    PASS                          PASS
flat timing of the A1 hierarchy        not run (last on A1-07)       PASS, 4 of 4 sessions
=====================================  ============================  ============================
