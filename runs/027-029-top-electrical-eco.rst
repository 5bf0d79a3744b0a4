Runs 027 to 029: the top's electrical ECO with both kinds of fix
=================================================================

Run 027 takes the routed top of run 025 (``5_8_regrid.odb``, run 024 with
the supply grid of ``make regrid-top``) through the electrical ECO with
slew repeaters and shift hold cells together, then ``make final-top``, and
judges the result with a whole sign-off run. Run 026 had routed the hold
cells alone and left two M2 shorts and three corner spacings; its run of
both kinds was ended by the kernel for memory. This run had the machine's
memory to itself for its routes and ran them at 8 threads.

1 Listing and edits
-------------------

The listing of run 026 was taken as it stood, since its input is the same
database: 28 nets with a pin over 300 ps at SS (21 ``scan_out`` port nets,
six ``lane_status`` nets, one fanout net) and 67 shift hold pins (at FF
``u_lane_6/scan_in[16]``, ``[15]``, ``[14]``, ``[5]`` and 63 pins under
the 10 ps margin; at SS ``spare_405_flop/SI``). The edits were the same as
in run 026's first run: ``repair_design`` put 72 repeaters on the 28 nets
and resized 20 cells, 72 BUFx2 went in front of the 67 hold pins, and
legalisation moved only those 164 new or resized cells. 259 nets were to
be routed.

2 First run: a script changed under its session
-----------------------------------------------

The first run of the stage routed the 259 nets in the editing session, as
the stage did in run 026. The router came down to two markers after its
third iteration and held them to its last (60th), in 33 min 27 s at 8
threads with a peak of 11.5 GB. The session then stopped before it wrote
the database::

    held_route: 0 held nets had router wires, 0 held nets differ from the input
    eco_electrical: routed after 2155 s
    [ERROR STA-0341] incomplete command at end of file.

The stage's script had been changed on disk while the session ran, and
OpenROAD reads a script as it goes. No database came of that run. A
session's script is not to be edited while it runs.

3 The stage in sessions of its own
----------------------------------

The stage now makes its edits in one session, which writes
``5_7_electrical_edit.odb`` and the nets to route, and routes in sessions
of their own with ``flow/eco/top_route.tcl``, the A1 ECO's route among
held wires, here with pin access (``ECO_PIN_ACCESS=1``) since the new
cells have no access points:

- the first route, at most 20 router iterations (``ECO_ELEC_ITERATIONS``);
- marker passes: the nets on either side of any router marker, held nets
  included, are routed again, at most twice;
- corner passes: ``flow/eco/corner_check.py`` reads the corner spacing of
  every routed net and of every net whose wires differ from the input, and
  the nets of its faults are routed again with the A1 ECO's corner
  blockages over the faults and the held line ends near them (the
  blockages moved from ``lane_route.tcl`` into ``corner_blockages`` in
  ``eco_wires.tcl``), at most four times;
- the fill step places fillers and writes ``5_7_electrical.odb``.

``make route-top`` now ends with ``make eco-electrical-top``, so one make
rebuilds the routed top with it.

The first route of the second run (commit d99fbdb) took 1,501 s at
8 threads with a peak of 9.9 GB. Its markers by iteration were 141, 9, 8,
then 2 to the 20th. The two markers were M2 shorts::

    violation type: Short
            srcs: net:clknet_leaf_39_clock_west_1 net:shift_hold_net15142
            bbox = (41.5340, 408.9960) - (41.6030, 409.0140) on Layer M2
    violation type: Short
            srcs: net:_08783_ net:_11172_
            bbox = (20.4700, 440.0100) - (20.5070, 440.0280) on Layer M2

