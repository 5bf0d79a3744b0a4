Runs 020 and 021: the top's detailed route against the final lane views
=======================================================================

Both runs rebuilt the top from its netlist against the final views of lane
run 019 (LEF obstructions to 62.033 um, Liberty at SS, TT and FF written
one corner a session), on the floorplan of run 019, with 8 threads up to
global route and 12 threads for the detailed route. The databases, logs
and marker reports of both runs were lost with the machine that ran them.
This record keeps the figures that were read off the logs while the runs
went on, so it quotes fewer tool lines than the others.

Run 020
-------

Global route ended with no overflow and +0.7 ps of setup slack with the
flow's constraints. The detailed route peaked at 36.8 GB and stalled:

=========  ==========
Iteration  Violations
=========  ==========
0          62,077
1          44,097
2          42,982
=========  ==========

About 90% of the markers of iteration 1 lay in the parser's fence, which
the repair had filled to 75%. The run was stopped. After the tree, the
ready register began its setup repair at -367 ps, because the hold repair
had put delay cells on ``s_axis_tdest[0]`` and ``s_axis_tvalid`` ahead of
their port buffers, where they also delay the ready cone.

Run 021
-------

The parser was planned at 45% instead of 60% (fence y 271.35 to
313.20 um, 56.9% after repair). The tree came out at -44.3 ps with 2,395
hold buffers, and global route at no overflow, -15.5 ps with the flow's
constraints (TNS -45 ps) and 820 more hold buffers. The detailed route
(12 threads, 30 to 34 GB) converged, but slowly:

=========  ==========
Iteration  Violations
=========  ==========
0          51,380
1          26,344
2          25,270
3          11,376
4           8,466
5           7,201
6           6,429
7           6,072
8           5,700
9           5,387
10          4,643
=========  ==========

At about 10% an iteration it would not have ended clean within the
router's 20 iterations, and it was stopped at the end of the working time.
The markers of iteration 5 gathered at the parser fence's west corners,
facing the input stripe (x 24 to 44 um, y 296 to 312 um, and x 24 to
36 um, y 272 to 284 um), and at its north-east corner (x 52 to 60 um, y
300 to 312 um).

Changes that followed
---------------------

- The parser is planned at 40%, with twice the fence spacing to the
  holders north and south of it (``regions.tcl``), for its corners.
- The stream input pin nets between a port and its port buffer are kept
  out of the repair after the tree (``post_cts.tcl``), so that a hold
  delay goes after the buffer, on the branch to the short path's sink,
  and no longer delays the ready cone.

Not done: no top of these runs was routed clean, so there is no top
sign-off, flat timing, IR drop or clock figure from them.
