Run A1-06: line-end blockages near the faults
=============================================

1 Before
--------

Run A1-05 left ``make eco-lane`` stopping in its first repair pass on the
lane of run 022. The first route gave 15 M3 corner faults, and the pass that
routed their 10 nets again placed 18,080 blockages, nearly all over held
line ends within 600 nm of those nets' wires. It shorted the tie net ``spare_141_low`` to the
held net ``_09468_`` on M4, through a VIA34 and VIA45 stack that leaves the
pad of ``spare_141_tie/L`` (205.317 45.549 um)::

    violation type: Short
            srcs: net:_09468_ net:spare_141_low
            bbox = (205.3330, 45.4560) - (205.4170, 45.4800) on Layer M4

The same pass with blockages over the 15 faults alone routed cleanly, but
left 3 new M3 corner faults beside held line ends.

2 Cause
-------

A line-end blockage is the held line end grown by 2 nm on every side, so a
wire on either neighbouring track comes within 16 nm of it, under the plain
spacing of 18 nm. Each blockage therefore closes both tracks beside its line
end, a place that a wire may pass legally. Around the tie pin the pass of
run A1-05 placed 49 blockages within 300 nm, which closed every way out of
the pad on M2 and M3:

- The first route left the pad on M2 and went down on the M3 track 108 nm
  east of the pin. The blockage over the M3 line end of ``_13230_``, 18 nm
  west of that track, closed it 160 to 128 nm below the pin.
- The free M3 tracks 36 nm east and west of the pin were closed 56 to 88 nm
  below it by the blockages over the line ends of ``net13912``, and 44 nm
  (east) and 146 nm (west) above it by those of ``_13230_`` and
  ``eco_invalid_none_01``. The track 72 nm west was closed level with the
  pad by the blockage of ``_14953_``. Every M4 track across the open spans
  carries a held net (``net9276``, ``net9187``, ``_13230_``, ``net9038``),
  and the pass ended on the next one below, that of ``_09468_``.

The guides of the first route do not box the tie net in. Its 14 guides are
on M1, M2 and M3 only and cover the way that the first route took from the
pin, so the
router left its guides for the M4 and M5 stack only because the blockages
had closed M2 and M3. A repair pass therefore keeps the guides of the first
route.

The three faults of the pass with blockages over the faults alone lay
within 400 nm of the faults of their nets (``eco_invalid_any`` and
``eco_invalid_product_2``), so a net routed again changes mainly near the
blockage over its fault, and its new line ends fall there.

3 Fix
-----

``corner_check.py`` lists a held line end for the next pass only where its
corner lies within 600 nm in x and y of a corner of a fault, no longer
anywhere within 600 nm of the wires of the nets to route again. The tie pin
lies 1.2 um in x and 1.1 um in y from the fault of ``spare_141_low``, so
its pad keeps its neighbouring tracks. The 100 nm keep-out around access points in
``lane_route.tcl`` stays.

4 Runs
------

The first repair pass was run by hand on the first route of run A1-05
(try 2) with the new list. Then ``make eco-lane-start eco-lane
ECO_THREADS=3`` ran in one call on a fresh copy of the final A0 lane of
run 022, with ``-o`` on the A0 databases, from commit 6154c10.

The hand-run pass placed 1,626 blockages (83 left out beside pins), routed
in 532 s with no router marker and left one corner fault, the M2 fault at
``spare_141_mux_inv`` that run A1-04 had found as well. The first route of
the ``make`` run gave the same 15 faults as run A1-05, its first pass
repeated the hand-run pass, and its second pass mended the last fault. The following table
gives each step of the ``make`` run.

=================  =====  =========  =======  ======  ===========  ==================
Step               Nets   Blockages  Router   Route   Router peak  Corner faults after
                                     markers  time
=================  =====  =========  =======  ======  ===========  ==================
first route        37     0          0        731 s   5,654 MB     15 (M3)
corner pass 1      10     1,626      0        569 s   4,441 MB     1 (M2)
corner pass 2      1      190        0        139 s   2,597 MB     0
=================  =====  =========  =======  ======  ===========  ==================

Pass 2 routed ``eco_invalid_none_01`` again, with the blockage over the
5 nm patch of the pad of ``spare_141_mux_inv/A``. The corner check then
passed::

    corner: 38 nets (37 listed, 1 others changed), 0 corners under 20 nm on M2 M3
    CORNER PASS

