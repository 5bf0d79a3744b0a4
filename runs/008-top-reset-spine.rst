Run 008: rst_n spine and placement repair at the top
====================================================

Run 006 left 2,215 failing endpoints on one input. The east port registers
gate their load with the raw rst_n pin, so that their data hold from the
first reset cycle on, and rst_n has a locked input delay of 550 ps. The
ready and status-valid registers in the west column take the raw pin too.

The flow now rebuilds that net after global placement (``reset_tree.tcl``,
before the resize step). The pin moved to the foot of the east strip. A
buffer at the pin drives a spine of four nodes up the east gap, one in every
second channel, and each node feeds a drop buffer in the east fence of the
two lanes beside it. The fanout behind each drop (the load enable of 277
registers, two pins each) is split by height into clusters of 32 loads at
most, each behind its own buffer. The reset registers moved beside the pin,
and the ready and status registers hang on a branch of their own.
Placement ends with a setup repair on the functional constraints, after
which new buffers join the fence they sit in (``repair_place.tcl``).

Three faults of the flow came up on the way. Timing-driven global placement
stopped in its rebuffering of the scan_en port buffer::

    [CRITICAL RSZ-2008] buffering pin input636/Y: wire step options empty

It is off now, and synthesis buffers are removed at the floorplan instead.
Repair then put its bus buffers into the fences around their drivers, and
legalization failed on an overfull input fence::

    [ERROR DPL-0017] cannot place instance u_input.skid_data\[409\]$_DFFE_PP_.

Fences are now sized at 60% fill and take new cells only up to 75%, the rest
legalizing just outside them. Without the load clusters, repair chained
seven buffers through each east fence (230 ps behind the load gate).

The following table gives the placed top at the slow corner with the
functional constraints on an ideal clock. Figures from run 006 on used the
lane's abstract of the day, 381.24 x 64.80 um at first, 361.368 x 61.56 um
from the third column on.

==============================  ============  ============  ============  ============
Figure                          Run 006       Spine         New lane      Clusters
==============================  ============  ============  ============  ============
Die (um)                        429.3x558.6   429.3x558.6   409.4x532.7   409.4x532.7
Setup WNS (ps)                  -405.9        -146.7        -181.0        -111.4
Setup TNS (ns)                  -424.2        -51.2         -44.2         -35.3
Failing endpoints               2,233         1,368         903           1,203
Hold WNS at FF, no tree (ps)    -1.4          -1.4          -3.0          -3.0
Top cells (taps apart)          53,310        53,282        56,310        56,252
==============================  ============  ============  ============  ============

What is left is the raw rst_n on both sides of the die::

    -111.4  rst_n -> u_ready.s_axis_tready             (west column, mid height)
     -57.2  rst_n -> u_status.m_axis_status_tvalid
     -50.4  rst_n -> g_east[0].u_east.east_row[129]   (1,130 endpoints, lanes 0-3 and 6)
     -59.7  scan_in[33] -> u_lane_0/scan_in[9]        (func mode, SI arc of the lane view)

The spine costs about 85 ps a node (131 um) with the placement estimate's
wire (32 ohm/um), about 0.65 ps/um. Any south pin is 600 to 700 um from
the farthest raw-reset loads on one side or the other, so the 550 ps budget
is not met at this estimate however the pin is placed. The scan_in paths
exist in the functional mode only because the lane's view keeps its scan
arcs. Neither was fixed here.
