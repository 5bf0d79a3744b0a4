Run 010: top placed with the registered reset
=============================================

After run 008 the east port registers and the status valid took the top's
registered reset instead of the rst_n pin, and only the s_axis_tready
register still takes the pin. The flow followed. rst_n now enters at the
foot of the west column, the reset registers are moved beside it after
global placement, and the rst_n spine is gone. The load-enable clusters of
run 008 stay, since the registered reset also gates 277 registers in each
east fence.

The top was synthesized again from the committed RTL and run through every
target (synth-top, floorplan-top, gpl-top, place-top, report-top,
congestion-top), at two threads, in 19 minutes::

    std cells 44616, area 5868.2 um2, 9586 flops (eight wde_lane black boxes apart)
    worst slack max -59.4
    tns max -133.1

Twelve endpoints fail at the slow corner in mode func. Five are the scan
inputs of lanes 0 and 1, whose view keeps its scan arcs in the functional
mode (227.9 ps of setup at ``u_lane_0/scan_in[9]``, 470 um from the pin).
The other seven, at -6.3 ps at most, run from the parser into the status
reply and the parser's own command queue.

The global-route probe did not pass::

    Total          5743543       1707818           29.73%            24 / 36 / 296309
    worst slack max -407.3

The overflow sits at the west end of the lane column (x 30 to 70 um) and
on M7 over the lanes. The vertical demand of the 20 um west column (the
512-bit beat bus to eight holders and the parser, the parser in three
boxes between the holders) spills over the lanes, where only M7 is free. A
variant with a 36 um west column did not finish its repair in this round,
so the width that routes is not known yet.

The following table compares run 008's last placement with this one (slow
corner, functional constraints, ideal clock).

==============================  ====================  ====================
Figure                          Run 008 (clusters)    Run 010
==============================  ====================  ====================
Raw rst_n loads                 2,216 + 4             3
Setup WNS / TNS (ps)            -111.4 / -35,338      -59.4 / -133.1
Failing endpoints               1,203                 12
Setup WNS at FF (ps)            16.3                  91.8
Hold WNS at FF, no tree (ps)    -3.0                  -4.1
Top cells (taps apart)          56,252                55,709
Cell area (um2)                 8,461                 8,438
West column / east strip        57.5% / 31.6%         57.2% / 31.8%
Global-route overflow           350,911               296,309
Slack on route parasitics (ps)  -602.1                -407.3
==============================  ====================  ====================

Nothing was checked after global route: no clock tree, hold repair, IR
drop or detailed route. The flow SDC (scan_en free at 1,111 ps) still reads
-3,021 ps on the scan_en tree.
