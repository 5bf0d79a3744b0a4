Run 031: the ready cone's hold delay moved to the short paths
==============================================================

Run 031 is the routed top of run 030 with one more routed ECO,
``make eco-cone-top`` (``flow/wde_top/cone_hold.tcl``), which takes the
resizer's hold cells off the ready cone's decode nets and puts the delay
that hold still needs on the short paths' own pins. The plan asks for
100 ps of routed setup slack in the ``s_axis_tready`` cone in A0, because
change 1 of stepping A1 lands there; run 030 signed off with +20.0 ps.

1 Cause
-------

Setup at SS and hold at FF of every path from ``s_axis_tvalid`` and
``s_axis_tdest`` were read with OpenSTA on run 030's final database and
extraction (``6_final.spef``, constraints ``wde_top_func.sdc``, the kit's
SS and FF libraries, the lane's views), one corner a session. The worst
setup path of run 030's sign-off::

    550.0  1455.0 v input external delay
     25.5  1486.8 v input540/Y (BUFx2_ASAP7_75t_L)
     30.4  1517.2 v hold12739/Y (BUFx2_ASAP7_75t_L)
     42.1  1559.3 v _69733_/Y (OR3x1_ASAP7_75t_SL)
     47.7  1607.0 v _69734_/Y (OR3x1_ASAP7_75t_L)
     92.0  1699.0 v hold13919/Y (HB4xp67_ASAP7_75t_L)
     39.7  1738.6 ^ _69735_/Y (NAND2x1_ASAP7_75t_SL)
     ...
           1808.4 ^ u_ready.g_lane_credit[5].u_count.count[2]$_SDFFE_PN1P_/D
            19.9   slack (MET)

Every credit count's worst path crossed one HB4xp67 of the resizer on its
lane's decode of ``s_axis_tdest`` (hold13919 for lane 5, hold13877 for
lane 0, hold13844 for lane 7 and so on), 89.5 to 117.3 ps at SS, and paths
of ``s_axis_tdest[1]`` also the BUFx2 hold12739 (30.1 ps) behind the port
buffer. The resizer put each cell at the driver of the failing min path,
so the long paths of the same net carry it. At FF the same cells add only
29 to 46 ps, since an HB4xp67 is 2.7 times slower at SS than at FF.

The ready register itself is bounded by its logic as well: with the hold
cells disabled in the timing, its worst path from ``s_axis_tdest[3]`` runs
through nine gates (INV, AND4, AND2, AOI21, AND2, AO221, AOI21, AND5,
AND4, 314 ps from the port) and keeps +67.7 ps. The plan's 100 ps there
needs a cone in which the late inputs enter at the last gates, which
synthesis did not build; that is an RTL change, not made here.

2 Fix
-----

``cone_hold.tcl`` runs in two sessions on the routed top and its
extraction:

