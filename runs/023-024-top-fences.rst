Runs 023 and 024: the top's detailed route and the fences
=========================================================

Run 023 is the top proper of run 022 (final lane views of run 022, parser
planned at 40%, rst_n below the input stripe, sink-pin hold repair after
the tree), taken from its clock tree through global route and into the
detailed route. Its router markers led to the placement of the fences,
which run 024 changes.

Run 023: global route
---------------------

After the tree the top had -33.1 ps of setup and -9.6 ps of hold with the
flow's constraints. The global route stage stopped twice at the same line
after its repair::

    [WARNING GRT-0115] Global routing finished with congestion.
    Repair antennas...
    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The repair's cells left one gcell over capacity (26 of 25 tracks at x 35.9
um, y 281.0 um, in the parser fence). The first change gave the flow's
incremental routes ``-allow_congestion``, as its first route has, and a
full route where no routes are left; the routes were still present after
each incremental route, and the stage stopped again. The antenna step, the
only step between, was then left out (``SKIP_ANTENNA_REPAIR = 1``): the kit
has no antenna rules and no diode. The third attempt ended in 42 minutes
(4 threads, 4.1 GB).

The repair reached +6.3 ps of setup and +5.8 ps of hold. The stage's own
report, after the last incremental route, reads:

=========================  =========================================================
Figure                     Run 023, global route
=========================  =========================================================
setup, worst               -46.8 ps, ``u_parser.head`` to ``u_parser.remaining[1]``
setup, total               -5,622 ps over 300 endpoints
hold, worst                -19.0 ps, ``u_input.head_data[407]`` to ``u_parser.command[919]``
overflow                   1 gcell
=========================  =========================================================

Run 023: detailed route
-----------------------

The detailed route ran alone on the machine with 12 threads. Its first
iteration took 47 minutes at up to 31 GB and ended with 69,194 markers,
more than run 021 (51,380)::

    Viol/Layer       M2     V2     M3     V3     M4     V4     M5
    EOL            2108      0   1976      0   1265      0    443
    Metal Spacing  1511      0   2211      0    574      0    600
    Short          5916    610   7910    150   3275    144   1029
    eolKeepOut    10260      0   6369      0   7945      0   2528

The router reports its progress by worker batches, and each of its four
batches gained most of its markers in its first part, the west column. The
route was stopped at the start of its second iteration, since it could not
end clean within the working time and its markers had a cause to find
first.

Cause: the detailed placer and the fences
-----------------------------------------

``make picture-input-region`` on the stages of run 023 shows the cause
(``runs/input_region_023.png``, global route). After global placement
(``3_3_place_gp``) and after the resizer (``3_4_place_resized``) the
parser's cells fill the west two thirds of its fence evenly. After the
detailed placer (``3_5_place_dp``) they lie at full density in a ring along
the fence's edges around an almost empty diamond, and the holder fences
show the same pattern in part. A comparison of the two databases gives:

=========================================  =================
Parser fence (41.9 x 47.0 um, 51.2% full)  3_4 to 3_5
=========================================  =================
cells moved, mean                          5.3 um
cells moved over 5 um                      2,377 of 5,836
largest move                               19.2 um
cell area in the central diamond           244 to 94 um2
=========================================  =================

The moves point straight out to the nearest edge, for example
``_55885_`` from (44.4, 291.6) to (25.5, 291.6) um. The detailed placer
packs a fence's members against the fence's edges instead of legalizing
each beside its place. Runs 020 and 021 had their markers at the corners of
the same fence.

Run 024
-------

Every fence is taken away once global placement has put its cells in place
(``fence_members.tcl``), as the input stripe's fence already was, so that
the detailed placer legalizes each cell beside its global placement and new
cells sit beside their nets. Run 024 rebuilds the top from the global
placement of run 023.

At placement the change did what was meant (``runs/input_region_024_placed.png``
against ``runs/input_region_023.png``). The detailed placer's summary and the
same comparison over the parser's former fence give:

