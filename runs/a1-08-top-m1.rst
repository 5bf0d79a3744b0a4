Run A1-08: change 1 on the top without M1 changes
==================================================

1 Before
--------

Run A1-07 made change 1 of stepping A1 on the routed top of run 024. Its 27
nets were routed among held wires with no router marker and the gate count
passed, but ``make xor-top`` failed on M1::

    19/0    M1 drawing         below V1       0.001188             6  DIFFERS, frozen
    XOR FAIL

The same route was repeated on a copy of the routed top after its new
supply grid (``base/6_final.odb``, 3 threads). It made the same edits and
the router went through the same markers by iteration (42, 9, 7, 1, 1, 0,
6 min 42 s, 6,300 MB peak), but the OpenROAD run stopped before it wrote its
database, because the ECO script was edited while it ran. The XOR was
therefore read on the GDS of run A1-07 against the A0 GDS of the current
top, where the grid differs above M7 alone. It gave the same six M1
polygons (1,530 s at 2 threads).

2 Cause
-------

The XOR now lists where each difference below V1 lies. Each of the six
polygons is 18 by 11 nm, the part of a VIA12 pad's M1 enclosure that reaches
past the end of a pin 18 nm wide. The following table gives them, with the
pin under each as the A1 database holds it.

==========================================  =================  ====================  ======
Pin                                         Net in A1          Polygon, lower left   Side
                                                               (um)
==========================================  =================  ====================  ======
``_69740_/A1`` (moved from ``_08525_``)     ``_08526_``        21.636 286.011        A0
``u_ready.g_lane_credit[4]...count[1]/QN``  ``_08526_``        21.924 266.265        A0
``u_ready.g_lane_credit[1]...count[1]/QN``  ``_08486_``        21.924 287.494        A0
``spare_504_buf/A``                         ``spare_504_low``  22.608 276.561        A0
``_74071_/A``                               ``_08484_``        21.744 286.414        A0
``_74071_/A``                               ``_08484_``        21.744 286.245        A1
==========================================  =================  ====================  ======

Five are A0 pads that A1 lacks, and only one of them lies on a moved pin.
The other four lie on pins that kept their nets, but whose nets were routed
again from scratch. The sixth is the new pad at the other end of
``_74071_/A``. The top's ECO routed with ``-no_pin_access`` on the pin
access index that the flow's pin access shares among all cells of one
master and orientation, so the router could land on any access point of a
pin, and it took points at the pin ends other than those of A0. Where the
A0 pad reached past the pin, that overhang went, and where the new one did,
it came.

3 Fix
-----

The top's ECO now takes the lane's method. ``top_ready_credit.tcl`` makes
the edits and lists the nets to route. ``access_points.py`` gives each pin
of those nets an access point of its own, under a pin access index of its
own cell: the A0 landing where the net is the same, the A0 landing of the
pin's former net where that pad reaches past the pin, and otherwise a point
where the whole pad lies inside the pin, the former landing first.
``top_route.tcl`` routes the nets among the held wires (``held_route.tcl``)
without pin access, and checks that each V1 lands on an access point and
that no wire runs on M1 (``eco_wires.tcl``, shared with ``lane_route.tcl``).

The held wires now include the router's patches, which the top's route had
left out and the lane's route had not. The router also stops after
``ECO_ROUTE_ITERATIONS`` (10), as on the lane.

With every landing fixed, the first route kept three ``Lef58EolKeepOut``
markers on M2 from its fifth iteration on, between the new wire of the tie
net ``spare_504_low``, which leaves the pad of ``spare_504_tie/L`` to the
west, and the held pad of ``_26878_`` on ``_73870_/A1`` 35 nm east of it::

    violation type: Lef58EolKeepOut
            srcs: net:_26878_ net:spare_504_low
            bbox = (18.8870, 276.6600) - (18.9130, 276.6780) on Layer M2

In A0 the tie net left that pad upward on M3, and the new net
``eco_ready_lane2_bit1_phase1`` of the spare inverter beside it now uses
that M3 track. ``make eco-top`` therefore routes the signal nets of any
marker again, held nets included, each on its own A0 landings, at most
``ECO_TOP_PASSES`` (2) times, and stops if markers remain.

The router keeps no corner spacing to held wires, so the lane's corner
passes follow: ``corner_check.py`` finds each corner of the routed nets
under 20 nm from another net, and ``lane_route.tcl`` routes the nets of the
faults again with blockages over each fault and over the held line ends
within 600 nm of it, at most ``ECO_CORNER_PASSES`` (4) times.