- SS: the resizer's hold cells (``hold<number>``) on paths from the two
  inputs under 100 ps of setup, and the setup slack of every input pin on
  their min paths with those cells out (their paths through the cells less
  the cells' delay, and their worst path around them).
- FF: each min path through the cells whose slack less the cells' delay
  falls under 10 ps (the electrical ECO's margin) gets BUFx2 cells (about
  10 ps each at FF) on the input pin after the last removed cell with the
  most setup slack, which is where the short path leaves the long ones.

``eco_electrical.tcl`` then takes the cells out (their loads move to their
input nets), inserts the BUFx2 cells as ``cone_hold``, and the electrical
ECO's route among held wires routes the 87 nets. ``route-top`` runs the
step after the electrical ECO's rounds (``TOP_CONE_ECO``).

::

    cone_hold: 246 paths under 100 ps at SS, 17 resizer hold cells on them, setup slack of 286 pins
    cone_hold: _73888_/A 34.2 ps short, 4 BUFx2, setup slack there 179.7 ps without the cells, 71.7 ps after
    cone_hold: 17 cells out, 66 BUFx2 on 40 pins for 26 endpoints under 10 ps
    eco_electrical: 66 new or resized cells
    eco_electrical: 87 nets to route

None of the 40 pins is a register's D pin: each lies inside the cone,
where the short path enters.

3 Route
-------

Eight threads. The first route (489 s) left 7 router markers on 8 nets,
which one marker pass cleared. The corner check then found 9 corners under
20 nm on M2 and M3, and the first corner pass, with 991 blockages of 4 nm
over the faults and the held line ends near them, left 11 router markers
on 8 nets in the input region (a short and end-of-line spacings on M2 and
M3 at x 20 to 22 um, y 264 to 284 um), where the recipe stopped. The
corner passes now route the nets of any marker that they leave once more
without blockages: resumed with ``make eco-electrical-repair-top``, the
marker pass was clean and the corners fell from 4 to 2 to 1 to 1, but the
last one moved between three places of one repeater net of the cone
(``net4424``: x 40.8, 22.2 and 20.5 um) and the fourth pass ended with one
fault. Each corner pass now keeps the blockages of the passes before it;
resumed again, the second pass left no corner fault on M2 to M6 and no
router marker. The fill step writes every pin's access points again
(3,952 connected signal pins without one, the lanes' macro pins, as in
runs 025 and 028).

4 Result
--------

Read as in section 1 on the final database of each run.

=================================  ==========================  ==========================
Figure                             Run 030                     Run 031
=================================  ==========================  ==========================
ready cone setup at SS, worst      +19.9 ps (lane 5 count)     +59.6 ps (lane 7 count)
ready register setup at SS         +20.1 ps                    +65.4 ps
ready cone hold at FF, worst       +6.7 ps (ready register)    +8.0 ps (lane 1 count)
resizer hold cells on the cone     17 under 100 ps             2 (paths at +75.0 ps)
new BUFx2 cells                    none                        66 on 40 pins
=================================  ==========================  ==========================

The cone's worst setup went from +19.9 to +59.6 ps at SS. The plan's
100 ps stays open: the ready register's own logic keeps +65.4 ps, and the
credit counts of lane 7 need 34 ps of hold delay at FF on paths that share
pins with their long ones (the worst, ``_73888_/A``, was estimated at
+71.7 ps and reads +59.6). Two resizer cells (hold13890 and hold13898)
stay, on paths that were over 100 ps before the edit and read +75.0 ps
after it; a second round would take them out but would not move the worst
figure.

5 Flat timing
-------------

``make flat-hold-top`` on run 031 ran the four flat sessions (the lanes of
run 022, ``build/flat/hold``). Its ECO round was not run: the sessions
list the same lane input pins under the 10 ps margin as on run 030 (5 in
func, 6 in shift at FF, worst +8.1 ps, all passing), and a round would
have delayed the sign-off past the working session. The process was ended
once all four sessions had written their listings, which cut the func SS
session after its slack lines and before its clock lines; the shift SS
session gives the port registers from the same tree.

==============  ================  ===============  ====================================
Session         Setup all / top   Hold all / top   Port registers (top), SS
==============  ================  ===============  ====================================
func SS         +9.5 / +30.1      +13.1 / +13.1    (cut before its clock lines)
func FF         +254.3            +6.5 / +6.5
shift SS        met               +8.8 / +8.8      -23.2 / +29.9 ps about the mean
shift FF        met               +6.5 / +6.5
==============  ================  ===============  ====================================

The top's worst setup in flat timing rose from +19.9 ps (run 030) to
+30.1 ps; the lanes' own paths (+9.5 ps) are unchanged. Lane inputs keep
+8.1 ps of hold at FF (lane 4), as in run 030.

6 Whole sign-off of run 031
---------------------------

``signoff run signoff/wde_top.toml --record -j 8`` (signoff 1.6d, commit
4b0a6eb, 2 h 2 min beside the A1 ECO and, for its first 15 minutes, the
release clone's lane ECO; 19.3 GB)::

    OPEN  ir           0 of 2 items passed, 2212 s
            fail drop/VDD: 4.4666 % (at most 2.5), 31.3 mV at u_lane_6 (250.716, 108.873) [open: tool: ...]
    PASS  routing      6 of 6 items passed, 3599 s
    PASS  drc          3 of 3 items passed, 7280 s
            note: the deck ran on 531 of the die's 2655 windows; --seed draws others
    SIGNOFF OPEN wde_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ==================================  ==================================
Figure                      Run 030 (sign-off)                  Run 031 (sign-off)
==========================  ==================================  ==================================
setup, func SS              +20.0 ps, a credit count of lane 5  +30.1 ps, parser to status register
ready cone setup, SS        +20.0 ps                            +59.6 ps (a credit count of lane 7)
ready register setup, SS    +20.1 ps                            +65.4 ps
hold, func and shift FF     +6.5 ps, a holder's scan path       +6.5 ps, the same path
ready cone hold, FF         +6.7 ps                             +8.0 ps
clock slew at TT            51.5 ps                             51.5 ps
IR drop                     4.47% VDD, 4.03% VSS                4.47% VDD, 4.03% VSS
cell area                   9,057.07 um2                        9,060.26 um2
verdict                     SIGNOFF OPEN, 28 passed, IR open    SIGNOFF OPEN, 28 passed, IR open
==========================  ==================================  ==================================

The IR item is the ``tool:`` row of ``signoff/pending``, tried again here
with the same figures. The cone's figures are the sign-off's own
endpoint slacks (``timing/func/SS/sta.tsv``), which agree with section 4.

7 Change 1 of A1 on run 031 (run A1-13)
---------------------------------------

``make eco-top`` (4 threads, 55 min, 7.4 GB) on the final database of run
031 with the A1 lane of run A1-06::

    eco: ready cone of 190 cells, 29 of them private
    eco: 18 count pins and 1 status loads moved on 15 cells, 1 spare inverters, 1 spare repeaters, 30 nets touched
    eco: 3 router markers, 2 signal nets in them
    eco: 0 router markers, 0 signal nets in them
    eco: 0 held nets had router wires, 0 held nets differ from A0

The cone is 12 cells smaller than on run 030 (202), since the resizer's
hold cells left it. None of the 18 moved pins belongs to a cone hold cell,
and the moves are those of run A1-12. One marker pass and one corner pass (7 corners under
20 nm on M2 and M3, then none on M2 to M6). ``make gate-count-top``:
17 gates (2 spares, 15 others), limit 30, PASS. ``make xor-top``: no
difference below V1, PASS. ``make timing-ready-top`` (the ready register,
one corner a session):

==========================  ===============  ===============  ===============  ===============
Ready register              Run 030 (A0)     Run A1-12 (A1)   Run 031 (A0)     Run A1-13 (A1)
==========================  ===============  ===============  ===============  ===============
setup at SS                 +20.1 ps         +17.4 ps         +65.4 ps         +64.8 ps
hold at FF                  +6.7 ps          +7.7 ps          +10.2 ps         +11.6 ps
==========================  ===============  ===============  ===============  ===============

``make flat-timing`` of the A1 hierarchy (A1-13 with the A1 lane of run
A1-06, ``build/flat/timing_a1``) passes in all four sessions: setup at SS
+9.5 ps in the lanes and +30.0 ps at the top, hold at FF +5.8 ps inside
the A1 lane (as in its own sign-off) and +6.5 ps at the top, lane inputs
+8.1 ps, port registers -23.2 / +29.9 ps about their mean at SS. A first
attempt was ended unfinished together with the release clone's run, which
had been started from the same process group. ``make handoff`` wrote the
views of runs 031 and A1-13, with LEF and Liberty written again from the
new databases. The whole sign-off of A1-13 was not run.
