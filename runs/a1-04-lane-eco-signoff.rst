Run A1-04: lane change 2 against its sign-off
=============================================

1 Before
--------

The figures of this section come from the sign-off run on the lane of
run A1-02. That lane passed its own checks (0 router violations,
``make eco-lane-corner`` PASS, ``make xor-lane`` PASS, 15 gates), but
``signoff run signoff/wde_lane_a1.toml`` failed its routing and DRC checks,
with the faults given in the following table.

======================================  =====  =============================================
Item                                    Count  Nets
======================================  =====  =============================================
routing ``Corner_Spacing/M2``           1      ``eco_invalid_flag_3`` and ``net10445``
routing ``Corner_Spacing/M3``           6      ``net9429`` (three), ``_04749_``, ``_06941_``,
                                               ``eco_invalid_product_2``, each with a held net
routing ``Lef58EolKeepOut/M4``          3      ``_08221_`` and ``net9429``
routing ``Lef58SpacingEndOfLine/M4``    1      ``_08221_`` and ``net9429``
routing ``Min_Area/M2``                 1      ``eco_kept_pad_0``
drc ``M3.S.6``                          3      three of the M3 corner faults above
======================================  =====  =============================================

The frozen check gave ``nets_rerouted: 38`` and ``layer/M1`` failed with 17
new VIA12 cuts on the spares' M1 pins.

2 Cause
-------

No neighbour was moved. Both routes of run A1-02 printed ``0 held nets
differ from A0``, and the 38 rerouted nets are the 37 of the ECO and
``eco_kept_pad_0``. Every fault pairs one net that the ECO routed with one
held net.

The faults lie at the router's patches, the short ``RECT`` shapes that
the router adds to a wire (about 81,500 of them on M2 and M3 of this lane). ``dbWirePathItr`` does not return them, so three
scripts missed them:

- ``lane_route.tcl`` copied each held net into special wires without its
  patches, so the router never saw ``net10445``'s M2 patch beside the new
  access point of ``spare_25_buf/Y`` nor ``_08221_``'s 61 nm M4 patch beside
  ``net9429``'s new line end.
- ``access_points.py`` chose ``spare_25_buf/Y``'s own point at 46791 26037,
  17 nm in x and 18 nm in y from that patch.
- ``corner_check.py`` missed the six M3 faults, each at a patch that the
  router put on an ECO net 18 nm in x and 0 to 3 nm in y from a held line
  end.

The router's checker also measures the corner rule in x and in y alone. The
M2 fault is 24.7 nm along the diagonal, which the check's Euclidean measure
passed. The router keeps no corner spacing to special wires at all, so
every line end that it draws beside a held one can fail.

The released tie cell's kept pad is a lone VIA12 whose M2 part is 28 by
18 nm (504 nm2), under the M2 minimum area of 666 nm2. In A0 it was part of
the ``lane_status[3]`` wire.

3 Fix
-----

- ``layout_shapes.py`` decodes the patches (a RECT opcode with three
  operands, offsets from the point before), and ``net_rects`` returns them.
- ``corner_check.py`` uses the x and y measure, checks every net whose wires
  differ from the A0 copy beside the listed ones, and lists the held M2 and
  M3 line ends within 600 nm of the nets of its faults. With these changes
  it finds all seven corner faults of the sign-off on the A1 lane of run
  A1-02::

      corner: M2 eco_invalid_flag_3 at 46805 26028 is 18 nm from net10445 at 46822 26010
      corner: M3 _04749_ at 199386 45101 is 18 nm from _07270_ at 199404 45101
      corner: 38 nets (37 listed, 1 others changed), 7 corners under 20 nm on M2 M3
      CORNER FAIL

- ``access_points.py`` sees the patches and the same measure, and moved
  ``spare_25_buf/Y`` to 46791 26145.
- ``lane_route.tcl`` copies the held patches (94,913 on this lane) into the
  special wires. A repair pass puts a blockage over every listed line end
  as well as over the faults, and leaves router markers against those
  blockages alone to the corner check. ``ECO_CORNER_PASSES`` is 4.
- ``keep_pads.py`` gives the kept pad a 9 nm M2 patch (37 by 18 nm) on the
  side clear of other M2, as the router does for a stacked via. M1 is not
  touched.
- ``make eco-lane-corner-fails`` plants a third fault that only a patch,
  the x and y measure and the changed-net list reveal.

4 After
-------

