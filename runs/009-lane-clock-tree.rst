Run 009: lane clock tree balanced on measured arrivals
======================================================

The first tree of run 007 came from the tree builder alone. Measured on
that database at the slow corner (placement parasitics, clock wires on M5),
the register clock pins arrived between 435 and 599 ps. Inside each gated
branch the spread was small (mostly under 20 ps), but the branch means ran
from 441 to 594 ps. The builder balances the 106 gated branches against
each other by chains of BUFx8 delay buffers (``delaybuf_*``, 30 to 45 ps
each), four of them in front of the free register tree alone, and these
steps are too coarse for the spread of subtree depths (5 to 568 registers
behind one gate). Clock pin slew reached 160 ps::

    slew {u_sequencer.last_late$_DFF_P_/CLK} 159.681168
    slew spare_59_flop/CLK 127.892197
    slew {g_decoder[0].u_decoder.u_table.u_macro/clk} 98.335091

Two SRAM clock pins of 25 fF each had been hung on one BUFx8 leaf, and the
sequencer's step gate drove 60 registers spread over 228 um of the strip
without a leaf buffer.

Fix
---

The tree is now built in three steps.

1. Before the tree, a clock gate whose registers span more than 150 um of
   the strip is copied once for every 60 um window of them (row register
   assembly, output and step gates, two each, the sequencer step gate,
   three), so that no gated branch needs a long trunk of its own.
2. The builder runs without its delay buffers and dummy loads
   (``-delay_buffer_derate 0 -dont_use_dummy_load``). The 34 delay buffers
   it still places are removed. Every SRAM gets a BUFx12 of its own beside
   its clock pin, fed from the parent of the nearest register's leaf.
3. For slew, drivers of clock nets with a load over 55 ps are upsized once,
   long clock wires get repeaters (``repair_clock_nets -max_wire_length
   80``), and the loads of a net still over the limit are regrouped under
   new buffers. Branches (a gate with everything below it, or a leaf of the
   free tree) then get HB4xp67 and BUFx2 delay cells at their entry pin
   until they reach the latest branch, in passes with fresh parasitics.

The latest branches are the two header buffer halves (568 registers each),
at 470 and 480 ps before balancing. The balancing added 641 delay cells
between branches and 65 inside gated branches.

Results
-------

The following table compares the two trees after the post-tree repair
(functional constraints with the clock driver, placement parasitics,
clock wires on M5 for the tree figures).

===================================  ==================  ==================
Figure                               Run 007 (builder)   Run 009 (balanced)
===================================  ==================  ==================
Clock arrival, slow (ps)             435 to 599          491 to 556
Clock arrival spread, slow (ps)      164                 65
Clock arrival spread, typical (ps)   not measured        54
Port registers from mean, slow (ps)  not measured        -27.5 / +13.4
Port registers from mean, fast (ps)  not measured        -17.1 / +11.8
Clock pin slew max, slow (ps)        160                 93.5 (root wire)
Clock pin slew max, typical (ps)     not measured        65.5 (root wire)
Hold endpoints before repair         1,020               1,901
Hold buffers                         2,305               3,606
Setup WNS / TNS, slow (ps)           -30.3 / -347        -21.6 / -683
Hold WNS / TNS, fast (ps)            -39.0 / -1,779      -20.5 / -1,505
Utilization                          53.2%               53.5%
Tree stage run time                  3:59                8:17
===================================  ==================  ==================

The registers on port paths stay within 30 ps of their mean arrival at
every corner. The one clock pin over the slew limit is the input of the
first repeater on the root wire (``wire9170/A``), where the functional
constraints put the BUFx2 port driver: the builder's root buffer stands
far from the south clock pin.

Open
----

* The insertion delay rose rather than fell (about 530 ps mean at the
  slow corner with the port driver), because every branch is delayed to
  the deepest one. Almost all of it is not common to launch and capture,
  so 10% of OCV on it costs about 45 ps of hold between branches, which is
  why hold buffers went up. The deep branches (header buffer halves, link
  flits, decoders) must become shallower instead: a copy of those gates
  for each part of their registers, or a root buffer at the pin and a
  trunk on M5.
