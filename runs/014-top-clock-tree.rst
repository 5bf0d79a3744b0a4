Run 014: top clock trunk balanced to the lane's latency
=======================================================

The top's tree follows the plan: a trunk of BUFx16f buffers runs from the
south clk pin north over the lane column, one in each channel (the south
margin for lane 7), right under the lane clock pins at x 144.2 um. Each
trunk buffer feeds a BUFx4 tap for the lane above it and a BUFx12 root
for the west and the east branch at that height. Every top register joins
the branch of the nearest channel on its side, and the tree builder builds
only the 16 branch nets (clock_trunk.tcl, -clk_nets). After the tree,
post_cts.tcl buffers long clock wires, evens out the leaves of each branch
and delays each tap to the latest one, the lane taps counted at their pin
arrival plus the lane's insertion from its view.

The first tree read 5,209 hold misses down to -202.6 ps on the paths from
the lanes into the east registers. The timer does not use a view's
min/max_clock_tree_path groups, and the lane's views were written with an
ideal clock, so the top saw the lane's registers at the lane's clock pin,
about 460 ps before they are clocked::

    final lane view, slow    clk->row_data[0] 91.7 ps, clock tree path 402.0 / 516.0 ps
    propagated clock         clk->row_data[0] 565.5 ps, lnk_data[5] setup -298.3 ps

The views for the tree and routing were therefore written again from the
lane's final database and SPEF of run 011 with the clock propagated, so
that their arcs carry the lane's insertion. ``make abstract-lane`` now
writes the lane's own views that way, and the top reads those. Hold repair with the flow's own constraints stalled as
well (RSZ-0064 at -130 ps on scan enable pins), because every path from
scan_en already fails setup at the functional period. Hold is now
repaired in mode shift and then in mode func, and setup in mode func.

The following table gives the tree at each corner (4_cts.odb, placement
parasitics, one corner a session, make clock-report-top).

==============================  ============  ============  ============
Figure (ps)                     slow          typ           fast
==============================  ============  ============  ============
Lane clock pins, mean (spread)  608 (-11/+15) 446 (-7/+9)   356 (-16/+16)
Lane registers, mean            1,067         790           635
Port registers, mean            1,075         791           633
Port registers about the mean   -32.5/+43.4   -24.1/+34.2   -33.2/+34.6
East port registers             -31.6/+32.7   -13.3/+33.3   -16.8/+32.5
Top registers about the mean    -32.2/+114.6  -22.4/+73.5   -33.8/+65.1
Clock slew, worst pin           57.0          54.4          55.0
Setup WNS                       -163.6        -116.2        -83.0
Hold WNS                        -6.2          4.1           -1.5
==============================  ============  ============  ============

The port registers miss the 30 ps by up to 13 ps on their late side: the
leaf pass only delays early leaves, and a few leaves (the reset registers
and some east leaves) lie above the target. The worst setup path is a
lane's scan output to its top pin 465 um away on placement parasitics
(-163.6 ps), which the route probe had met on M7.

The insertion is long, 1,067 ps at slow, because the trunk's far end takes
about 600 ps and the lane adds 459 ps. Every tap is delayed to it, with
1,200 delay cells in leaves and taps, and the shift-mode hold repair put
10,991 hold buffers on chain paths that cross branches, where the 5%
derates act on several hundred picoseconds of unshared clock. A trunk fed
at mid height would halve the trunk's part; it was not tried.