The first marker pass routed ``_08783_``, ``_11172_`` and
``shift_hold_net15142`` again (257 s) and cleared the second short. The
first short stayed through that pass and the next (263 s). The hold buffer
``shift_hold15143`` sits at (41.364, 408.78) um, abutting the flop it
feeds (``u_distributor.g_holder[2].u_holder.lnk_data[45]``, D pin), and the
clock leaf buffer ``clkbuf_leaf_39_clock_west_1`` sits right above them;
the leaf net's M2 wire covers the way into the D pin, and a held clock
wire cannot move. The A0 stage's marker passes now route a clock leaf net
of a marker again with the signal net (``ECO_MARKER_CLOCKS=1``, commit
145f7b2); the A1 ECO keeps clocks frozen. The repair steps then ran on the
route so far (``make eco-electrical-repair-top``, 13 min 24 s, 6.0 GB):

================  ====  =========================  =====  ===========
Step              Nets  Router markers by          Time   Router peak
                        iteration
================  ====  =========================  =====  ===========
marker pass 1     2     1, 0                       135 s  \-
corner check      261   7 faults                   \-     \-
corner pass 1     6     57, 27, 7, 0               310 s  5,843 MB
corner check      261   0 faults                   \-     \-
================  ====  =========================  =====  ===========

The corner check found seven faults, each at 18 nm, two of them on the
rerouted clock leaf net::

    corner: M2 _11239_ at 18818 402750 is 18 nm from _08880_ at 18815 402732
    corner: M2 clknet_leaf_39_clock_west_1 at 41320 409248 is 18 nm from fanout_128_0_18 at 41323 409266
    corner: M3 clknet_leaf_39_clock_west_1 at 44334 408808 is 18 nm from fanout_128_0_17 at 44352 408811
    corner: M3 net15148 at 36936 296054 is 18 nm from _02899_ at 36918 296051
    corner: M3 net15200 at 161694 293552 is 18 nm from net3145 at 161712 293549
    corner: M3 net15211 at 64728 258797 is 18 nm from clock_delay10583 at 64710 258799
    corner: M2 shift_hold_net15123 at 19070 417852 is 18 nm from _08853_ at 19067 417870

The corner pass routed the six nets to route again under 498 blockages
(six left out beside pins) and the check then passed::

    corner: 261 nets (260 listed, 1 others changed), 0 corners under 20 nm on M2 M3
    CORNER PASS

``make final-top`` (8 threads) then wrote ``6_final.odb`` and the GDS.
The supply points written from the new final database are the same as
those of run 025 (``signoff/wde_top_supply.toml`` unchanged).

4 Sign-off of run 027 and the second round (run 028)
----------------------------------------------------

