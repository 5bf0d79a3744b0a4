Run 024: the routed top, its ECOs and its sign-off
=================================================

Run 024 is the top without fences after global placement
(``runs/023-024-top-fences.rst``), whose detailed route ended clean after
eight iterations. This record covers what followed on that database: the
routed ECOs of ``make route-eco-top``, the final step, the sign-off and the
electrical ECO. Every step ran on the machine's 15 cores with 12 router
threads, from the routed database ``5_3_fillcell.odb``.

1 Routed ECOs
-------------

The three routed ECOs of the flow ran in order. The threshold voltage swap
moves no cell and keeps every wire, but the hold buffers and the slew
repeaters each send the whole top through the detailed router again. The
router's first iteration walked every worker of the die, so each ECO cost
about as much as a third of the first route. The following table gives the
three steps.

==================  =====================================  ===========================  ==========  =========
Step                Edits                                  Router markers by iteration  Time        Peak
==================  =====================================  ===========================  ==========  =========
threshold swap      10 drivers of data nets over 300 ps    none (no wire changes)       3 min       4 GB
hold buffers        104 BUFx2 on 97 pins                   368, 131, 142, 0             1 h 20 min  32.2 GB
slew repeaters      14 BUFx4f on 14 nets                   679, 79, 78, 12, 12, 0       1 h 12 min  33.2 GB
==================  =====================================  ===========================  ==========  =========

Before the hold ECO the routed top had +17.2 ps of setup and -13.6 ps of
hold with the flow's constraints.

2 The slew repeaters
--------------------

The final step of the database with all three ECOs reported -864.5 ps of
setup and 20 pins over the slew limit, up to 900 ps::

    Startpoint: u_reset.reset_top_n$_DFF_P_
    Endpoint: u_lane_0 (rising edge-triggered flip-flop clocked by clk)
      66.21 1069.86 v wire4189/Y (BUFx24_ASAP7_75t_SL)
     319.97 1389.83 v slew_eco15083/Y (BUFx4f_ASAP7_75t_L)
    1263.93 2653.76 v u_lane_0/rst_n (wde_lane)
                     -864.46   slack (VIOLATED)

The lanes' reset net runs from ``wire4189`` at the south edge to the rst_n
pins of all eight lanes at x 70 um, 428 um of it on M7. The ECO put one
BUFx4f halfway to the far lanes and routed the net again. The new net from
the repeater to the four far lanes took 436 um of M2, 231 um of M3, 654 um
of M4 and 66 um of M5, so a BUFx4f drove 1.4 mm of lower metal. The scan
inputs of lane 0 fared alike: their A0 wires ran 220 um on M7, and the
repeaters' nets 175 um on M2 and 82 um on M3. The slew at the repeaters'
inputs reached 900 ps (``slew_eco15084/A``). The incremental global route
gives a new net the layers that are free, and nothing kept these long nets
on the upper metal. The slew ECO is therefore off at the top
(``TOP_SLEW_ECO = 0``), and the database after the hold buffers
(``5_5_hold.odb``) is the routed top of run 024.

The final step of that database reads +18.8 ps of setup, no hold
violation, 14 pins over the slew limit (up to 416.6 ps on
``output3093/Y``) and 2.06% of IR drop in the flow's own analysis.

3 Sign-off
----------

``signoff run signoff/wde_top.toml`` (signoff 1.6d, 8 jobs) judged the final
database of section 2 with the lanes of run 022. Its DRC ran over all 531
windows of the die at about two windows a minute, and it was stopped after
82 windows and 41 minutes, so DRC, levels, goals and record were not judged
and the run printed no verdict. A first run on the database with the slew
repeaters was ended by the kernel for memory while another run shared the
machine. The following table gives the checks that failed or that a pending
row had named.

=============  ==========================================================================
Check          Result
=============  ==========================================================================
slack          setup met in both modes at SS, TT and FF (worst +24.0 ps at SS, from
               ``s_axis_tdest`` into the ready cone); hold met in mode func (+5.1 ps at
               FF); mode shift misses hold by 9.6 ps at SS on 1 endpoint
               (``scan_in[0]`` to ``spare_405_flop/SI``) and by 5.9 ps at FF on 4
electrical    14 pins over 320 ps at SS, up to 416.6 ps on ``output3093/Y``: nine
               ``scan_out`` port buffers (BUFx2 driving 213 to 293 um of M7 to the south
               edge) and five inputs fed from ``lane_status`` pins of lanes 3 and 4 over
               120 to 170 um of M3 to M5
clocks         port registers within 30 ps of their mean and clock slew within 60 ps at
               TT (the pending rows of the tree of run 024 are void)
routing        no violation, no short, no open
lvs            no short (run 018 had 492 shorted nets)
macros         the lane's LEF matches its layout
crossings      136 crossings from the scan inputs into the lanes' scan inputs in mode
               func had no entry; the configuration now lists them as static, since
               scan_en is held at 0 in that mode, and ``--only crossings`` then passed
ir             28.5% on VDD and 26.1% on VSS against 2.5%, worst at ``u_lane_7``
               (250.7, 36.1 um)
=============  ==========================================================================

