Run 018: top clock spine, chains by leaf, hold with delay cells; lane hold ECO
=============================================================================

Lane: hold ECO on the routed lane (018)
---------------------------------------

The routed lane of run 017b went through the hold ECO
(``flow/scripts/eco_hold.tcl`` then ``apply_hold.tcl``, the steps that
``make route-lane LANE_HOLD_ECO=1`` runs after the threshold voltage
swaps) with a margin of 10 ps, since flat timing found hold inside a block
4 to 6 ps worse than alone. The listing read setup slack again for every
pin, two timing updates a pin, and was stopped after 55 minutes; it now
reads all pins in one update for each scan state, and the whole step,
extraction included, then took 2 minutes::

    eco_hold: 331 pins to fix, 0 left for lack of setup slack
    apply_hold: 372 buffers
    apply_hold: wires of 255 nets destroyed
    [INFO DRT-0199]   Number of violations = 0.      (16 minutes, 8 threads, 22 GB peak)

``make final-lane`` and ``make abstract-lane`` followed, and then
``signoff run signoff/wde_lane.toml --record`` (SIGNOFF OPEN, 24 passed).

==============================  ===================  ===================
Figure                          017b                 018
==============================  ===================  ===================
Hold, FF (sign-off)             -14.1 ps, 35 ends    -5.1 ps, 1 end
Hold, TT (sign-off)             -3.3 ps, 4 ends      met
Setup (sign-off)                +6.0 ps              +6.9 ps
Slew pins over 320 ps at FF     29                   30
Clock slew at TT                60.7 ps, 7 pins      60.7 ps, 7 pins
Cells (own check)               49,302               49,674
Utilization (own check)         51.84%               51.97%
Spares (own check)              2.23%                2.22%
SLVT share (own check)          2.24%                2.22%
==============================  ===================  ===================

The one hold miss left runs from ``u_configuration.pending[48]`` to the
``wd_in[16]`` pin of decoder 1's value table SRAM. The SRAM has a
typical-only view with a 10% derate in sign-off, and the flow's listing did
not see it within its margin.

Top: clock spine and chains by leaf (018a)
------------------------------------------

The top was placed again on the lane views of 017b with the clock spine of
``clock_trunk.tcl``: a feed buffer at the south channel drives two roots in
the channel nearest mid height, each with a spine over its half of the lane
column and a BUFx16f in every channel, in place of the eight-stage serial
trunk. rst_n was pinned at x 40 um with both reset registers fixed beside
it.

An earlier build of the same spine with an input fence as tall as the 615
stream pins (123 um) stopped in the post-tree legalisation with DPL-0017 on
an input register, its cells clumped in the fence's north half; that fence
was dropped. With the fence of run 015, the tree passed. The shift-mode hold
repair still met 3,405 endpoints, and a probe on the tree (hold buffers
taken out, fast corner, mode shift) classed the 7,715 hold buffers by the
pin that each chain of them ends on::

    AO21x1:A1 2726    BUFx2:A 1952     (stream inputs, before and after the port buffers)
    SDFHx1:SI 1310    SDFHx1:D 922     (chain hops; other register inputs)
    shift hold misses FF: SI 267 (under 10 ps: 444), D 1441 (under 10: 2187)

So the chains were not the main cause. Two thirds of the buffers sit on
the 615 stream inputs, at the input corner. An input's hold counts from the
mean register arrival through a -reference_pin, with no clock path shared
with the capture register, so the 5% derates act on the whole tree::

    u_input.skid_data[276]/D, mode shift, FF: reference spare_126_flop/CLK 492.2 ps (early),
    capture 568.1 ps (late), data 26.1 ps, slack -62.8 ps

``scan_reorder.tcl`` still earns its place: after the tree it orders each
chain (first and last flop kept) so that flops of one leaf net follow each
other, and the leaf hops fell from 6,065 to 1,541.

The global route (6 threads, 9 minutes) ended with an overflow of 156,
against 4,158 in run 015. One corner a session on global-route parasitics
(``make clock-report-top CLOCK_ODB=5_1_grt.odb``), mode func:

