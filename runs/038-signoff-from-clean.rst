Run 038: make signoff from a clean checkout
===========================================

The machine that held the build folder of runs 032 to 037 was replaced, and
every database, view and log of those runs was lost with it. This run lays
out both levels and both steppings again from the committed files alone: a
clean checkout of commit ``be502c5`` with an empty build folder, the lane
taken to its global route by ``make NUM_CORES=8
build/flow_lane/results/asap7/wde_lane/base/5_1_grt.odb`` and then ``make
signoff NUM_CORES=8 SIGNOFF_JOBS=8``, which goes on from the databases that
the first command wrote. The RTL, the constraints and the flow of the lane
are those of run 032 (commits ``776f485`` to ``0399dc1`` changed only the
top's flow and the records), and run 032 was made at the same thread count,
so its figures are the reference.

1 Lane to its global route
--------------------------

A clean clone of ``be502c5`` ran ``.ci/run`` beside it (16 passed, 0 failed
in 35.3 minutes at CI's 4 threads), and ``make synth-lane-a1`` ran beside it
too.

=======================  ==========  ==================================  =================
Stage                    Ended       This run                            Run 032
=======================  ==========  ==================================  =================
synthesis                01:06       10,292.058460 um2, 8,290 DFFHQNx1   the same
global placement         01:24       170 spare sets, 178.5 um2, 2.61%    the same
placement, repaired      01:36
clock tree               01:50
global route, repaired   02:23       11,942 um2 (53%), worst setup       the same
                                     -0.02 ps
=======================  ==========  ==================================  =================

The lane took 83 minutes from synthesis to its global route at 8 threads.

2 Routed lane, final step and sign-off
--------------------------------------

``make signoff`` started at 02:23 and took the lane through ``route-lane``
and ``final-lane``:

=======================  ==========  ==================================  =================
Step                     Ended       This run                            Run 032
=======================  ==========  ==================================  =================
detailed route           03:55       0 violations, 1 h 26 min, peak      0 violations,
                                     22.4 GB                             1 h 44 min
threshold voltage swaps  03:58       982 swaps, worst setup +17.4 ps     the same
hold ECO                 04:37       330 pins, 464 buffers, routed with  the same
                                     0 violations
slew ECO                 05:15       2 nets (decoder 0's staging clock   the same
                                     at 122 to 125 ps SS, spare_98_flop
                                     at 71.6 ps)
clock route              05:19       spare_98_flop's leaf at 78.6 ps     the leaf routed
                                     routed again, 0 violations          again (0399dc1)
final step and GDS       05:30       11,977 um2 (53%)
=======================  ==========  ==================================  =================

``signoff run signoff/wde_lane.toml`` (8 jobs, 05:35 to 06:01) gave
**SIGNOFF PASS wde_lane: 29 passed** (not applicable: frozen, antenna,
rebuilt, levels, faults), with setup +17.7 ps at SS, hold +9.0 ps at FF,
128 weights a cycle in the workload and the sustained runs, 46,390 cells
after synthesis, 7,674 um2 of cells, 44.012 mW, and its record check passing
on all 19 items against the figures of run 032 in ``runs/signoff.csv``. The
29th check against run 032's 28 is the record check, which 032 ran after its
figures were first written.

3 The top's rule on an empty build
----------------------------------

``make signoff`` then went on to ``signoff-top``, whose rule for the top's
final database stopped at once::

    touch build/flow_top/results/asap7/wde_top/base/6_final.busy
    touch: cannot touch '.../wde_top/base/6_final.busy': No such file or directory

The rule names only the final lane as its prerequisite and marks the top's
stage as running before ``final-top`` makes the top's databases, so on an
empty build the folder did not exist yet. Every earlier ``make signoff``
had run on a build folder that held the top. ``make signoff`` goes on past a
failed configuration, so it started the A1 lane's ECO, which ran beside a
side run of the same ECO started by hand; both were stopped. The rule now
makes the folder first (``signoff.mk``), and the top is laid out by that rule
(``make NUM_CORES=8 build/flow_top/results/asap7/wde_top/base/6_final.gds``,
from 06:08), with the A1 lane's ECO beside it at its 2 threads.
``make signoff`` itself has therefore not yet run end to end.

4 The top to its global route
-----------------------------

``make NUM_CORES=8 build/flow_top/results/asap7/wde_top/base/6_final.gds``
(06:08, the rule of ``make signoff`` with the folder made first) wrote the
final lane's views one corner a session, synthesized the top against them,
and went on:

=======================  ==========  ==================================================
Stage                    Ended       Figures
=======================  ==========  ==================================================
synthesis                06:13       100,292.6 um2 with the lanes
floorplan                06:15
global placement         06:30
placement, repaired      06:39
clock tree               06:59       3,250 hold buffers; worst setup -1.72 ps, hold
                                     +0.06 ps in the flow's report
global route, repaired   07:39       overflow 0 on every layer, 7.88% of the resources;
                                     worst setup +0.28 ps, TNS 0; 77,105 instances (8
                                     lanes), 560 hold buffers in the repair;
                                     199,841 um2 (74%)
=======================  ==========  ==================================================

Run 034, on the same lane views but placed on views from the lane's global
route, reached +2.45 ps and 76,809 standard cells at its global route. The
detailed route started at 07:39 at 8 threads and had not ended when this
record was written; ``route-top``'s ECOs, ``final-top``, ``flat-hold-top``
and ``signoff-top`` follow it in the same command.

5 The A1 lane beside the top
----------------------------

The A1 lane's change 2 (``make build/flow_lane/results/asap7/wde_lane/a1/6_final.gds``,
2 threads) ran beside the top. Its first route among held wires stopped
twice at the ECO's time limit of 1,800 s (``ECO_TIMEOUT``, exit 124): from
06:10 beside the top's placement and CI, and from 06:43 beside the top's
tree and global route, when it was at 7 router markers in its optimization
iterations. The first, stopped attempt (05:32, beside the lane's sign-off)
had ended that route inside the limit and reached its first corner pass.
``make signoff-lane-a1``, ``make xor-lane`` and ``make gate-count-lane``
failed for want of the A1 lane (exit 2), so stepping A1 has no layout of
run 038 yet; the limit stands, and the ECO is to run again with the machine
less loaded.

A third attempt, which ``make abstract-lane-a1`` started at 07:12 through
the same rule, ended its first route at 07:42 inside the limit with no router
marker, and its first corner check found 12 corners under 20 nm on M2 and M3
among 37 nets, as in run A1-17 (12, then 4, 5, 2 and 0); its corner passes
were running when this record was last written.