The flow's final report and GDS steps followed, and ``make`` ended without
error after 43.6 minutes. Every route printed ``0 held nets differ from A0``
and ``0 wire segments on M1``.

5 Judgement
-----------

The A1 lane of this run was judged by ``signoff`` 1.6d, each check with its
own output folder::

    signoff run signoff/wde_lane_a1.toml --only routing --out build/signoff/a1_routing -j 3
    PASS  routing      6 of 6 items passed, 528 s

    signoff run signoff/wde_lane_a1.toml --only frozen --out build/signoff/a1_frozen -j 3
    OPEN  frozen       5 of 6 items passed, 142 s
            fail layer/M1: 16 changes: eco_invalid_any (VIA12 new at 201.123 45.477),
              eco_invalid_flag (VIA12 new at 188.001 31.203), eco_invalid_flag_1 (VIA12 new
              at 137.079 26.037), eco_invalid_flag_2 (VIA12 new at 90.423 25.767),
              eco_invalid_flag_3 (VIA12 new at 46.791 26.145) and 11 more

The routing check found no rule violation, short or open among 50,835
signal nets. The frozen check, in its new version, still counts the new V1
cuts on the spare cells' M1 pins as changes of M1, so its item stays open
under the ``tool:`` row of ``signoff/pending``. It counts 16 where run A1-04
had 17. The access step of run A1-05 gives ``spare_56_mux`` one new point
(B2) where run A1-04 gave it two (A2 and B1), which would account for the
difference, but the items beyond the five listed were not compared.
Placement, the layers below M1, pins, pin order and outline passed, with ``nets_rerouted: 38`` and no cell added, removed,
resized or moved.

``make xor-lane`` (260 s) kept M1 and every layer below V1::

    19/0    M1 drawing         below V1       0.000000             0  same
    21/0    V1 drawing         V1 and up      0.005508            17  differs
    XOR PASS: no difference below V1

The equivalence check (``--only equiv --out build/signoff/a1_equiv -j 3``,
49 s) passed 6 of 6 items, with 294 of 294 outputs and 7,696 of 7,696
registers proved equal to the A1 netlist of ``make synth-lane-a1``.

``make gate-count-lane`` gave 15 gates (14 spare, 1 other), GATE COUNT
PASS. ``make eco-lane-corner-fails`` failed on all three planted faults on
this lane, as it must.

The DRC check (``--only drc --out build/signoff/a1_drc``, 421 s, on the
GDS of this run) ran on 52 of the die's 259 windows and gave::

    PASS  drc          3 of 3 items passed, 421 s

No M2.S.6 marker remains. The unjudged markers of the stock cells near
206.4 46.3 um show that the deck saw the place of run A1-04's M2.S.6
marker (206.17 45.73 um).

The following table compares the A1 lane of run A1-04, the last one judged,
with this run.

====================================  ==================  ==================
Item                                  Run A1-04           Run A1-06
====================================  ==================  ==================
``make eco-lane``                     stops in pass 2     ends without error
corner faults after the last pass     3 (M2)              0
routing ``Corner_Spacing/M2``         3                   0
routing ``Short/M2`` and ``shorts``   1                   0
routing items                         4 of 7 passed       6 of 6 passed
drc ``M2.S.6`` (52 of 259 windows)    1                   0
frozen ``layer/M1``                   17 new VIA12        16 new VIA12
equivalence                           PASS                PASS
``make xor-lane``                     PASS                PASS
``make gate-count-lane``              15 gates, PASS      15 gates, PASS
====================================  ==================  ==================

6 Repeatability and what was not run
------------------------------------

The ``make`` run used only the committed files of commit 6154c10 and the
final A0 lane of run 022, which run 022 rebuilt from committed files. Its
first route gave the same 15 faults as that of run A1-05, and its first
pass the same blockage count and remaining fault as the hand-run pass on
the first route of run A1-05, so the result can be repeated from the
committed files at ``ECO_THREADS=3``. Other thread counts
were not tried.

The A1 bench, timing, LVS and the other checks of a whole ``signoff run``
were not run on this lane, so its sign-off verdict is not known. The DRC
deck saw a fifth of the die.