4 Runs
------

``make eco-top ECO_THREADS=3`` ran on the routed A0 top
(``base/6_final.odb``) from commit 90a55cf, which had no corner passes yet.
Its edits, landings, first route and marker pass give the route of this
run. The corner check found six faults on that route while the flow's final
report ran, so that run was stopped there. The corner check and corner pass
of commit acf25d1 were then run by hand with the recipe's own commands, and
the flow's final report and GDS steps followed (``do-6_report``,
``do-gds``), because a whole second run would not have left time for the
sign-off run. The following table gives each step.

=================  =====  ==========  ===============================  =======  ===========
Step               Nets   Landings    Router markers by iteration      Time     Router peak
                          (V1)
=================  =====  ==========  ===============================  =======  ===========
edits              27     \-          \-                               7 s      \-
access points      27     135 pins    \-                               3.5 min  \-
first route        27     110         40, 5, 4, 4, 3, 3, 3, 3          812 s    6,370 MB
marker pass        2      13          5, 0                             205 s    4,887 MB
corner pass 1      5      19          27, 3, 2, 1, 1, 0                355 s    6,063 MB
=================  =====  ==========  ===============================  =======  ===========

The 135 pins of the first route took 90 A0 landings, 19 A0 landings of
their former nets (four of them pads that reach past the pin), 25 M2
contacts of A0 and one point of its own (``spare_504_inv/Y``, open in A0).
The marker pass routed ``spare_504_low`` and ``_26878_`` again on their A0
landings. The corner check found six faults, each at 18 nm::

    corner: M3 _08484_ at 21744 286397 is 18 nm from net4545 at 21726 286397
    corner: M2 _08487_ at 20996 286092 is 18 nm from _24016_ at 20993 286110
    corner: M3 _08521_ at 15138 257608 is 18 nm from clknet_leaf_23_clock_input_3 at 15156 257611
    corner: M3 _08521_ at 11484 257659 is 18 nm from net12706 at 11466 257659
    corner: M3 _08525_ at 21762 264266 is 18 nm from _01331_ at 21780 264263
    corner: M2 eco_ready_lane2_bit1_phase1 at 18892 276876 is 18 nm from clknet_leaf_28_clock_west_3 at 18895 276894

The pass routed the five ECO nets of these faults with 575 blockages (33
left out beside pins), and the check then passed::

    corner: 28 nets (28 listed, 0 others changed), 0 corners under 20 nm on M2 M3
    CORNER PASS

Every route printed ``0 held nets differ``, ``0 wire segments on M1`` and
no V1 landing away from its access point.

5 Checks
--------

``make xor-top`` (851 s at 2 threads) compared the A1 GDS with the A0 GDS
of the routed top and found M1 and every layer below V1 unchanged::

    18/0    V0 drawing         below V1       0.000000             0  same
    19/0    M1 drawing         below V1       0.000000             0  same
    21/0    V1 drawing         V1 and up      0.044388           137  differs
    XOR PASS: no difference below V1

The layers from M2 up differ as in run A1-07 (M2 16.6 um2, M6 140.6 um2),
mostly because the A1 top holds the A1 lanes of run A1-06, whose change 2
differs from A0 in every lane.

``make xor-lane-fails`` failed on each faulty copy, as it must, and listed
the moved M1 polygon (0.004428 um2 in 4 polygons) and the moved gate
polygon (0.005230 um2)::

    19/0    A only     180.486     41.625    180.504     41.730
    FAIL 19/0 (M1 drawing) differs by 0.004428 um2
    FAIL 7/0 (Gate drawing) differs by 0.005230 um2
    FAIL build/eco/no_such.gds does not exist

``make xor-top-fails`` moves one M1 polygon of a ``DECAPx10`` of the A0 top
(at 223.776 580.5 um) by 36 nm and failed, as it must (1,172 s)::

    19/0    B only     224.370    580.563    224.388    580.650
    FAIL 19/0 (M1 drawing) differs by 0.002214 um2

Its first run stopped on its own test, which asked for a polygon that A0
alone holds, where other M1 shapes cover the polygon's old place. The test
now takes either side.

``make timing-ready-top`` timed the ready register on the extracted A0 and
A1 tops, one corner a session. Setup at SS is +20.2 ps in A0 and +17.7 ps
in A1, both from ``s_axis_tdest[3]``, where run A1-07 read +24.1 and +21.6 ps
on the top before its new grid. Hold at FF is +7.2 ps in both, and the count
paths keep +438.7 ps (A0) and +447.7 ps (A1) of setup.

