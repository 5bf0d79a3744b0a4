Run 034: the top on the final lane views
========================================

Run 033's trial top (commit ``0b6d20e``) reached its global route with no
overflow on lane views taken from the lane's global route. This run carries
that top from its clock tree on, with the views of the final lane of run 032
(``make abstract-lane``, one corner a session), as the flow does: the tree
and every later stage read the lane's final views. The floorplan and
placement are those of run 033's second trial (75,024 cells at its global
route).

1 Tree and global route
-----------------------

``make cts-top grt-top`` at 8 threads, beside the lane's sign-off and the
A1 lane ECO:

=======================  ============  ==============================================
Stage                    Time          Figures
=======================  ============  ==============================================
clock tree               14 min        3,159 hold buffers at the tree; setup +0.85 ps
                                       and hold +9.8 ps in the flow's report (10 ps
                                       margin), 8 endpoints left to the resizer
global route             28 min        overflow 0 on every layer, 7.88% of the
                                       resources used; repair: 2 buffers for 34 slew
                                       misses, 5 threshold swaps for 16 setup misses,
                                       19 hold buffers; worst setup +2.45 ps, TNS 0;
                                       76,809 standard cells and 8 lanes, 199,817 um2
                                       (74% of the core with the lanes)
=======================  ============  ==============================================

2 Detailed route
----------------

The first ``make route-top`` ran at 10 threads beside the lane's sign-off
(3 jobs, up to 10.5 GB) and the A1 lane ECO (2 threads, up to 8 GB). Thirty
minutes in, at half of the router's first iteration, the kernel's memory
killer ended the router at 27.4 GB (``Out of memory: Killed process ...
openroad.bin``). The A1 lane ECO was stopped and ``make route-top`` started again at 12
threads, with side runs of at most about 10 GB beside it.

The router's markers by iteration (12 threads):

=========  ===========  ========  =============
Iteration  Markers      Time      Peak memory
=========  ===========  ========  =============
0          21,921       51 min    30.9 GB
1          4,010        55 min    31.2 GB
2          3,037
3          170
4          28
5 to 20    27, then 1
=========  ===========  ========  =============

The route ended after its 20th iteration with one marker, a metal spacing
fault on M3 between ``VSS`` and ``fanout_129_0_7`` at (57.024, 333.689) um,
2 h 25 min after the start of ``make route-top``. ``runs/top_routed_034.png``
shows the routed top with that marker, at the lane 3 holder of the west
column.

3 Routed ECOs
-------------

The threshold voltage swap on the extracted wires read +15.3 ps of setup
and -20.0 ps of hold (the flow's constraints), and swapped 12 drivers of
data nets over 300 ps, with no cell on a failing path. The hold ECO listed
160 pins (none left for lack of setup slack) and put its buffers in front
of them, but the detailed route that follows stopped at the start of its
first iteration::

    [ERROR DRT-1231] Pin u_parser.command\[494\]$_DFFE_PP_/SE does not have access point

on a scan enable pin whose net the ECO had not touched, so ``make
route-top`` ended there (rc 2). ``flow/scripts/eco_detailed_route.tcl``
(commit ``0c4b7c6``) now destroys the wires of such a pin's net, keeping its
guides, and routes again in the same session, at most three times, in the
hold and slew ECOs. ``make route-eco-top``, two rounds of ``make
eco-electrical-top`` and ``make eco-cone-top`` were then started again from
the swapped database at 12 threads (commit ``0c4b7c6``)::

    [ERROR DRT-1231] Pin u_parser.command\[494\]$_DFFE_PP_/SE does not have access point
    eco route: u_parser.command\[494\]$_DFFE_PP_/SE had no access point, wires of fanout_124_0_30 destroyed, route 1 again
    ...   Completing 50% with 258 violations.   elapsed time = 00:24:04, memory = 31912.40 (MB).
    [ERROR DRT-1231] Pin u_distributor.g_holder\[1\].u_holder.data\[232\]$_DFFE_PP_/SE does not have access point
    eco route: u_distributor.g_holder\[1\].u_holder.data\[232\]$_DFFE_PP_/SE had no access point, wires of fanout_131_0_7 destroyed, route 2 again

The retry works, but the second fault came 24 minutes into the first
iteration, and each retry starts the route from its pin access again. Both
pins are scan enable pins of flops, on nets of the scan enable's fanout
tree, which the ECO did not touch. The third attempt was stopped at the end
of the session, so the routed top still stands at its swapped database
(``5_route.odb`` after the threshold swaps, 5_5 not written). 
The hold ECO's edits were made again in a session of their own on that
database (178 buffers on the 160 listed pins, wires of 160 nets destroyed),
and the cells within 3 um of each failing flop listed: no hold buffer lies
there, so the new cells do not block those pins. The router loses the
access points of untouched pins when it routes the whole top again, one at
a time and late in an iteration. The top's electrical ECO routes only its
own nets among held wires (``top_route.tcl``) and does not meet this; the
next run should route the hold ECO's nets the same way instead of retrying
one pin at a time.
