Run 025: the top's supply grid and supply points
================================================

Run 025 is the routed top of run 024 (the database after its hold ECO) with
a new supply grid above M7 and supply points over the whole die. Its sign-off
reads 4.47% of static drop on VDD and 4.03% on VSS, against 28.5% and 26.1%
in run 024. The rest of that drop comes from how the analysis places a
hardened lane's current, and the project's own analysis, which spreads that
current along the lane's straps, reads 0.74% and 0.71%.

1 Cause
-------

The current and voltage tables of run 024's IR check (``ir/VDD.current.csv``
and ``VDD.voltage.csv``) were read. They give three causes.

- The eight lanes draw 347.6 mW of the 378 mW (43.45 mW each, from the lane's
  own sign-off run). The analysis puts a block's current at the centre of each
  of its supply pin shapes. A lane's pins are 11 M6 straps a rail across its
  full 361-um width, so each lane's 62 mA enters at x = 250.7 um, on the one
  or two M7 straps over its centre line. The V6 currents of lane 7 fall from
  5.3 mA on the nearest M7 strap to under 1 mA two straps away.
- The M9 straps were 1.6 um wide on a 25-um pitch. At 0.4 ohm a square a
  segment of 0.8 um carried up to 32.7 mA beside a pad (6.5 mV a segment),
  and the top's own cells sat 53 mV below the supply on average.
- ``supply_points.tcl`` fixed the pad array at 7 x 9, which covered x 75 to
  391 um and y 84 to 500 um of the 449 x 585 um die. Lane 7, at the south
  edge, was 50 um from the nearest pad row.

2 Analyses of run 024's database
--------------------------------

Each change was tried first in a scratch analysis of run 024's routed
database with the same resistances and power (OpenROAD's analyze_power_grid,
VDD). The first row reproduces the sign-off figure within 0.3 points. The
following table gives the results.

===========================================  ============  ============================  ========
Grid above M7                                Pads          Lane current                  VDD drop
===========================================  ============  ============================  ========
M8, M9: 1.6 um on a 25-um pitch (run 024)    7 x 9         at the pin shapes' centres    28.20%
M8, M9: 1.6 um on a 25-um pitch              9 x 12        at the pin shapes' centres    17.78%
M8, M9: 1.6 um on a 25-um pitch              9 x 12        along the straps, 2.7 um      5.39%
M8, M9: 1.92 um on a 6-um pitch              9 x 12        at the pin shapes' centres    4.47%
M8, M9: 1.92 um on a 6-um pitch              9 x 12        along the straps, 2.7 um      0.74%
===========================================  ============  ============================  ========

3 Fix
-----