The whole sign-off of run 027 (``signoff run signoff/wde_top.toml
--record -j 9``, signoff 1.6d, commit 0f48c7f) was stopped after its first
13 minutes, because two of its finished checks had decided the next run::

    OPEN  electrical   11 of 13 items passed, 340 s
            fail slew/func/SS: 3 pins over; worst output3094/Y 0.372 ns (at most 0.32), output3144/Y 0.3398 ns (at most 0.32)
    FAIL  slack        30 of 31 items passed, 344 s
            fail pending/hold/*: nothing fails under the pending row wde_top:slack:hold/*: remove the row

Hold was met in both modes at every corner, so its pending row was removed.
The three slew pins (``output3094/Y`` 372.0 ps, ``output3144/Y`` 339.8 ps,
``output3087/Y`` 333.9 ps) drive the port nets ``scan_out[34]``,
``scan_out[84]`` and ``scan_out[27]``, which the listing of the input had
read under 300 ps: each runs between two ``scan_out`` nets that got
repeaters, whose new wires add coupling to it. Fourteen checks had passed by
then, among them equivalence, the bench, gate-level simulation, grid,
macros and placement; DRC, LVS, routing, IR and the rest had not finished.
The record rows of that run were not written.

``make route-top`` now runs the stage twice (``ECO_ELEC_ROUNDS``), and the
stage leaves the top as it is where its listing is empty. Run 027's routes
with pin access had also dropped the access points of every pin they did
not route (none left on 64,457 pins of the first 20,000 cells, against all
of them in run 025), and ``make eco-top`` of the A1 ECO stopped on it
(``access: no preferred access point to copy the types from``). The fill
step now runs ``pin_access`` for every pin, as the flow's global route step
does, and counts the connected signal pins without a point.

Run 028 is the second round, ``make eco-electrical-top`` on the routed top
of run 027 (commit fe930fc, 8 threads). Its listing read the same three
pins at the same slews as the sign-off, and ``scan_out[32]`` at 307.2 ps;
in mode shift at FF two hold pins were under the 10 ps margin, of which
``u_lane_6/scan_in[10]`` (+9.8 ps) took a buffer and ``s_axis_tready``
(+8.8 ps) was left, with 21.8 ps of setup in func at SS.

==================  ==========================================================
Step                Result
==================  ==========================================================
edits               12 repeaters on the 4 nets, 4 cells resized, 1 BUFx2; 22 nets
first route         784 s, markers 506, 15, 11, 7, 7, 4, 4, 3, 3, 0; peak 12.0 GB
corner check        22 nets, 0 faults
fill, pin access    6 min 44 s; 3,952 connected signal pins without an access
                    point, all on the lanes' macro pins, as in run 025
==================  ==========================================================

``make final-top`` (8 threads) then wrote the final database and the GDS.
The supply points are again those of run 025.

5 Sign-off of run 028
---------------------

``signoff run signoff/wde_top.toml --record -j 11`` (signoff 1.6d) judged
the final database of run 028 from commit 260a529. Its first start (commit
812e161) was stopped after 16 minutes, when its electrical check failed on
the slew pending row alone (``nothing fails under the pending row``); the
row was removed and the run started again. The following table compares it
with the sign-off of run 025.

=====================  ===============================  =================================
Figure                 Run 025 (sign-off)               Run 028 (sign-off)
=====================  ===============================  =================================
setup, func            +20.1 ps at SS                   +20.0 ps at SS, +165.5 at TT,
                                                        +246.7 at FF
setup, shift           met                              +6,072.6 ps at SS
hold, func             +4.9 ps at FF                    +13.0 at SS, +11.6 at TT, +6.5 at FF
hold, shift            -10.0 ps at SS (1 endpoint),     +8.7 at SS, +11.6 at TT, +6.5 at FF
                       -5.0 ps at FF (5 endpoints)
slew, SS               19 pins over 320 ps, worst       none over; worst 300.0 ps
                       429.1 ps                         (``output3125/Y``)
IR drop (tool row)     4.47% VDD, 4.03% VSS             4.47% VDD, 4.03% VSS
routing                PASS                             FAIL: 1 corner spacing on M4
DRC                    no marker beyond the stock       no marker beyond the stock
                       rules (531 windows)              rules (531 windows, 6,703 s)
LVS, clocks, power     PASS                             PASS
=====================  ===============================  =================================

The routing check names one corner spacing on M4::

    fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: net4521 and net742 at 154.608 368.196 um

``net4521`` is a repeater net of run 027's first round, routed among held
wires, and ``net742`` a held net. The router keeps no corner spacing to
held wires on M4 either (the technology LEF gives M4 to M6
``CORNERSPACING CONVEXCORNER CORNERONLY 0.048 WIDTH 0.0 SPACING 0.04``),
and the stage's corner check reads M2 and M3 alone, at their 20 nm, as the
A1 ECO's does. Run 029 extends the check to M4 to M6 and routes the net
again (section 6).

The run ended (1 h 52 min for DRC at 11 jobs, beside the A1 ECO, flat
timing and CI)::

    PASS  drc          3 of 3 items passed, 6703 s
            note: the deck ran on 531 of the die's 2655 windows; --seed draws others
            note: 485875 markers lie in 17 rules that stock blocks break too, and are not judged
    SIGNOFF FAIL wde_top (not signed off): 27 passed; failed: routing; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The IR drop reads as in run 025 (4.4664% on VDD at ``u_lane_6``, 4.0333% on
VSS at ``u_lane_3``), the ``tool:`` row; ``make check-ir-top`` on this
run's power table reads 0.76% on VDD and 0.72% on VSS and passes. The
mutants pass with their survivors noted, and the record rows of the run are
in ``runs/signoff.csv``.

6 Run 029: corner check on M4 to M6
-----------------------------------

The stage's corner check now reads M4 to M6 as well, at their 40 nm, and a
corner blockage there reaches the difference to the layer's plain spacing
further (18 nm on M4 and M5, 10 nm on M6, with the 2 nm of M2 and M3); a
routed net that keeps off the layers of one check no longer stops it
(commits cf2d5f3 and 8e67c43). Run 029 ran the stage's repair steps
(``make eco-electrical-repair-top``, 4 threads) on run 028's route, with
run 025's database as the start, so that every net that runs 027 and 028
had changed was checked:

==================  =======  ==================================================
Step                Time     Result
==================  =======  ==================================================
check M2, M3        \-       283 nets (22 listed, 261 others changed), 0 faults
check M4 to M6      \-       156 nets, 1 fault: ``net4521`` 24 nm from
                             ``net742`` at (154.606, 368.184) um, the sign-off's
corner pass 1       598 s    27 blockages, 0 router markers
check again         \-       0 faults on M2 and M3, 0 on M4 to M6
==================  =======  ==================================================

The fill step wrote the access points again and ``make final-top`` wrote
the final database. ``signoff run signoff/wde_top.toml --only routing -j 8`` (signoff 1.6d) then judged run 029's final database::

    PASS  routing      6 of 6 items passed, 1226 s
    SIGNOFF PARTIAL wde_top (not signed off): 1 passed; not run: ...

The other checks have not run on run 029, whose database differs from run
028's by the wires of ``net4521`` alone; the hand-off views are those of
run 028.


7 Flat timing's port budget reference
-------------------------------------

The sign-off's SDC procedure at_mean_arrival counts port budgets from the mean clock arrival of a
layout's registers, and the top's sign-off sees only the top's own, since
the lanes are blocks there. Read flat, the same procedure took the mean of
every register, the lanes' 62,528 among them, and a lane register as the
reference: 53 ps later than the top's mean at SS and 36 ps at FF in run
025. That moved every port budget, which is no effect of the hierarchy.
``flow/checks/flat_timing.tcl`` now cuts each lane's clock at its first
cell while the constraints are read and removes the cuts before any timing
(OpenSTA then needs the clocks propagated again, or the lanes' registers
stay unclocked). The same databases of run 025, mode func, before and after
(commit 6215a1b):

=====================================  ==============================  ==============================
Figure (run 025's databases)           Reference over all registers    Reference over the top's
=====================================  ==============================  ==============================
reference register, SS                 a lane 3 register, 55 ps late   ``u_parser.executed_count[6]``
                                                                       (the top sign-off's)
setup at SS, top paths                 -34.2 ps (70 endpoints)         +20.1 ps
hold at FF, top paths                  -11.5 ps (86 endpoints)         +4.9 ps
hold at FF, lane 4's link inputs       -4.4 ps (8 endpoints)           -4.4 ps (8 endpoints)
port registers about their mean, SS    -23.1 / +36.6 ps                -23.1 / +36.6 ps
port registers about their mean, FF    -30.9 / +27.2 ps                -30.9 / +27.2 ps
=====================================  ==============================  ==============================

The top's paths now read in flat timing as at the top's sign-off. What is
left is the lanes' own: lane 4's link inputs miss hold by 4.4 ps at FF,
where the top's sign-off reads the lane's timing view (the closing notes
give 4 to 6 ps between a block read flat and alone), and the port
registers' spread of up to 36.6 ps, which comes from the tree.

``make flat-timing`` then timed run 028's final top with the lanes of run
022, one session at a time (commit 812e161), with the stream input
registers judged as a group of their own: the top's sign-off lists them as
a planned clock offset (``u_input.*``, 40 ps early), and flat timing had
judged them with the other port registers against one mean.

=====================================  ===========================  ===========================
Figure (flat, run 028)                 SS                           FF
=====================================  ===========================  ===========================
setup, func, all / top's paths         +9.5 / +20.0 ps              +246.7 / +246.7 ps
hold, func, top's paths                +13.0 ps                     +6.5 ps
hold, func, lane 4's link inputs       met                          -4.0 ps (7 endpoints)
hold, shift, top's paths               +8.7 ps                      +6.5 ps
hold, shift, lane 7's scan inputs      -10.3 ps (1 endpoint)        -13.4 ps (2 endpoints)
port registers about their mean        -23.3 / +30.7 ps (2,288)     -29.7 / +19.0 ps
input registers about their mean       -12.5 / +24.0 ps (1,218)     -14.8 / +22.2 ps
input minus other port registers       -16.4 / -15.9 ps             -22.4 / -25.0 ps
=====================================  ===========================  ===========================

The top's own paths meet setup and hold as at the sign-off. What misses
lies at lane inputs. Lane 7's worst scan input path runs from
``scan_in[150]`` through the top's hold buffer ``shift_hold15090`` into the
lane, and the capture clock reaches the flop 458 ps after the lane's clock
pin at SS, through the lane's clock gate of ``u_code_limits`` and two
HB4xp67 delay cells; a 5% late derate on that path alone is about 23 ps,
the size of the gap between flat timing (-10.3 ps) and the top's
sign-off, which reads the lane's view and meets shift hold at every
endpoint (worst +8.7 ps at SS). The lane's views are written without
derates, and the likely cause is that their check arcs carry none of the
lane's own clock path; this was not traced further. Eighteen east
registers of lane 2 sit 30.4 to 30.7 ps late at SS against the plan's
30 ps, and the input registers run 16 to 25 ps ahead of the others, not
the planned 40 ps.

``make flat-timing-fails`` on run 027 found that the new stop on a lane
register as the budgets' reference also fired on its third twin, the
constraints without port budgets, which then stopped for another cause;
that stop now applies only where a reference was chosen (commit 812e161).

8 The ready cone's 100 ps
-------------------------

A session of its own on the top of run 025 with the sign-off's parasitics
listed the paths with less than 100 ps of setup at SS in mode func and the
hold cells on them: 504 endpoints, 33 of them in the ready cone
(``u_ready``), each through one HB4xp67 of the hold repair (92 to 117 ps at
SS) behind each lane's credit decode, and ``s_axis_tdest[1]`` through a
BUFx2 (30 ps) as well. At FF the 14 hold cells on those paths reach 37
endpoints (the 32 credit count registers, ``s_axis_tready``, two parser
count registers and two input registers of ``s_axis_tdest[1]``), whose
hold slack with the cells in place is +7.2 to +52.9 ps. The cells sit on
each lane's decode of ``s_axis_tdest``, which the stream input's paths
into the count registers take for hold (budgeted from 0 ps after the mean
arrival) as for setup (550 ps), so a cell cannot move to a sink pin of a
short path alone; whether every endpoint's worst hold path passes its cell
was not traced path by path, and the cells' delay at FF was not read. The
cone's routed setup stays at +20.1 ps at SS. A later clock at the count
registers would buy setup at SS with hold at FF, of which +7.2 ps is left
(an estimate of 15 ps at SS, with cell delays at SS about twice those at
FF), so the plan's 100 ps needs a change of the cone itself, fewer
levels of logic between the stream inputs and the count registers; that
is an RTL change, with this record as its reason, and was not made.
