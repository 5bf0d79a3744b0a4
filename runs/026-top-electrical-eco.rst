Run 026: the top's electrical ECO to a routed database
======================================================

Run 026 takes the routed top of run 025 (run 024 with the supply grid of
``make regrid-top``), through ``make eco-electrical-top`` and ``make
final-top``. The stage mends the slew and shift hold misses of the sign-off
of run 024 (14 pins over 320 ps at SS, shift hold -9.6 ps at SS and -5.9 ps
at FF) on the routed wires, and routes only the nets that it touches among
held wires. Every tool ran with at most 4 threads, beside other runs on the
same machine.

1 Cause of the memory fault
---------------------------

The second earlier run of the stage ended right after the detailed
router's last iteration, with::

    [INFO DRT-0198] Complete detail routing.
    double free or corruption (!prev)
    Signal 6 received

The held-wire route (``flow/eco/held_route.tcl``) makes every routed net
that is not touched a special net, whose wires the router takes as fixed.
The top's ECO runs the router with pin access, where change 1 of A1 runs it
without, and after routing the router writes an access point back to every
connected instance pin. It has none for a pin on a special signal net. A
small routed block of the platform reproduced the fault outside the top in
about a minute a try:

=============================================  ===============================================
Case                                           Result
=============================================  ===============================================
held nets special, with their wires            segmentation fault in ``dbITerm::setAccessPoint``
                                               under ``io::Writer::updateDbAccessPoints``
held nets special, no wires kept as obstacles  ``[ERROR DRT-0300] Preferred access point is not found``
no held nets                                   routed, no fault
held nets' instance pins disconnected          routed to 0 markers, no fault, every held net with its
                                               pins and wires as before
=============================================  ===============================================

The first case is the same write-back that corrupted the heap on the top.
Two other ways were tried and dropped. A separate ``pin_access`` before the
held nets become special loads the router's design once for the session,
so the following ``detailed_route`` routed every net of the block again.
The same with the held wires copied to a net of their own ended at 1,211
markers for that reason.

2 Fix
-----

``held_route`` now disconnects the instance pins of every held net before a
route with pin access and connects them again before the held wires are put
back. Ports stay connected, since the router stops on a port without a net
(``TopLayerBTermHandler``). The route without pin access, which change 1 of
A1 uses, is unchanged, and so is the procedure's interface.

The listing is the second fix. The earlier listing read the shift
constraints on top of those of the routed database, which hold scan_en low,
declare the scan inputs false and had fixed the port budgets before the
clocks were propagated. It now runs as sign-off times: extraction in a
session of its own, then one session for each mode and corner, which reads
that corner's Liberty views (the lanes' among them), the wires and then the
mode's constraints with the built tree, so that the port budgets count from
the mean clock arrival. Shift is listed at SS, TT and FF, and func at SS
last, which merges the lists. A hold pin is left out where its setup slack
in func at SS cannot carry 40 ps a buffer. The lanes' pins are left out of
the slew listing, because their views set no slew limit and sign-off does
not hold them to 320 ps. A first listing without that rule found 15 lane
pins over 300 ps, the worst on the lanes' reset net (569.8 ps on
``u_lane_0/rst_n``) and on the scan inputs of lane 0, and repeaters on the
reset net cost 880 ps of setup in run 024.

3 Listing
---------

The listing on the input database found the following shift hold misses,
with a 10 ps margin (``ECO_HOLD_MARGIN``).

======  =====================  ==============  =========================================
Corner  Pins under 10 ps       Worst slack     Failing pins
======  =====================  ==============  =========================================
SS      1                      -9.6 ps         ``spare_405_flop/SI`` (from ``scan_in[0]``)
TT      2                      +1.6 ps         none
FF      67                     -7.3 ps         ``u_lane_6/scan_in[16]``, ``[15]``, ``[14]``, ``[5]``
======  =====================  ==============  =========================================

These are the failing endpoints of the sign-off of run 024, with the same
-9.6 ps at SS and 1.4 ps more pessimism at FF (-7.3 ps against -5.9 ps). The other pins under the margin at FF are 46
data pins of the input registers, nine more lane scan inputs and four
distributor registers. ``u_ready.s_axis_tready`` was left out, with 21.6 ps
of setup in func at SS. The slew listing found 28 nets with a pin over
300 ps at SS (``ECO_DATA_SLEW``): 21 ``scan_out`` port nets, six
``lane_status`` nets and one fanout net at 304 ps.

4 Edits and route
-----------------

The first run of the whole stage took both kinds of fix. ``repair_design``
put 72 repeaters on the 28 slew nets and resized 20 cells, 72 BUFx2 went in
front of the 67 hold pins, and 259 nets were routed among 15,180 held nets
near their guides. The router's first iteration took 22 minutes 48 seconds
to 142 markers at a peak of 10.3 GB. Halfway through the second (66
markers) the kernel ended it for memory at 10.4 GB, while other runs filled
the machine::

    Out of memory: Killed process 12930 (openroad.bin) total-vm:10993248kB, anon-rss:10462116kB

There was no time for another run of both kinds before the sign-off, so
the stage ran once more with ``ECO_KINDS=hold`` on the same listing, as
the stage's apply step alone (its extraction and listing were not
repeated). The following table gives that run.