=====================================  ============  ============
3_4 to 3_5 (detailed placement)        Run 023       Run 024
=====================================  ============  ============
total displacement                     70,496 um     22,026 um
HPWL growth                            9%            1%
parser cells moved, mean               5.3 um        0.4 um
parser cells moved over 2 um           4,039         0
largest parser move                    19.2 um       1.8 um
cell area in the central diamond       94 um2        246 um2
=====================================  ============  ============

The parser's cells now fill the west two thirds of the former fence evenly,
at the global placer's density, and the holders keep their even fill.

The tree and the global route of run 024 (4 threads) then gave, with the
flow's constraints:

=====================================  ==================  ==================
Figure                                 Run 023             Run 024
=====================================  ==================  ==================
after the tree, setup / hold           -33.1 / -9.6 ps     +0.1 / +6.0 ps
global route, setup (worst, total)     -46.8 ps, -5,622    +0.5 ps, 0
global route, hold (worst)             -19.0 ps            +10.0 ps
global route, overflow                 1 gcell             0
global route, wire length              1,055,858 um        914,742 um
global route stage, time               42 min              28 min
=====================================  ==================  ==================

``make clock-report-top`` on the tree of run 024 (placement parasitics)
reads the port registers at -35.0 to +33.6 ps around their mean at SS, the
east port registers at -16.5 to +21.1 ps, and the input port registers 35
ps ahead of the rest (the planned offset is 40 ps). Its largest clock slew
is 66.4 ps at TT, on ``wire10190/A``, a wire repeater that the design repair
put on the trunk from the clock port, above the limit of 60 ps.

The detailed route of run 024 (12 threads, alone on the machine but for an
A1 lane ECO at 3 threads) ended its first iteration in 35 minutes at up to
29 GB::

    [INFO DRT-0199]   Number of violations = 22053.
    Viol/Layer       M2     V2     M3     V3     M4
    EOL             799      0    298      0    106
    Metal Spacing   450      0    579      0     58
    Recheck        4188      0   2995      0    758
    Short          1861    141   2013      8    127
    eolKeepOut     5262      0   1009      0    525

=====================================  ==================  ==================
Detailed route, first iteration        Run 023             Run 024
=====================================  ==================  ==================
markers                                69,194              22,053
shorts                                 19,500              4,266
wire length                            966,949 um          815,164 um
time (12 threads)                      47 min              35 min
=====================================  ==================  ==================

The second iteration (47 minutes, peak 31 GB) left 3,636 markers, 1,157 of
them shorts, against 26,344 after the same iteration of run 021::

    Viol/Layer       M2     V2     M3     V3     M4
    EOL             144      0     62      0     18
    Metal Spacing    30      0    222      0      9
    Short            83      4   1062      0      5
    eolKeepOut      714      0    166      0     76

``runs/top_route_024.png`` (``make picture-top`` on the global route
database with the router's report of this iteration) shows where they lie:
in the holders' areas at the lanes' west edges, most in those of lanes 2 to
4 beside the ready and input logic, and in the east strip along the lanes'
east edges, where the row registers meet the lane pins. The third iteration
(10 minutes) left 2,900 markers and the fourth (5 minutes) 128, 62 of them
M3 shorts::

    Viol/Layer       M1     M2     M3     M4
    EOL               0      2      1      0
    Metal Spacing     1      0     31      0
    Short             0      1     62      0
    eolKeepOut        0      9      1      0

=========  ==========  ==========
Iteration  Run 021     Run 024
=========  ==========  ==========
0          51,380      22,053
1          26,344      3,636
2          25,270      2,900
3          11,376      128
4          8,466       20
5          7,201       9
6          6,429       9
7          6,072       0
=========  ==========  ==========

The route ended clean after its eighth iteration, 1 hour 48 minutes from
its start, at a peak of 31.7 GB::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 813396 um.

The routed ECOs of ``make route-top`` had just begun at the end of this
record's working time, so the run has no final database, sign-off, flat
timing or IR drop yet. Not run on this top: the routed
ECOs, the final stage, ``signoff run``, ``make flat-timing``, the IR drop
and the A1 change 1.
