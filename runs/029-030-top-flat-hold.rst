Runs 029 and 030: the top's whole sign-off, and hold at the lane inputs as flat timing reads it
==============================================================================================

Run 029 is the routed top of run 028 with one net routed again by the
electrical ECO's M4 to M6 corner pass (``runs/027-029-top-electrical-eco.rst``,
section 7). This record gives its whole sign-off, its flat timing, and run
030, which adds a round of the electrical ECO for the lane input pins and
the late port registers that flat timing lists.

1 Whole sign-off of run 029
---------------------------

``signoff run signoff/wde_top.toml --record -j 11`` (signoff 1.6d, commit
2053f6f, 1 h 35 min) on the final database of run 029::

    PASS  routing      6 of 6 items passed, 2501 s
    PASS  drc          3 of 3 items passed, 5668 s
            note: the deck ran on 531 of the die's 2655 windows; --seed draws others
            note: 485873 markers lie in 17 rules that stock blocks break too, and are not judged
    OPEN  ir           0 of 2 items passed, 1640 s
    SIGNOFF OPEN wde_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ==========================================================
Figure                      Run 029 (sign-off)
==========================  ==========================================================
setup, func SS              +20.8 ps, ``s_axis_tdest[1]`` into a credit count of lane 5
hold, func and shift FF     +6.5 ps, a holder's scan path
hold, shift SS              +9.5 ps, ``scan_in[3]`` into a holder
slew, worst pin             300.0 ps at SS (limit 320)
clock slew at TT            51.5 ps (limit 60)
port skew at SS             36.4 ps (limit 55.6)
IR drop                     4.47% VDD, 4.03% VSS (``tool:`` row; check-ir-top stands in)
==========================  ==========================================================

The only open item is the IR row, whose reason starts with ``tool:`` in
``signoff/pending``; it was tried again here and reads as in run 028.

2 Flat timing of run 029
------------------------

``make flat-timing`` sessions (one mode and corner a session, the lanes of
run 022), with the code of commit 985b486. The first pair of sessions ran
out of memory beside the sign-off (the kernel ended the FF shift session),
so the rest ran one or two at a time.

==============  ===============  ==================================  =========================
Session         Setup all / top  Hold all / top                      Port registers (top)
==============  ===============  ==================================  =========================
func SS         +9.5 / +20.7     +13.8 / +13.8                       -23.3 / +30.7 ps (FAIL)
func FF         +246.0           -4.0 (lane 4, 7 endpoints) / +6.5   -29.7 / +19.0 ps
shift SS        met              -9.5 (lane 7, 1 endpoint) / +9.5    -23.3 / +30.7 ps (FAIL)
shift FF        met              -14.1 (lane 7 and 4, 9) / +6.5      -29.7 / +19.0 ps
==============  ===============  ==================================  =========================

The top's own paths meet hold in every session, as at sign-off. The misses
lie at lane inputs: lane 4's link inputs (``lnk_data``, ``lnk_user``,
``lnk_kind``) by up to 4.0 ps at FF, and lane 7's ``scan_in[7]`` and
``scan_in[6]`` by 14.1 and 7.6 ps at FF (9.5 ps at SS).

Cause. The worst lane 4 path at FF runs from ``lnk_data[126]`` of the
fifth holder (clock at 467.9 ps) through seven BUFx2 inside the lane to
``u_link_fifo.in_data[126]``, whose clock arrives at 584.5 ps late, about
272 ps of it inside the lane from its clock pin. The lane's timing views
are written from ``constraints/wde_lane_abstract.sdc``, which applies no
derate, so the view's hold arc for that pin holds the lane's clock path at
its nominal delay, and the top's constraints derate cell and net delays
alone (``constraints/wde_clock.tcl``), not a view's check arcs. Flat timing
derates the capture path late by 5% (some
14 ps here) and the lane's data path early (about 3 ps), which is the gap
between the top's +6.5 ps or more and the flat -4.0 ps.