======================  ==============================================================
Item                    Result
======================  ==============================================================
Edits                   72 BUFx2 on 67 shift hold pins, no repeater, no resized cell
Route                   139 nets among 61,841 held nets, 7,099 of them near the guides
Pins disconnected       204,315 instance pins of held nets, connected again afterwards
Router markers          62, 8, 8, then 2 to the last iteration
Router time, memory     41 minutes 20 seconds at 4 threads, peak 9.4 GB
Held nets               none with router wires, none different from the input
Database                ``5_7_electrical.odb``, copied to ``5_route.odb``
======================  ==============================================================

The two markers left are M2 shorts, each between a new or rerouted net and
a neighbour::

    violation type: Short
            srcs: net:net7272 net:shift_hold_net15142
            bbox = (41.3550, 408.8160) - (41.5310, 408.8340) on Layer M2
    violation type: Short
            srcs: net:_11172_ net:fanout_121_0_38
            bbox = (20.4700, 439.9740) - (20.5070, 439.9920) on Layer M2

Both lie in the west column, where the input registers and their hold
buffers are packed. The router held them through 60 iterations, as the
earlier run held its single marker, so a pass with a blockage at each short
or another placement of the buffer is needed to clear them.

5 Final step and sign-off
-------------------------

``make final-top`` ran on the ECO's database with every earlier stage held
by ``-o``, and ``signoff run signoff/wde_top.toml --only
slack,electrical,routing -j 3`` (signoff 1.6d) judged its final database.
The following table compares it with the sign-off of run 024.

=====================  ===============================  =================================
Figure                 Run 024 (sign-off)               Run 026, hold ECO (sign-off)
=====================  ===============================  =================================
setup, func            +24.0 ps at SS                   +20.1 ps at SS, +165.9 at TT,
                                                        +245.8 at FF (``s_axis_tdest[1]``
                                                        into the ready cone)
setup, shift           met                              +6,072.2 ps at SS
hold, func             +5.1 ps at FF                    +12.9 at SS, +11.7 at TT, +6.9 at FF
hold, shift            -9.6 ps at SS (1 endpoint),      +8.6 at SS, +11.7 at TT, +6.9 at FF
                       -5.9 ps at FF (4 endpoints)
slew over 320 ps, SS   14 pins, up to 416.6 ps          19 pins, up to 429.1 ps
                                                        (``output3093/Y``), not mended
routing                no violation                     FAIL: 2 M2 shorts, 3 corner
                                                        spacings (2 on M2, 1 on M3)
=====================  ===============================  =================================

The run printed SIGNOFF FAIL with routing and slack failed and electrical
open, after 44 minutes for the routing check. The routing check names the
router's two shorts and three corner spacings beside them, all within
42 um of the west edge at y 402 to 440 um::

    fail rules/Corner_Spacing/M2: 2 ... _08853_ and shift_hold_net15123 at 19.069 417.861 um,
         _08880_ and _11239_ at 18.817 402.741 um
    fail rules/Corner_Spacing/M3: 1 ... clknet_leaf_40_clock_west_1 and shift_hold_net15142 at 41.751 408.841 um
    fail shorts: 2 shorts: _11172_ to fanout_121_0_38_net on M2 at 20.482 439.983 um,
         net7272 to shift_hold_net15142 on M2 at 41.445 408.825 um

The router keeps no corner spacing to held wires, as the lane's ECO found
in run A1-06, so the top's held-wire route needs the same corner pass
before its database can pass routing.

Hold is met in both modes at every corner, so the slack check failed only
on its pending row for shift hold, which no longer names a failing item and
has been removed. The 19 slew pins are 14 ``scan_out`` port buffers and five
``lane_status`` inputs. The listing read the same 19 pins with the same
slews on the input database, so they come from that database and not from
the ECO, which mended no slew. That database differs from the one signed
off in run 024 by its supply grid, rebuilt on M8 and M9, and why five more
pins cross 320 ps on it was not traced. The func setup at SS moved from
+24.0 to +20.1 ps on a path that passes no hold buffer, and that cause was
not traced either.

6 What was not run
------------------

The slew repeaters are listed but are not in any database: their run was
ended for memory, and no run of both kinds has routed. A run of both kinds
needs about 10.5 GB and an hour at 4 threads on a machine with that memory
to spare, or a smaller set of held nets near the long port nets.

The listing was not run again on the ECO's database, so the figures after
the ECO are the sign-off's alone. Sign-off ran the slack, electrical and
routing checks only. DRC, LVS, IR, clocks and the other checks, and the own
checks of the top (scan shift, four-state reset, flat timing, targets),
were not run on this database. The sign-off run started once the final
step had written ``6_final.odb``, while that step's reports were still
running, and its GDS was written later.

The extraction that the listing reads names some nets like instances (net
``fanout_38_0_0`` beside the buffer of that name), and reading it back
drops those nets' nodes (more than 1,000 STA-1652 warnings), so the
listing's slews and slacks on such nets may be slightly optimistic. Its
failing hold pins still matched those of the sign-off of run 024, and its
19 slew pins over 320 ps matched this run's sign-off.

The held-wire route without pin access, which change 1 of A1 uses, is
unchanged and was not run again.