M8 and M9 carry no signal, so ``flow/wde_top/pdn.tcl`` now fills them with
straps of 1.92 um (the deck's maximum width is 2 um) at the wide-metal
spacing of 1.04 um, a pair of rails every 6 um, and joins M8 to M9 with 16
cuts a crossing. ``supply_points.tcl`` sizes the pad array from the die, 9 x
12 pads of 16 um on the 50-um pitch, and feeds every strap of the pad's rail
that lies beneath it at five points (630 points a rail).

``make regrid-top`` brings the new grid onto the routed top. It removes the
supply wires and pins, runs ``pdn.tcl`` again and stops if any wire or via
below M8 differs from the old grid (the V7 cuts onto M8 aside)::

    regrid: 216354 grid shapes below M8 unchanged

A fresh run builds the same grid at the floorplan, since no signal reaches
M8. ``make final-top`` then ran again (15 minutes at 8 threads), and the
flow's own analysis, which feeds the grid over all its M9 straps, fell from
2.06% to 1.50%.

4 Sign-off
----------

The whole ``signoff run signoff/wde_top.toml`` ran with ``--record`` at 11
jobs (signoff 1.6d). The following table compares it with run 024 for the
items that changed.

=============================  ===================================  ===================================
Item                           Run 024                              Run 025
=============================  ===================================  ===================================
IR drop VDD                    28.46%, 199 mV at ``u_lane_7``       4.47%, 31.3 mV at ``u_lane_6``
IR drop VSS                    26.09%, 183 mV at ``u_lane_7``       4.03%, 28.2 mV at ``u_lane_3``
LVS                            pass                                 pass
setup func SS                  +24.0 ps                             +20.1 ps
hold func FF                   +5.1 ps                              +4.9 ps
hold shift SS                  -9.6 ps, 1 endpoint                  -10.0 ps, 1 endpoint
hold shift FF                  -5.9 ps, 4 endpoints                 -5.0 ps, 5 endpoints
slew over 320 ps at SS         14 pins, worst 416.6 ps              19 pins, worst 429.1 ps
=============================  ===================================  ===================================

The DRC ran the deck over 531 of the die's 2,655 windows (a fifth, the
sample that the check draws) in 2 hours 29 minutes, and found no marker
beyond the rules that stock blocks break (486,177 markers in 17 such rules,
which the check does not judge)::

    FAIL  drc          3 of 4 items passed, 8915 s
            fail pending/rule/*: nothing fails under the pending row wde_top:drc:rule/*: remove the row
            note: the deck ran on 531 of the die's 2655 windows; --seed draws others
    SIGNOFF FAIL wde_top (not signed off): 25 passed; failed: drc; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The only failure outside the pending list was that stale DRC row, which is
now removed, so every remaining miss of the run (IR, shift hold, slew) stands
in ``signoff/pending``. The verdict with the row removed was not produced by
a run. Levels and goals passed, and ``--record`` wrote the run's 15 figures to
``runs/signoff.csv``.

Both IR items name a lane's centre node, as the pin-centre model predicts.
The M8 straps now cover 64% of the area above the top's M7 signal wires,
against 13% before, so those wires gained coupling capacitance: 3.9 ps of
setup and five more pins over the slew limit, all on the long M7 nets that
the electrical ECO is meant to repair.

5 Own analysis
--------------

``make check-ir-top`` runs the same kind of analysis with one change: each
supply strap in a copy of the lane's abstract is written as segments of
2.7 um, the pitch of the lane's M5 straps that feed it, so that each lane's
current enters along its straps. The top's cells take the sign-off run's
power table and each lane the power of the lane's own run::

    RESULT  ir_spread  VDD  0.74 % (5.2 mV at clock_root_south (148.8240, 292.4100), 342616 pins, at most 2.5 %)  PASS
    RESULT  ir_spread  VSS  0.71 % (4.9 mV at clock_root_south (148.8240, 292.1400), 342616 pins, at most 2.5 %)  PASS

Its twin, ``make check-ir-top-fails``, keeps only the first pad of each rail
and must fail. The sign-off item stays open as a ``tool:`` row in
``signoff/pending``, with this check standing in.

6 Flat timing
-------------

``make flat-timing`` ran on the regridded top's netlist and extraction with
the lanes of run 022, one mode and corner a session. In mode func the check
now accepts exactly the 160 chain heads' scan data pins that the false scan
inputs leave unconstrained (``check_setup: 160 unconstrained chain head SI
pins of 160 fed by the false scan inputs``), so it runs. A third failing twin
reads constraints without the port budgets, whose unconstrained ports the
check must refuse. The port budgets count from the register nearest the mean
arrival of every register of both levels, which lies later than the top's
own mean that sign-off takes. The following table gives the figures.

==========  =========  =============================  ==============================================
Mode        Corner     Setup                          Hold
==========  =========  =============================  ==============================================
func        SS         -34.2 ps, 70 endpoints         +15.2 ps
func        FF         +208.6 ps                      -11.5 ps, 94 endpoints
shift       SS         met                            -12.4 ps, 1 endpoint
shift       FF         met                            -11.6 ps, 14 endpoints
==========  =========  =============================  ==============================================

The setup misses are the ready cone's credit counters, ``s_axis_tready`` and
the status outputs. The func hold misses are east outputs (up to 11.5 ps) and
lane 4's link inputs from its holder (up to 4.4 ps, where sign-off, timing the
lane by its Liberty view, passes), and the shift misses a lane scan input and
the same link inputs. The top's port registers lie -23.1 to +36.6 ps about
their mean at SS and -30.9 to +27.2 ps at FF, against 30 ps. The flat check
stays a listed miss (``flat-timing`` in ``signoff/pending``).

The same check ran in mode func on the A1 hierarchy: the A1 top of run
A1-07 (change 1 on the top of run 024, before the new grid) with the A1
lanes of run A1-06. At SS it misses setup by 31.4 ps on 57 endpoints,
``s_axis_tready`` and the ready cone's credit counters again, with hold met
(+13.6 ps). At FF setup is met (+209.2 ps) and hold misses by 9.7 ps on 71
endpoints, the same east outputs and lane 4 link inputs as in A0. Mode shift
and the A1 top of run A1-08 were not timed flat. The first try of these two
sessions stopped in the annotation step on a Tcl error (wrong number of
arguments to foreach). The check's script was edited while they ran, and
the same sessions, run again, ended normally, so the cause was not traced
further.

7 Not run
---------

No new placement or route was run, and no ECO was made for the slew and
hold misses. The sign-off was not run again after the stale DRC row was
removed.