==============================  ==============  ==============
Figure                          slow            fast
==============================  ==============  ==============
Setup WNS / TNS (ps)            -139.4 / -17,489  +141.7 / 0
Hold WNS / TNS (ps)             -19.8 / -133      -20.2 / -802
Top registers about the mean    -34.2 / +122.3  -23.4 / +85.4
All port registers              -34.0 / +60.3   -23.6 / +28.4
Clock slew, worst tree pin      89.2 ps         72.6 ps
==============================  ==============  ==============

The worst setup path ran from the reset register at x 40 um to the far
east strip, 640 ps of buffered wire and then the synchronous reset logic
(-139.4 ps). Its detailed route was started with 8 threads and was killed
by the kernel's out-of-memory killer at 50% of the first iteration (27 GB,
while the lane's ECO route held 20 GB), with 31,742 violations.

Top: reset in the middle, hold with delay cells, inputs advanced (018b)
------------------------------------------------------------------------

Three changes followed from 018a:

- rst_n enters just east of the lane chain bands (x 184.1 um), with the
  reset registers fixed above it (``pins.tcl``).
- The hold repairs after the tree may use the HB*xp67 delay cells, which
  the platform's *xp* pattern bars elsewhere (``post_cts.tcl``). In the
  probe the same misses took 6,798 cells with them against 13,803
  without.
- Leaves that clock only stream input registers are advanced by 30 ps
  (``CLOCK_INPUT_ADVANCE``), by taking delay cells out in front of them:
  114 leaves and 118 delay cells.

==============================  ==============  ==============
Figure                          018a            018b
==============================  ==============  ==============
Shift hold endpoints, repaired  3,405           3,392
Hold cells after the tree       7,711 + 11      3,247 + 20
Flow TNS after the tree (ps)    -11,982         -5,653
Global route overflow           156             17
Setup WNS / TNS, slow (ps)      -139.4 / -17,489  -123.4 / -2,672
Hold WNS / TNS, slow (ps)       -19.8 / -133    -11.0 / -87
Hold WNS / TNS, fast (ps)       -20.2 / -802    -12.0 / -519
Input port registers, slow      -29.6 / +49.5   -30.5 / +24.8
Clock slew, worst tree pin      89.2 ps         104.8 ps
==============================  ==============  ==============

The worst setup path of 018b enters at ``s_axis_tdest[1]`` and ends on the
``s_axis_tready`` register: 131 ps of HB4xp67 and 36 ps of BUFx2 sit in
front of the port buffer, where the hold repair put them for a short path
from the same input, and the ready register's leaf was among those
advanced. The worst clock slew is at the input of a leaf buffer behind a
chain of delay cells (``clkbuf_leaf_36_clock_east_0/A``), not at a
register pin.

Top: detailed route (018b)
--------------------------

The global route of 018b was routed in detail with 10 threads and at most
20 iterations, alone on the machine but for the lane's sign-off run. Its
first three iterations::

    iteration 0   55,599 violations   31 minutes   (28 GB peak)
    iteration 1   37,040              30 minutes   (31 GB peak)
    iteration 2   37,714               9 minutes

Iteration 0 by type and layer::

    Viol/Layer     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl       0      0      0   2029      0    875      0     84      0     35      0
    EOL          1783      0   1561      0   1129      0    312      0     36      0      9
    Metal Sp.    1258      0   2479      0    528      0    400      0    267      0      9
    Short        4888    459   4398    136   2239     76    677      7    117      2     11
    eolKeepOut   8991      0   5022      0   6447      0   1661      0    222      0     27

At that pace the remaining 17 iterations would have taken several hours,
so the run was stopped in its fourth iteration, and the top was routed
again with iterations 0 and 1 only (DETAILED_ROUTE_END_ITERATION = 1, 14
threads) and no antenna repair after them, to give a routed database, a
GDS and a sign-off run of where the top stands.

The second route ended after iteration 1 with 37,040 violations (28
minutes for iteration 0 and 31 for iteration 1, 31 GB peak). Of the
30,517 markers in its report, 25,117 lie in the west column between y
250 and 350 um, where the 615 stream pins enter and the input fence holds
the input registers and their hold cells, 3,712 in the east strip and 48
over the lanes and channels::

    x 0-50 um, y 300-350 um   12,878
    x 0-50 um, y 250-300 um   12,239
    x 400-450 um (east strip)  3,712 in all, up to 771 a 50-um square

