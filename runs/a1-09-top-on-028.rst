Run A1-09: change 1 of A1 on the top of run 028, end to end
===========================================================

Run A1-09 makes change 1 of stepping A1 on the routed A0 top of run 028
(the top of run 025 after both rounds of the electrical ECO) with ``make
eco-top ECO_THREADS=4`` from commit 812e161, as one command: the edits, an
access point for each pin of the rerouted nets, the route among held wires,
the marker passes, the corner passes, the flow's final report and the GDS.
Run A1-08 had run its corner pass and final steps by hand.

1 A first try on the top of run 027
-----------------------------------

``make eco-top`` on the top of run 027 stopped in ``access_points.py``
after its edits::

    access: no preferred access point to copy the types from

The electrical ECO's routes with pin access had dropped the access points
of every pin that they did not route, and the A1 ECO reads them. The fill
step of the electrical ECO now runs ``pin_access`` for every pin; on run
028, 3,952 connected signal pins are without an access point, all of them
the lanes' macro pins, as in run 025 (``runs/027-029-top-electrical-eco.rst``,
section 4).

2 Steps
-------

The edits are those of runs A1-07 and A1-08: 18 pins moved on 14 cells and
one spare inverter, 27 nets touched. The rest of the run follows A1-08 step
for step, with the same markers and faults, since the electrical ECO's
nets lie far from the ready cone.

=================  =====  ==========  ===============================  =======  ===========
Step               Nets   Landings    Router markers by iteration      Time     Router peak
                          (V1)
=================  =====  ==========  ===============================  =======  ===========
edits              27     \-          \-                               7 s      \-
access points      27     135 pins    \-                               \-       \-
first route        27     110         40, 5, 4, 4, 3, 3, 3, 3          629 s    6,552 MB
marker pass        2      13          5, 0                             173 s    5,429 MB
corner pass 1      5      19          27, 3, 2, 1, 1, 0                328 s    6,147 MB
=================  =====  ==========  ===============================  =======  ===========

The access step took 90 A0 landings, 19 A0 landings of former nets, 25 A0
M2 contacts and one point of its own, as in A1-08. The corner check found
the six faults of A1-08, each at 18 nm, and after the corner pass (575
blockages, 33 left out beside pins)::

    corner: 28 nets (28 listed, 0 others changed), 0 corners under 20 nm on M2 M3
    CORNER PASS

Every route printed ``0 wire segments on M1`` and no V1 landing away from
its access point, and the corner pass ``0 held nets differ from A0``. The
whole command took 47 min 27 s at 4 threads with a peak of 6.7 GB, beside
the top's sign-off run and flat timing.

3 Checks
--------

``make gate-count-top``::

    gates used: 15 (1 spare, 14 other), limit 30
    GATE COUNT PASS

``make xor-top`` (815.9 s at 2 threads) compared the A1 GDS with the A0
GDS of run 028 and found M1 and every layer below V1 unchanged::

    18/0    V0 drawing         below V1       0.000000             0  same
    19/0    M1 drawing         below V1       0.000000             0  same
    21/0    V1 drawing         V1 and up      0.044388           137  differs
    XOR PASS: no difference below V1

The layers from M2 up differ by the same areas as in A1-08 (M2 16.6 um2,
M6 140.6 um2), mostly because the A1 top holds the A1 lanes of run A1-06.

``make timing-ready-top`` timed the ready register on the extracted A0 and
A1 tops, one corner a session:

=======================  ==========================  ==========================
Figure                   A0 (run 028)                A1 (run A1-09)
=======================  ==========================  ==========================
setup at SS, all paths   +20.1 ps (s_axis_tdest[3])  +17.7 ps (s_axis_tdest[3])
setup at SS, counts      +438.7 ps                   +447.7 ps
hold at FF, all paths    +8.4 ps (s_axis_tdest[0])   +8.3 ps (s_axis_tdest[0])
hold at FF, counts       +19.3 ps                    +17.4 ps
=======================  ==========================  ==========================

``signoff run signoff/wde_top_a1.toml --only frozen,equiv -j 2``
(``signoff`` 1.6d) judged the A1 top, beside the A0 top's sign-off run::

    PASS  equiv        6 of 6 items passed, 117 s
    OPEN  frozen       7 of 8 items passed, 199 s
            fail layer/M1: 1 changes: eco_ready_lane2_bit1_phase1 (VIA12 new at 18.819 276.867) [open: tool: ...]
    SIGNOFF PARTIAL wde_top_a1 (not signed off): 1 passed; open: frozen; not run: ...

The frozen check still counts the one new V1 cut on the spare inverter's
output pin as a change of M1, as in A1-08, while the XOR finds M1
unchanged; the ``tool:`` row stays. Routing, LVS, timing, DRC and the other
checks of the A1 top did not run on this database (routing, LVS and
equivalence passed on A1-08), because the A0 top's whole sign-off held the
machine.
