Run 011: lane routed, first whole sign-off run
==============================================

The lane's global route of run 009 (variant ``g2``, now the base 5_1_grt)
was taken through detailed routing (``make route-lane`` without the ECO
stage, eight threads) and the final stage. The router converged in 50
minutes at 21 GB::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 422376 um.
    Total number of vias = 629429.
    [INFO ANT-0002] Found 0 net violations.

Names
-----

The first timing views written from the final SPEF lost the parasitics of
3,003 nets (``STA-1652 ... pin clock_delay9254:8 not found``).
``insert_buffer`` numbers a buffer and its net from one counter, so the
balancing's ``clock_delay`` and ``clock_split`` cells and their nets shared
names, which the SPEF reader then took for instances. The same clash makes
the netlist illegal Verilog. The balancing now names its nets ``*_net``,
and the final stage renames any net that still shares an instance's name
(``flow/scripts/unique_names.tcl``). The final stage was run again.

First sign-off run
------------------

``signoff run signoff/wde_lane.toml`` (six jobs, 17 minutes) on that final
database passed 21 checks. The following table lists the failures.

============  ===============================================================  ===================================
Check         Figure                                                           Cause
============  ===============================================================  ===================================
gatesim       0 of 20 runs                                                     bench and top check judged the power-up state
structure     ``lane_status[3]`` constant, ``lnk_user[8]`` unread              by design, now listed under allow
slack         setup -94.1 ps (86 endpoints, func, SS); hold -0.6 ps (FF)      long routed nets, see below
electrical    40 pins over the 320 ps slew limit at SS; 7 scan outputs        detoured nets; chains stitched after
              without a port buffer                                            port buffering
clocks        clock slew 62.8 ps at TT (limit 60) on 7 decoder bit flops       one leaf buffer
ir            3.75% on VDD, 3.09% on VSS (limit 0.5%)                          grid too sparse, see below
record        no ``runs/signoff.csv`` yet
============  ===============================================================  ===================================

DRC, LVS, routing, equivalence, the RTL match, crossings, constraints,
parasitics and the power check passed. The port registers lie within 30 ps
of their mean arrival at every corner.

The worst setup path runs from ``u_sequencer.pointer[1]`` through an
``INVx11`` that drives 35 loads. Its routed net reaches a repeater with
373 ps of slew after 124 ps of wire, where the global route's estimate had
seen a short net. Global-route parasitics gave -61.6 ps, the extracted
ones -93.7 ps.

Both gatesim faults were in the checks, not in the netlist. From a random
start the top's registered reset can be low by chance before any reset,
which armed the east valid check of ``wde_top.sv`` against rows that the
power-up state had made. From the all-ones start the bench took a row in
the cycle after the first reset for a late row of an epoch that never
existed. The specification leaves ``east_valid`` open in that cycle. The
check now arms after two cycles of reset and the bench ignores the late
cycle of the first reset. ``signoff run --only bench,gatesim,structure``
then passed 20 of 20 gatesim runs and the structure check.

The IR drop is fed over the lane's eleven M6 pin straps of each rail. The
worst point (26.3 mV) lies under the clock's long-wire repeater in the
middle of the strip. The M5 straps (0.12 um on a 2.7-um pitch) and the
thin rails carry the current down, and the 0.5% share of the plan needs a
denser grid, which means a new floorplan.

ECO stage
---------

The first tries repaired on the routed database and routed again over the
wires of the unchanged nets:

* extraction and ``global_route -start_incremental`` together crashed the
  resizer in its first setup pass (segmentation fault);
* repair on global-route estimates reached +0.01 ps on its own figures
  but not on the extracted ones, and its detailed route reported 861,418
  markers at 30% of the first pass and ran out of memory at 22 GB;
* repair on the extracted parasitics (read from SPEF, with no incremental
  global route) reached +10.3 ps setup and +5.0 ps hold on its own
  figures with 6 slew buffers, 154 resized cells and 135 hold changes, but
  its detailed route over the kept wires again reported 827,401 markers
  at 30% and was stopped.

The fourth try kept the repair on the extracted parasitics, removed every
signal wire and routed the lane again from fresh guides (eight threads,
54 minutes, no marker left). Measured in the same session on its own
extraction (mode func, SS for setup, FF for hold), it came out worse than
the plain route, because the new wires bring their own detours and the
repairs had been sized for the old ones:

==========================  ==============  ===================
Figure                      Plain route     ECO and new route
==========================  ==============  ===================
Setup WNS                   -93.7 ps        -99.2 ps
Setup TNS                   -1,361 ps       -6,681 ps
Hold WNS (scan_en free)     -4.7 ps         -12.3 ps
Pins over 320 ps slew       40              15
Scan outputs without buffer 7               0
==========================  ==============  ===================

The plain route stays the lane's layout. The ECO stage is kept in
``flow/scripts/eco_timing.tcl`` and runs only with ``make route-lane
LANE_ECO=1``. An ECO that keeps the unchanged wires needs a detailed route
that reuses them, which none of these tries achieved.

Open
----

* Setup (-94 ps), the slew of the routed high-fanout nets and the scan
  output buffers need repair before detailed routing: the port buffers
  where the chains are stitched, and slew and setup margins at global
  route that cover the detours seen here.
* The IR drop needs a denser lane grid.
* The clock slew at TT needs a stronger leaf driver on the decoder bit
  registers.
