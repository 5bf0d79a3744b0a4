Run A1-02: change 2 on the routed lane of run 022
=================================================

Run A1-01 left two faults in the change-2 ECO. On the lane of run 018 the
GDS XOR failed on M1 by 63 V1 pads that jutted out of their 18 nm pins, and
on the lane of run 019 the router kept 2 violations until its time-out.
Both came from the access points. The router may land on any access point
of a pin's pin access index, which every cell of that master and
orientation shares, and the flow's pin access puts many of them at pin ends.
The ECO now gives each pin of a rerouted net an access point of its own,
under a pin access index of its own cell, and routes with ``-no_pin_access``.

Access points
-------------

``flow/eco/access_points.py`` takes, for each pin, in this order: the A0 V1
landing on the same net, so that the A0 pad is drawn again, an M2 access
point where the A0 wire reached an M2 pin shape (scan flop D, SI and SE,
XOR inputs), the A0 preferred point where the whole VIA12 pad lies inside
the pin, and otherwise a point of its own on an M2 track with the pad and
5 nm of pin beyond the cut inside one pin shape, clear of nearby M2 and V1
shapes. A pin that moved from a spare's tie net keeps its A0 landing only
where the pad juts out. Where every point of a new landing meets a held
signal wire, that net is routed again on its own A0 landings. The tie cell
released from ``lane_status[3]`` keeps its A0 pad as a lone VIA12 on a net
of its own (``keep_pads.py``), because that pad juts out of its pin.

The router does not keep the corner spacing of M2 and M3 (20 nm) against
special wires, so ``corner_check.py`` finds each corner of the ECO's wires
under 20 nm from another net, and a repair pass routes the net whose corner
is not a fixed pad again, with a blockage over the held line end. At most
three passes run, and ``make eco-lane-corner-fails`` shows the check failing
on two planted faults.

Trial before the post-route ECOs
--------------------------------

While the lane was rebuilt (run 022, run 019's flow), the ECO ran on its routed lane before the
threshold voltage, hold and slew ECOs (``5_2_route.odb``, ``A1_VARIANT``
``a1trial``), each step as it was added. The following table gives the
results.

====================================================  ==========  ================  ==========  =============
Step                                                  Router      Corner faults     M1 XOR      Time, memory
                                                      violations  under 20 nm       polygons
====================================================  ==========  ================  ==========  =============
own points only, preferred points and landings        6 shorts    not checked       not run     29 min, 4.9 GB
M2 contacts, moved pins, 2 held nets routed again     0           6                 not run     10 min, 5.2 GB
corner pass 1 (6 nets)                                0           1                 not run     4 min
corner pass 2 (1 net)                                 0           0                 1           2 min
tie cell pad kept                                     0           0                 0 (PASS)
====================================================  ==========  ================  ==========  =============

Times are at two threads for the first row and four for the others. The one
M1 difference of the repaired trial was the tie cell's pad (0.000072 um2).
With that pad drawn again by ``keep_pads.py`` on the repaired route, the
flow's final report, GDS and the XOR against the trial's A0 GDS gave::

    19/0    M1 drawing         below V1       0.000000             0  same
    XOR PASS: no difference below V1

That last step applied ``keep_pads.py`` after routing, by hand, where
``make eco-lane`` now runs it before routing.

On the final lane
-----------------

``make eco-lane ECO_THREADS=3`` then started on a copy of the final A0 lane
of run 022 (``make eco-lane-start``), before the tie cell's pad was kept::

    eco: 14 spares used, _76391__1 released from lane_status[3], ~reset from place9430
    access: 246 pins of 37 nets (37 A0 contact on M2, 173 A0 landing,
      20 A0 landing of another net, 248 copied, 16 own point), 2 held nets routed again,
      0 own points near fixed shapes, 1 landings of released pins dropped, 0 landings off a pin
    [INFO DRT-0199]   Number of violations = 96.
    [INFO DRT-0199]   Number of violations = 0.
    eco: routed after 699 s
    eco: 0 wire segments on M1, 209 V1 landings, 0 away from their access points
    corner: 37 nets, 8 corners under 20 nm on M2 M3

The first route thus ended with no router violation in 11.7 minutes at three
threads, with every V1 landing on its access point. One corner pass (8 nets,
6 blockages, 2 left out beside access points) mended all eight::

    [INFO DRT-0199]   Number of violations = 0.
    eco: routed after 431 s
    eco: 0 wire segments on M1, 63 V1 landings, 0 away from their access points
    corner: 37 nets, 0 corners under 20 nm on M2 M3
    CORNER PASS

A second run of ``make eco-lane ECO_THREADS=3`` on the same lane, with the
tie cell's pad kept before routing, gave the same route (96, 9, 2, 0
violations in 736 s, 209 landings on their access points) and one corner
pass (47, 1, 0 violations in 525 s)::

    pads: _76391__1/L keeps its A0 landing at 1341 27891 on eco_kept_pad_0
    corner: 37 nets, 0 corners under 20 nm on M2 M3
    CORNER PASS

Then ``make xor-lane`` (348 s) and ``make gate-count-lane``::

    19/0    M1 drawing         below V1       0.000000             0  same
    20/0    M2 drawing         V1 and up      1.931220           941  differs
    21/0    V1 drawing         V1 and up      0.006156            19  differs
    XOR PASS: no difference below V1
    gates used: 15 (14 spare, 1 other), limit 30
    GATE COUNT PASS

Not run
-------

No ``signoff run`` of ``signoff/wde_lane_a1.toml`` has a result on this
lane, so its equivalence proof, timing, DRC and LVS after the ECO are not
shown. That configuration names the A1 netlist (``make synth-lane-a1``,
which ran), the A1 layout and a ``[frozen]`` table from the A0 copy, and
``signoff validate`` reads it without error. ``make eco-lane-corner`` passed on the A1 lane, and ``make
eco-lane-corner-fails`` failed on both faults planted in a copy of it, as
it must.