Fix. Each session now writes the lane input pins with less than
``FLAT_HOLD_MARGIN`` (10 ps) of hold slack into ``lane_input_hold.txt`` in
the electrical ECO's listing form, one BUFx2 (about 10 ps at FF) for each
10 ps short of the margin, the pin found as the lane's hierarchical input
pin on the path (``flow/checks/flat_timing.tcl``): 46 pins at func FF, 66
at shift FF, 2 at shift SS, none at func SS.

3 Late port registers and the tree's delay cells
------------------------------------------------

The 18 registers over the plan's 30 ps at SS are east registers of lane 2
(``g_east[2].u_east.east_row``), at most 918.9 ps late against a mean of
888.2 ps. A session of the top with the lanes' views traced their clock:
every one sits on ``clkbuf_leaf_13_clock_east_2`` or
``clkbuf_leaf_14_clock_east_2``, each behind one BUFx2_ASAP7_75t_L delay
cell of the tree's balance (``clock_delay11004``, ``clock_delay11003``,
27.8 ps at SS with the derate). ``flow/checks/flat_clock.tcl`` now lists,
for each port register more than 30 ps late, the nearest ``clock_delay*``
cell above it within six cells, for a swap from the L to the SL flavour,
which keeps the footprint and pins (the two LEF macros differ only in
their threshold voltage layers), so the wires stay
(``clock_swaps.txt``; both SS sessions listed these two cells).

4 Run 030: the round on run 029
-------------------------------

``make flat-hold-top`` runs the four sessions, applies the swaps
(``make clock-swaps-top``, ``flow/wde_top/clock_swaps.tcl``), runs the
electrical ECO with the lane input lists joined to its own listing
(``ECO_FLAT_HOLD``) and then ``make final-top``; the top's final step in
``signoff.mk`` ends with it. Run 030 ran its steps after the sessions
above, in a worktree of commit 985b486 with a build folder of its own, since
the sign-off of section 1 read the main one:

==========================  ========  ==================================================
Step                        Time      Result
==========================  ========  ==================================================
clock swaps                 10 s      ``clock_delay11004``, ``clock_delay11003`` to BUFx2_ASAP7_75t_SL
listing (3 shift, func SS)            the top's own listing: 1 pin under 10 ps
                                      (``u_ready.s_axis_tready``, +8.7 ps at FF), left
                                      for its 21.8 ps of func setup; with the flat lists
                                      66 pins: lane 4 39, lane 5 10, lane 6 8, lane 7 7,
                                      lane 2 2
edits                                 76 BUFx2 (lane 7's ``scan_in[7]`` 3), 142 nets
first route, 8 threads      353 s     0 router markers
corner check                          2 faults on M3 (``lnk_data[591]``, ``net661``),
                                      0 on M4 to M6
corner pass 1               157 s     127 blockages, 0 router markers
check again                           0 faults on M2 and M3, 0 on M4 to M6
whole stage                 30.5 min  peak 5.5 GB
final-top                   16 min
==========================  ========  ==================================================

5 Flat timing of run 030
------------------------

The four sessions on run 030's final netlist and parasitics (commit
bf372e0), one or two at a time beside other runs:

==============  ===============  ===============  =========================  ========
Session         Setup all / top  Hold all / top   Port registers (top)       Verdict
==============  ===============  ===============  =========================  ========
func SS         +9.5 / +19.9     +13.0 / +13.0    -23.2 / +29.9 ps           PASS
func FF         +245.0           +6.5 / +6.5      -29.7 / +19.0 ps           PASS
shift SS        met              +8.8 / +8.8      -23.2 / +29.9 ps           PASS
shift FF        met              +6.5 / +6.5      -29.7 / +19.0 ps           PASS
==============  ===============  ===============  =========================  ========

