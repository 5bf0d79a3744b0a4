Run 002: lane placed at the derived outline
===========================================

The lane RTL was placed in the derived strip of 381.24 x 64.80 um, through
the flow's own steps: SRAM row, pin sides, scan flop swap after the
floorplan, spares and scan stitching after global placement, and a setup and
hold repair after detailed placement. The figures are at the slow corner with
the functional constraints (scan_en held low), the 5% derates, the 10% SRAM
derate and 33 ps of setup uncertainty, on an ideal clock.

The floorplan repair left no path needing SLVT, so the only SLVT cells are
the 159 swaps of the post-placement repair::

    [INFO RSZ-0051] Resized 210 instances: 51 up, 0 up match, 0 down, 159 VT
    [INFO RSZ-0032] Inserted 266 hold buffers.

Before that repair the worst endpoint was a scan enable pin, because the
flow's constraints leave scan_en free at the lane's 45% budget and its net
reaches 7,503 flops::

       0* | ... |  -90.557 |    -2917.0 |   -21366.3 |    746 | spare_94_flop/SE
    final | ... |    0.037 |     -499.9 |        0.0 |      0 | u_sequencer.current_remaining\[3\]$_DFFE_PP_/D

The functional constraints then read -4.9 ps on a stream buffer staging path
(``g_decoder[1].u_buffer_control.read_pointer`` to
``g_decoder[0].u_buffer_control.staging_word``).

The following table gives the placed lane.

==============================  ===============================
Figure                          Value
==============================  ===============================
Cells (without taps)            56,390
Cell area, taps included        7,627 um2
SRAM area                       4,213 um2
Core                            379.08 x 61.56 um, 23,336 um2
Utilization                     50.7%
SLVT share                      0.3%
Scan flops, chains              7,503 in 17 chains of 441 or 442
Spares                          159 clusters, 2.19% of cell area
Setup WNS / TNS, slow           -4.9 / -95.8 ps
Hold WNS, fast                  +0.1 ps
Global placement overflow       318 (RUDY estimate)
==============================  ===============================

The following table gives the run times on 4 threads.

=========================  ========
Stage                      Time
=========================  ========
Synthesis                  2:33
Floorplan, macros, taps    1:39
Global placement, pins     4:54
Resize                     1:52
Detailed placement         2:03
Repair after placement     3:31
=========================  ========

Not checked: routing. The global placer's congestion estimate stays high
(overflow 318), so global routing of this placement is the next test.