The input corner therefore still decides whether the top routes: the
stream inputs' hold cells and the input registers need more room or more
tracks there (a wider or taller input region at a lower density, or hold
margin taken on the registers' side), before the next route with 20
iterations. ``make final-top`` then wrote the database, SPEF and GDS, with
the lane's layout of run 018 merged (8 minutes).

Top: sign-off, flat timing and own checks on the routed top
-----------------------------------------------------------

``signoff run signoff/wde_top.toml --record`` on the routed top (10 cores,
about 55 minutes): SIGNOFF FAIL, 18 groups passed (lock, size, placement,
bench, coverage, design, equiv, parasitics, corners, grid, gatesim, power,
exceptions, constrained, sdc, rtl, mutants, goals). The failing items, each
listed in ``signoff/pending``::

    routing      35,953 router violations, 7,863 shorts (two router iterations)
    drc          64,107 markers; 59,981 of them V6.S.1-2-3 in the grid's M6 to M7 via arrays
    lvs          492 shorted nets, VDD to VSS among them
    ir           17.4% VDD, 16.3% VSS against 2.5%, worst at u_lane_7
    slack        setup -190.0 ps at SS (486 of 21,191 endpoints), hold -25.1 ps at SS, -15.5 ps at FF
    clocks       4 port registers 56.5 ps from the mean (at most 55.6); clock slew 66.3 ps at TT
    electrical   426 pins over 320 ps at SS, worst 947 ps on spare_445_flop/SI
    macros       the lane LEF of run 017b (placement) against the lane of run 018 (merged)
    levels       the lane is SIGNOFF OPEN
    structure    5 reserved s_axis_tuser bits unread
    crossings    the lanes' tied-low lane_status[3] without an entry

The last two were configuration: ``signoff/wde_top.toml`` now allows the
reserved bits and lists lane_status[3] as a static crossing, and a run of
those two groups alone (``--only structure,crossings``) passed. The long
SI nets come from the chain order by leaf, which joins leaves in the order
of their mean place and leaves the new hops without a repair_design; the
V6 markers need add_pdn_connect -cut_pitch in the top's pdn.tcl. The IR
drop was not analysed further; the layout it was read on has a VDD to VSS
short.

``make own-checks`` on the final databases (about 40 minutes): fourstate,
scan-lane, scan-top (160 chains, longest 460 flops, on the chains ordered
by leaf), their failing twins, check-targets-lane and the failing twins of
the utilization, Vt and spares checks pass. The scan simulations first
stopped on an ICGx3_ASAP7_75t_SL of the lane's routed swaps, which had no
model; ``tests/scan/scan_models.sv`` now models the stronger clock gates,
and the four scan checks then passed. check-targets-top fails: at global
route (61,259 cells, 9,211 um2, spares 6.32%, SLVT 0.61%) up to 10 points of
the west column near (32, 330) um lie 21.6 to 22.6 um from a spare of each
kind, against 20 um.

Flat timing (``make flat-timing``, top and lane final netlists and SPEF,
every lane instance, one mode and corner a session, 11 to 12 minutes and
7.5 GB each):

==============================  ==================  ==================
Figure                          func                shift
==============================  ==================  ==================
Setup, SS (ps)                  -190.0 / -24,123    met
                                590 endpoints
Setup into lanes 0 to 3, SS     -95.1 (lane 1)      met
Setup inside each lane, SS      +6.9                +6.9
Hold, SS (ps)                   -13.1, 3 endpoints  -14.0, 6 endpoints
Hold, FF (ps)                   -15.5, 36           -15.5, 38
Hold inside each lane, FF       -5.1, 1             -5.1, 1
Top port registers about mean   -54.0 / +34.4 (SS)  -27.8 / +35.1 (FF)
==============================  ==================  ==================

Inside every lane the flat figures equal the lane's own sign-off (+6.9 ps
setup, -5.1 ps hold on the table SRAM input). The top's port registers lie
up to 54 ps from their mean against the plan's 30 ps.