Every session ends with 0 failed figures. The lane inputs' worst hold is
+8.1 ps at FF (lane 4's ``lnk_kind[0]``) and +10.1 ps on lane 7's scan
inputs; 5 (func) and 6 (shift) lane input pins stay under the 10 ps margin
and would be listed by another round. The swaps moved the late edge of the
port registers from +30.7 to +29.9 ps at SS, 0.1 ps inside the window: far
less than a faster flavour of the two 27.8 ps cells was expected to give;
which registers now set the late edge, and how much the two cells gained,
was not read. The stream input registers sit 15.9 to
25.0 ps ahead of the other port registers (plan: 40 ps).

6 Change 1 of A1 on runs 029 and 030
-------------------------------------

``make eco-top ECO_THREADS=4`` ran on each final database, followed by
``make gate-count-top``, ``make xor-top`` and ``make timing-ready-top``:

=======================  ==============================  ==============================
Figure                   A1-10 (on run 029, 2053f6f)     A1-11 (on run 030, 88a64c3)
=======================  ==============================  ==============================
time                     38 min (peak 6.7 GB)            46 min (peak 6.7 GB)
router markers           3 on 2 nets; 0 after 1 pass     3 on 2 nets; 0 after 1 pass
corner faults            5 on M2 and M3; 0 after 1 pass  5 on M2 and M3, 0 on M4 to M6;
                         (M2 and M3 read alone)          0 after 1 pass
gate count               15 (1 spare, 14 other)          15 (1 spare, 14 other)
XOR                      PASS, nothing below V1          PASS, nothing below V1
ready cone setup, SS     A0 +20.9, A1 +17.2 ps           A0 +20.1, A1 +17.4 ps
ready cone hold, FF      A0 +7.7, A1 +7.6 ps             A0 +6.7, A1 +7.7 ps
=======================  ==============================  ==============================

The first try on run 030 (commit bf372e0) stopped in its first corner pass:
with the corner check now reading M4 to M6 too, its files were named
``eco_corner_$pass_low.txt`` in the shell, where ``$pass_low`` is an empty
variable, so the faults went to ``eco_corner_.txt`` and the pass found no
nets to route (FLW-0962). Commit 88a64c3 writes ``${pass}``.

7 Whole sign-off of run 030
---------------------------

``signoff run signoff/wde_top.toml --record -j 11`` (signoff 1.6d, commit
bf372e0, 1 h 49 min beside the flat sessions and change 1 of A1) on the
final database of run 030::

    PASS  routing      6 of 6 items passed, 3350 s
    PASS  drc          3 of 3 items passed, 6516 s
            note: the deck ran on 531 of the die's 2655 windows; --seed draws others
            note: 485878 markers lie in 17 rules that stock blocks break too, and are not judged
    OPEN  ir           0 of 2 items passed, 1995 s
    SIGNOFF OPEN wde_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

8 Before and after
------------------

=====================================  ============================  ============================
Figure                                 Run 029                       Run 030
=====================================  ============================  ============================
sign-off verdict                       SIGNOFF OPEN, 28 passed       SIGNOFF OPEN, 28 passed
sign-off setup, func SS                +20.8 ps                      +20.0 ps
sign-off hold, FF (both modes)         +6.5 ps                       +6.5 ps
sign-off hold, shift SS                +9.5 ps                       +8.8 ps
sign-off IR drop (``tool:`` row)       4.47% / 4.03%                 4.47% / 4.03%
flat hold at lane inputs, FF           -14.1 ps (9 endpoints)        +8.1 ps
flat hold at lane inputs, SS           -9.5 ps (1 endpoint)          above +10 ps
flat port registers, SS                -23.3 / +30.7 ps (18 over)    -23.2 / +29.9 ps
make flat-timing                       FAIL (3 of 4 sessions)        PASS (4 of 4 sessions)
A1: gates, XOR, ready cone SS          15, PASS, +17.2 ps            15, PASS, +17.4 ps
=====================================  ============================  ============================

The ``flat-timing`` row left ``signoff/pending``. Open at the top: the IR
row (``tool:``), the ready cone's 100 ps (+20.0 ps), the input taps' planned
40 ps (15.9 to 25.0 ps measured).