``make gate-count-top`` counted the same 15 gates as run A1-07 (14 cells
and ``spare_504_inv``)::

    gates used: 15 (1 spare, 14 other), limit 30
    GATE COUNT PASS

``signoff run signoff/wde_top_a1.toml --only frozen,equiv,routing,lvs -j 3``
(``signoff`` 1.6d) judged the A1 top. Its first run was ended by the kernel
for memory in the routing check (exit 137, with the framework at 10.8 GB,
beside other runs) after equivalence had passed. The second run gave::

    PASS  equiv        6 of 6 items passed, 128 s
    FAIL  frozen       7 of 8 items passed, 320 s
            fail layer/M1: 1 changes: eco_ready_lane2_bit1_phase1 (VIA12 new at 18.819 276.867)
    ERROR routing      5 of 6 items passed, 1113 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 240 STEP 2428 ;; see .../routing/tile17-3.log
    PASS  lvs          7 of 7 items passed, 1578 s
    SIGNOFF FAIL wde_top_a1 (not signed off): 2 passed; failed: frozen, routing

Equivalence proved 2,251 of 2,251 outputs and 9,740 of 9,740 registers equal
to the A1 netlist of ``make synth-top-a1`` (mode func, ``scan_en`` held at
0). The frozen check found no cell added, removed, resized or moved, and
no change to ports, clock tree, pins, pin order, outline or the layers below
M1, with 28 nets rerouted. Its one M1 item is the new V1 cut on
``spare_504_inv/Y``, a pin that was open in A0, whose pad lies inside the
pin, as the access point report and the XOR show. The lane's sign-off
counts its 16 such cuts the same way, so the item is listed as a ``tool:``
row of ``signoff/pending``, for which ``make xor-top`` stands in. Run again
alone with that row (``--only frozen``, 181 s), the check gave::

    OPEN  frozen       7 of 8 items passed, 181 s

LVS traced every net of the
GDS to its pins with no short or open. In the routing check no net was open
or shorted and none ran outside the die or above its top layer, but the
router of the rule check was ended by the kernel for memory (exit -9) in its
third tile, while other runs shared the machine.

A third whole run was not tried. The routing check was run again alone
(``--only routing``, 3 jobs); its first try was ended the same way in the
same tile, while ``make xor-top-fails`` read the top's GDS, and the second,
with nothing else of this run beside it, passed::

    PASS  routing      6 of 6 items passed, 1663 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

6 Before and after
------------------

The following table compares run A1-07 with this run.

==================================  ==========================  ==========================
Item                                Run A1-07                   Run A1-08
==================================  ==========================  ==========================
A0 input                            routed top of run 024       the same, with the new grid
landings                            any access point of a pin   one access point per pin
router markers, last pass           0                           0 (after 1 marker pass)
corner faults under 20 nm           not checked                 6, then 0 (1 corner pass)
``make xor-top``, M1                6 polygons, 0.001188 um2    0, XOR PASS
V1 polygons differing               193                         137
``make gate-count-top``             15 gates, PASS              15 gates, PASS
ready cone setup at SS, A1          +21.6 ps                    +17.7 ps (A0 +20.2 ps)
ready cone hold at FF, A1           +5.6 ps                     +7.2 ps
sign-off equiv                      not run                     PASS, 6 of 6
sign-off frozen                     not run                     OPEN, 1 tool item (M1)
sign-off LVS                        not run                     PASS, 7 of 7
sign-off routing                    not run                     PASS, 6 of 6, run alone
==================================  ==========================  ==========================

7 What was not run
------------------

The recipe of ``make eco-top`` with its corner loop has not run end to end.
This database comes from the ``make`` run of commit 90a55cf up to its marker
pass, with the corner pass and the final steps run by hand. The stop in
``top_route.tcl`` where router markers name no signal net was added after
this run and has not run on a database.
The flow's final report was not compared with run A1-07, and
``make timing-ready-top-fails`` was not run again. The
electrical ECO, which also uses ``held_route.tcl``, was not run again after
that file began to hold the router's patches, and neither was ``make
eco-lane`` after the landing check moved out of ``lane_route.tcl``. The
other sign-off checks of ``wde_top_a1`` (timing, DRC, IR drop and the rest)
did not run. The first reproduction of run A1-07 on this copy routed to no
marker but wrote no database, so its own XOR was not read.