``make eco-lane ECO_THREADS=3`` ran on a copy of the final A0 lane of
run 022. The first route ended clean in 695 s with 209 landings on their
access points, and the corner check then found 15 faults, all M3, all
18 nm in x and 0 to 3 nm in y from a held line end. The following table
gives each step.

=================  =====  =========  ===========  ======  =============================
Step               Nets   Blockages  Router       Time    Corner faults after
                                     markers
=================  =====  =========  ===========  ======  =============================
first route        37     0          0            697 s   15 (M3)
corner pass 1      10     26,246     2            888 s   4 (M2, at spare cells' pins)
corner pass 2      4      12,543     2            828 s   3 (M2), and one short
=================  =====  =========  ===========  ======  =============================

Pass 1 stopped ``make`` on its two markers, both against blockages alone,
before markers of that kind were left to the corner check, so passes 2 to
4 were run by hand from its database with the same commands. Pass 2 left a
short between ``spare_56_low`` and ``_04752_`` on M2 (201.879 45.972 um) and
the error stopped it. Its database was taken through the flow's final
report step and judged with ``signoff run signoff/wde_lane_a1.toml --only
routing --out build/signoff/a1_routing -j 3``::

    FAIL  routing      4 of 7 items passed, 968 s
            fail rules/Corner_Spacing/M2: 3 ...: eco_invalid_any and net9429 at 201.156 45.495 um,
              eco_invalid_flag and eco_invalid_flag_1 at 136.901 26.019 um,
              eco_invalid_none_01 and spare_141_low at 206.166 45.729 um
            fail rules/Short/M2: 1 ...: _04752_ and spare_56_low at 201.915 45.981 um
            fail shorts: 1 shorts: _04752_ to spare_56_low on M2 at 201.897 45.981 um

``--only frozen,equiv --out build/signoff/a1_logic`` on the same database
gave equiv PASS (294 of 294 outputs and 7,696 of 7,696 registers) and
frozen FAIL on ``layer/M1`` alone, with the same 17 new VIA12 cuts as
before (``eco_invalid_flag_3``'s at 46.791 26.145 um instead of 26.037) and
``nets_rerouted: 38``. ``make gate-count-lane`` gave 15 gates (14 spare, 1
other), GATE COUNT PASS. ``make eco-lane-corner-fails`` failed on all three
planted faults, as it must, and on the same database found the three M2
faults of the routing check. The following table compares the routing
and DRC items.

======================================  ======  =====
Item                                    Before  After
======================================  ======  =====
routing ``Corner_Spacing/M2``           1       3
routing ``Corner_Spacing/M3``           6       0
routing ``Lef58EolKeepOut/M4``          3       0
routing ``Lef58SpacingEndOfLine/M4``    1       0
routing ``Min_Area/M2``                 1       0
routing ``Short/M2`` and ``shorts``     0       1
drc ``M3.S.6``                          3       0
drc ``M2.S.6``                          0       1
======================================  ======  =====

The DRC check (``--only drc --out build/signoff/a1_drc``, 1,210 s, on the
GDS below) ran on 52 of the die's 259 windows and gave::

    FAIL  drc          3 of 4 items passed, 1210 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm'
              at (206.17, 45.73) in wde_lane; stock blocks have none

The M3 corner faults, the M4 end-of-line faults and the kept pad's minimum
area are mended. The lane is not clean. Each remaining M2 fault lies at a
spare cell's pins (``spare_56_mux``, ``spare_141``, ``spare_30_buf``),
18 nm in y and 3 nm in x from the other corner, where a line end within
100 nm of an access point gets no blockage. The fault between
``eco_invalid_flag`` and ``eco_invalid_flag_1`` at ``spare_30_buf`` stayed
through pass 2, which routed ``eco_invalid_flag`` again, so the next step
is to keep 20 nm in x or y between the pads and patches of one cell's new
access points in ``access_points.py`` and to block line ends nearer to the
access points. The short came from pass 2. As committed, ``make eco-lane``
therefore stops with an error in its second pass on this lane.

5 Not run
---------

The judged database was written to GDS by the flow's ``do-gds`` step, and
``make xor-lane`` (286 s) kept M1 and every layer below V1::

    19/0    M1 drawing         below V1       0.000000             0  same
    XOR PASS: no difference below V1

``make eco-lane`` did not run to its end in one call, and no database of
this fix has passed its own corner check. A whole sign-off, ``make
a1-tb`` and the timing of the A1 lane were not run, and the DRC deck saw
only a fifth of the die.
