Run 013: top placed for routing, west column 48 um
==================================================

Run 010 left the top's global route with an overflow of 296,309, and a
36 um west column halved it (140,591 at the probe on its first placement).
Three causes were found in the congestion report and the placed paths.

The global router blocks every routing layer over an instance of a BLOCK
master, M7 included, although the lane's abstract obstructs only M1 to M6.
Its resource table showed it::

    M7         Vertical      1214688        820508          32.45%    (lane master BLOCK)
    M7         Vertical      5505816       3710364          32.61%    (lane master COVER)

Every vertical wire of the top therefore had to use the west column, the
east strip and the gaps, which the lane chains (136 pairs from a 3.4 um
cluster of lane pins) and the beat bus filled. The top's global routes
now run with the lane master marked COVER, so that the lane's own
obstructions alone count (lane_layers.tcl), and it is a BLOCK again for
every other step. Pin access runs before, on the BLOCK. With that, the
probe on the 36 um column fell from 142,168 to 23,501, all of it at the
parser between y 280 and 340 um, where 2,815 nets cross one horizontal cut
of the column (1,579 of them inside the parser) against about 2,100 usable
tracks. The column was made 48 um wide, and the global router keeps 85%
of M4 to M7 and 80% of M3 (the platform keeps 75%) at the probe.

Repair did not converge on the wide placement (WNS stuck at -233 ps): the
registered reset reached the east strip through a chain of about twelve
load_slew buffers, each with 40 to 50 loads and the next buffer, from an
inverter that sat in the input fence at mid height. The enables of the
input and skid registers (608 and 1,216 loads) were chains of 15 and 8
buffers in the same way. reset_tree.tcl now puts the reset registers on
the south edge midway between the west column and the east strip, with
their inverters beside them, gives each fence with reset loads a buffer of
its own, and puts every fence's share of a net with more than 32 loads
behind buffers in clusters of 32, level by level (139 nets, 1,319
buffers). Each lane's chain pins also get their own band of the south
edge (pins.tcl), west and east of the lane pins in turn.

The top was placed again from the floorplan in variant wide with the
48 um column (make floorplan-top gpl-top place-top congestion-top
FLOW_VARIANT=wide WEST_COLUMN=48, four threads, 19 minutes)::

    3_6 repair     Found 16 endpoints with setup violations ... final -56.434 ps, 3 endpoints (u_lane_0/scan_in[9])
    probe          Total 11882473 1317098 11.08% 0 / 0 / 0
                   worst slack max 56.6

The following table compares the placements (slow corner, functional
constraints, ideal clock; probe slack on global-route parasitics).

==============================  ==============  ==============  ==============
Figure                          Run 010 (20)    36 um, run 010  48 um, this run
                                                flow
==============================  ==============  ==============  ==============
Die (um)                        409.374 x       425.412 x       437.4 x
                                532.71          532.71          532.71
Setup WNS / TNS placed (ps)     -59.4 / -133    repair stuck    -56.4 / -103.4
                                                at -233
Failing endpoints placed        12              1,943           3
Probe overflow                  296,309         140,591         0
M7 overflow at the probe        n/a             99,375          0
Probe WNS (ps)                  -407.3          -829.2          +56.6
==============================  ==============  ==============  ==============

The three endpoints left are lane scan inputs, which the lane's view keeps
in mode func. The die is now 1.22 times taller than wide, against about
1.3 in the requirements. The probe had no clock tree, hold buffers or
repair, so the input corner of the west column was not yet crowded (run
013).