The IR drop is the largest miss. The voltage files of the check give the
lanes' supply nodes 0.50 to 0.57 V and the top's own cells 0.652 V on
average, at 0.7 V, and even the best node reads 0.675 V, although 160 VDD
and 155 VSS feed points lie on the M9 straps. A drop of 25 mV next to the
feed points points at the path from M9 down to the rows rather than at the
spacing of the points. The flow's own analysis, which feeds the grid over
its top straps, read 2.06%. The cause has not been found in this run. The
lane's abstract brings each rail on 11 M6 straps across its full width,
which the top's M7 straps cross every 10.8 um, so the lanes are not joined
at a few points only. The drop of each layer between the M9 feed points and
the rows has not been read, and that is the next step.

4 Electrical ECO, first run
---------------------------

``make eco-electrical-top`` lists the nets over the slew limit and the
shift hold pins under a 10 ps margin on an extraction of the routed top,
and mends them on a fresh copy. ``repair_design`` reaches only the listed
nets and their cells, since every other net and cell is held by
``dont_touch``, and a 100 um wire length bound sets the repeaters' spacing.
The new and resized cells are legalized with every other cell locked, and
their nets are routed among held wires (``flow/eco/held_route.tcl``, the
method of change 1 of A1), so that the router works only near the new
guides. The run on the database of section 2 (4 threads) gave::

    eco_electrical: 27 slew nets, 50 shift hold pins
    [INFO RSZ-0038] Inserted 67 buffers in 27 nets.
    [INFO RSZ-0039] Resized 13 instances.
    held_route: 207 nets to route, 61818 nets held
    held_route: 12691 of 61818 held nets near the new guides
    [INFO DRT-0199]   Number of violations = 93.

The router's first iteration took 20 minutes at 4 threads, as the new nets
reach across the die and keep 12,691 held nets as obstacles. The run was
stopped in the second iteration to free memory for the sign-off runs. A
second run at 8 threads made the same listing and edits, and its router
went from 93 markers to 2 and then held 1 marker to its last iteration
(36 minutes). The session then stopped on a memory fault as the held wires
were put back::

    [INFO DRT-0198] Complete detail routing.
    double free or corruption (!prev)
    Signal 6 received

The same procedure put the held wires back without fault in change 1 of
A1, whose touched nets were all old nets. Here the touched nets include
those that ``repair_design`` made, and the fault has not been traced. No
database of either run was written, so their slews and timing are not
known. The listing also fell short: with the shift
constraints read into the session, it found 50 pins under the margin, 48
of them data pins of the input registers, but not the scan input pins that
sign-off finds failing (``spare_405_flop/SI`` at -9.6 ps). The input
delays of the session and of sign-off differ in a way that is not yet
understood, so the listing must be checked against the sign-off's hold
report before the stage is used.

5 Change 1 of stepping A1 on the routed top
-------------------------------------------

``make eco-top`` ran on the final database of section 2 with the A1 lanes'
views of run A1-06 (run A1-07, 4 threads). The held-wire route of the 27
touched nets took about 5 minutes and ended with no router marker after
six iterations (42, 9, 7, 1, 1, 0). The stage ran again (3 threads) once
its held-wire route had moved into ``flow/eco/held_route.tcl``, which the
electrical ECO shares, and gave the same edits, the same markers by
iteration, no held net changed and no M1 wire segment. The own checks of the A1 top gave:

==================  ==================================================================
Check               Result
==================  ==================================================================
gate count          PASS, 15 gates (1 spare inverter, 14 other cells), limit 30
XOR, A0 against A1  FAIL: M1 differs in 6 polygons, 0.001188 um2 in all; no other layer below V1 differs
ready cone timing   setup at SS +24.1 ps (A0) and +21.6 ps (A1), from ``s_axis_tdest[3]``;
                    hold at FF +5.6 ps in both; the credit count paths keep 438.8 and
                    447.8 ps
==================  ==================================================================

Where the M1 difference lies was not read from the XOR's output. The
likely cause is the new V1 cuts on the pins that the ECO moved: the top's
ECO lets the router use its own access points, whose M1 enclosure can
reach past a pin, where the lane's ECO gives each pin an access point of
its own inside the pin. The ready cone keeps 24 ps of
setup in A0, not the 100 ps that the plan asks, so change 1 lands on a
cone with 22 ps to spare.

6 Own checks and what was not run
---------------------------------

``make own-checks`` ran on the final databases of this run and of lane
run 022. The four-state reset simulation, the lane's scan shift and the
top's scan shift through its 160 pin pairs passed, each with its failing
twin. Flat timing could not run in mode func at either corner::

    FAIL  func slow cannot run: check_setup is not clean
    Warning: There are 160 unconstrained endpoints.
      spare_405_flop/SI

Mode func declares the scan inputs false (``set_false_path -from [get_ports
scan_in*]``), so the first scan data pin of each of the 160 chains has no
constrained path, and the check refuses to time a design with an
unconstrained endpoint. The check must accept exactly those pins, with the
scan path check as the proof, before it can judge the routed top. In mode
shift flat timing met setup at both corners in every group (worst +6,082.6
ps at SS and +6,269.1 ps at FF, on paths from lane 1's outputs). It missed
hold at the scan inputs of lanes 4, 6 and 7 (-9.4 ps at SS on 1 endpoint,
-9.3 ps at FF on 13), as sign-off does at the top's scan inputs, and it
found the top's port registers -20.2 to +36.9 ps about their mean at SS
(its own limit is 30 ps; sign-off's clock check passed). The target checks
of both levels (utilization, SLVT share, spares, scan paths) passed, each
with its failing twin, and ``flat-timing-fails`` failed on its broken input,
as it must.

No sign-off of the A1 top ran, no views of this database were written, and
neither electrical ECO run has a routed result that was taken further.
