Run 033: trial top around the lane of the changed RTL
=====================================================

The top of the changed RTL (commit ``e7dee69`` onwards: five credits a lane
and the ready rule that counts a credit returned with a take) was synthesized
and placed against lane views written from run 032's global route
(``make abstract-lane ABSTRACT_STAGE=5_1_grt``, 4 threads), to try the new
outline of 458.028 x 595.89 um while the lane was routed.

The first trial reached its global route at +0.65 ps (the flow's report) with
2,135 overflows, all of them horizontal, on M4 (1,747) and M6 (374)::

    violation type: Horizontal congestion
        srcs: net:g_east\[3\].u_east.row_data\[193\] ... row_data\[53\]
        comment: capacity:0 usage:5 overflow:5
        bbox = (439.4700, 342.0000) - (440.0400, 342.5700) on Layer -

Every marker lay in the column of global-route cells from x 439.47 to
440.04 um, on the row nets from the lanes' east pins to the east strip. The
lanes, 370.008 um wide at x 70.032, ended exactly on x 440.04, a boundary of
the router's 0.57-um cells counted from the die origin, so the cell of each
row pin lay wholly inside its lane, where a lane leaves no horizontal
capacity. At the freeze the lanes ended at x 431.4, 0.48 um into their cell,
and the global route had no overflow (run 019). ``flow/wde_top/macros.tcl``
now moves the lane column west on the 48-nm grid until the east edge lies
within a quarter cell of a cell's middle (x 69.888, edge at 439.896 um), and
the second trial starts again from the floorplan.

=================================  ==================  ==================
Figure                             First trial         Second trial
=================================  ==================  ==================
lane column x                      70.032 um           69.888 um
lanes' east edge in its cell       0.00 of 0.57 um     0.43 of 0.57 um
global route overflow              2,135               0
setup at global route (flow)       +0.65 ps            +0.11 ps
=================================  ==================  ==================

The second trial (4 threads) reached its global route with no overflow and +0.11 ps in the flow's
report, 75,024 cells on 9,449 um2 (run 024 at the freeze: 74,473 cells), and
+31.1 ps after the placement's repair. Both trials took lane views from run 032's
global route, so their timing is a trial's: the top proper starts again from its clock tree
with the final lane views and runs ``make route-top`` and its ECOs.