* Utilization is 53.5%, over the 53% of the plan.
* The repair's own report (flow constraints) gives setup -0.4 ps and hold
  +5.7 ps. The functional figures above are taken with the clock driver,
  which the flow constraints leave out.

Global route
------------

The first global route of this tree (``make grt-lane``) could not clear
its overflow. After 30 extra iterations the router began to drop the
double-spacing rule from clock nets one at a time and started over::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_link_fifo.g_slot\[1\].g_flit\[2\].flit_clk

The congestion report placed all 47 overflowing gcells in the west link
area (x 66 to 75 um, y 46 to 60 um, horizontal layers). There the trunks
of the 16 link flit gates run in parallel, each with the builder's
double-spacing rule, beside the hold buffers of the link input registers.
That run was stopped after 20 minutes. ``pre_global_route.tcl`` now puts
the default rule on the 227 clock nets below the clock gates, and leaves
the rule on the tree above them. The next route, from the same 4_cts
database, converged in one round of extra iterations:

======  ========  ======  ========
Layer   Usage     Layer   Usage
======  ========  ======  ========
M2      45.1%     M5      10.3%
M3      32.8%     M6      32.7%
M4      31.9%     Total   30.5%, no overflow
======  ========  ======  ========

On global-route parasitics the setup slack fell to -131.8 ps before
repair (1,478 endpoints, worst in the decoder bit windows), against
-21.6 ps on placement estimates. Repair brought it to -13.2 ps with 15
endpoints left, the worst on ``u_code_limits.g_layer[2].g_length[0].u_entry_gate.u_icg/SE``.
That is the scan enable at the functional period, which the flow
constraints leave free. Hold repair then found 1,111 endpoints (worst
-13.4 ps). It got down to -6.4 ps at ``spare_38_flop/SI`` but kept
inserting buffers with no further gain, and stopped at 1,874 hold
buffers. Antenna repair found no violation. The database of this route
(variant ``g2``, the committed settings on the base 4_cts) is now the
base 5_1_grt. The final figures of the stage (19:25 run time) follow::

    globalroute__timing__setup__ws -61.6196
    globalroute__timing__setup__tns -618.183
    globalroute__timing__hold__ws 1.70597
    globalroute__design__instance__utilization 0.542045
    globalroute__timing__drv__max_slew 15

The hold buffers cost setup. The worst path (``u_sequencer.pointer[1]``
to ``u_sequencer.current_remaining[1]``) is launched behind about 220 ps
of delay cells on a free leaf and captured on another leaf, so the 5% late
and early derates act on almost the whole latency. The clock port net
alone takes 57 ps to reach the register tree's first buffer.

On global-route parasitics the tree has also drifted from the balance it
was built to. The following table gives the clock figures of 5_1_grt
(functional constraints, one corner a session).

==========  ====================  ======  ==================  ==========
Corner      Sink arrival (ps)     Spread  Port registers      Slew max
==========  ====================  ======  ==================  ==========
slow        513.5 / 563.2 / 613.7  100.2  -44.9 / +32.4 ps    103.5 ps
typical     374.1 / 414.4 / 457.7   83.6  -37.9 / +28.7 ps     97.5 ps
fast        293.0 / 331.1 / 370.4   77.4  -34.3 / +26.4 ps     95.2 ps
==========  ====================  ======  ==================  ==========

The branches were balanced on placement estimates with every clock wire
priced on M5, while the router lays them on M4 to M6. The slew limit is
missed at the input of a long-wire repeater (``wire9176/A``).

Detailed routing was not started. Setup is 62 ps short at global route,
utilization is 54.2% against the plan's 53%, and the port registers and
clock slew are outside their limits.

Next
----

The next tree must shorten the latency instead of padding it:

* a root buffer at the south clock pin, and the repeaters of
  ``repair_clock_nets`` checked for their input slew;
* the deep gated branches (header buffer halves, link flits, decoders)
  copied per register group, like the long gates, so that fewer and
  smaller delay cells are needed;
* the balancing read on global-route parasitics (``global_route`` before
  the passes, or clock nets held to M4 and M5), so that it holds after
  routing;
* hold margin reconsidered once the tree is shallower, since 3,606 hold
  buffers after the tree and 1,874 at global route cost both area and
  setup.
