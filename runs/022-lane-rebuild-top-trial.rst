Run 022: the lane rebuilt from the committed files, a trial top for the ready cone and the router
==================================================================================================

The machine was replaced before this run, and no database survived, so the
lane was rebuilt from its RTL with ``make final-lane`` and ``make
abstract-lane`` (8 threads) from the committed files. The top was then
built twice: a trial (``FLOW_VARIANT=trial``) against lane views written
from the lane's global route (``ABSTRACT_STAGE=5_1_grt``), to reach a
global route early, and the top proper against the final lane views.

Lane
----

The rebuild repeated run 019 to the last digit up to the hold ECO::

    vt swap before: worst slack max -38.9, hold -13.7
    vt swap after:  worst slack max +10.1 (1,071 swaps)
    eco_hold: 471 pins to fix        apply_hold: 637 buffers

The hold listing no longer holds the pins that needed no buffer (run 019's
record), so the hold ECO routed 373 nets again instead of 2,334, and the
slew ECO then listed three data pins instead of two::

    eco_slew: u_row_register.u_output_gate.u_icg_part2/SE 433.8 ps
    eco_slew: g_decoder[2].u_buffer_control.staging_word[29]$_DFF_P_/D 329.1 ps
    eco_slew: g_decoder[3].u_buffer_control.staging_word[29]$_DFF_P_/D 329.1 ps
    eco_slew: u_code_limits.g_layer[0].g_length[11].entry_limit[3]$_DFF_P_/CLK 70.3 ps

The detailed route and both ECO routes ended with no violation, and
``signoff run signoff/wde_lane.toml`` passed (6 jobs, 39 minutes)::

    SIGNOFF PASS wde_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The following table compares the two runs.

===============================  ==============  ==============
Figure                           Run 019         Run 022
===============================  ==============  ==============
setup at SS (sign-off)           +10.0 ps        +9.5 ps
hold at FF (sign-off)            +7.1 ps         +7.0 ps
clock slew at TT                 51.6 ps         51.8 ps
port skew at SS                  47.7 ps         47.4 ps
IR drop (VSS)                    0.22%           0.22%
power                            43.4 mW         43.4 mW
cells, routed                    51,375          51,375
utilization (own check)          53.44%          53.44%
spares                           2.24%           2.24%
===============================  ==============  ==============

A first trial top with views from the lane's placement was stopped at its
clock tree: a placed lane has no tree, so its view gives a clock insertion
of 0 to 1,337 ps, and the tap balance added delay cells to 2,146 ps.

Trial top
---------

The trial had the parser planned at 40% (39.9% of its fence at the
floorplan, 52.6% after the tree's repair, run 021: 56.9%) and the stream
pin nets kept out of the repair after the tree:

=========================  ====================  ====================
Figure                     Run 021               Run 022 trial
=========================  ====================  ====================
setup after the tree       -44.3 ps              -28.6 ps
hold buffers, tree         2,395                 2,164
setup at global route      -15.5 ps, TNS -45     +0.2 ps, TNS 0
hold buffers, global       820                   443
global route overflow      0                     0
=========================  ====================  ====================

Two paths into the ready register were read on the trial's global route
(SS, the flow's parasitic estimate):

- ``s_axis_tdest[1]`` at -4.0 ps. Behind its port buffer the hold repair
  had put an ``HB4xp67`` of 87 ps in front of a decode gate that feeds
  both a credit counter (the short path) and the ready register. The 18
  hold cells in the ready register's fan-in were removed on a copy, which
  moved its setup slack from -4.0 to +48.8 ps and left hold at -55.7 ps.
- ``rst_n`` at -88.3 ps after the tree (+16.9 ps at global route). The raw
  pin drops the ready register in the first reset cycle, and it entered
  at x 196 um on the south edge, 463 um of wire from the register, with a
  hold cell of 30 ps on its pin net taken by the reset registers' input.

Changes that followed (for the top proper):

- ``rst_n`` enters below the input stripe (x 14.03 um), under the ready
  register; the reset registers stay near the middle of the die, whose
  own input carried 275 ps of hold cells and takes the longer wire instead.
- The ``rst_n`` pin net is kept out of the repair, like the stream pins.
- After the tree, hold is repaired first where 100 ps of setup slack stays
  (``HOLD_SETUP_GUARD``), then by delay cells in front of the sink pins
  whose setup slack pays for them (``sink_hold.tcl``), then as before. On a
  copy of the trial's global route with the ready cone's hold cells removed
  (placement estimate), the guarded repair left 5 endpoints, and the ready
  register kept its slack through all three steps.

The trial's detailed route did not give a figure. At 6 threads it was
stopped by hand when its memory (22 GB) and the lane's hold ECO route
(20 GB) together left no free memory; at 4 threads the kernel ended it
(signal 9, 18.8 GB peak) at the start of its first iteration, beside the
lane's sign-off; a third start at 6 threads was stopped to free the
machine at 10% of its first iteration, where it counted 11,933 violations.
A count taken part way through an iteration is not comparable with the
iteration ends of run 021.

Top proper
----------

The top proper was built against the final lane views with these changes.
At the floorplan ``rst_n`` sat at x 14.03 um. After the tree, 610 pin nets
were kept out of the repair, the shift-mode hold repair inserted 2,654
buffers, the guarded repair left 29 endpoints, the sink pins of 18 of them
had no setup slack to pay for a delay cell, and the last repair left them
short::

    sink_hold: pass 1, 0 delay cells, 18 endpoints left to the resizer
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -33.06
    worst slack min -9.59
    tns max -134.13

Its global route was running at this commit, so its ready cone, its
rst_n path and the 18 endpoints have not been read yet.

Not done
--------

No top was routed clean, so the top has no sign-off, flat timing, IR drop
or clock figures from this run.
