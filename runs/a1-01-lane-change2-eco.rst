Run A1-01: change 2 on the routed lane of run 018
=================================================

``make eco-lane`` ran ``flow/eco/lane_invalid_flag.tcl`` on a copy of the
routed lane of run 018 (``6_final.odb``), then the flow's final step and GDS
merge in the variant ``a1``. The change is the sticky invalid-code flag of
``eco/a1_change2_invalid_flag.patch``: ``take_late & no_match_late`` of each
decoder, ORed over the four decoders into a flag cleared by the registered
reset and driven on ``lane_status[3]``. Two threads, one session.

Logic
-----

The late registers offer only ``QN``, the complement, so one NOR2 forms each
decoder's product. The OR is a NOR2 pair and a NAND2, the next state one
AO22 with ``~reset`` taken from the nearest net of the reset tree
(``place8008``), and an INV on the spare flop's ``QN`` gives the flag. The
flop ``spare_137_flop`` sits on leaf ``clknet_leaf_69_clk_regs`` and in chain
6, which its ``QN`` keeps feeding. The
port pin is 180 um west of the flag, so three spare buffers repeat it
before the port buffer beside the pin. The gate count reads::

    gates used: 15 (14 spare, 1 other), limit 30
    GATE COUNT PASS

The other gate is the tie cell ``_76391__1``, released from
``lane_status[3]``.

Routing
-------

The 37 nets whose pins changed lose their wires. Every other routed net is
made special for the router, with its wires copied as special wires near
the new guides and its own wires detached, then given back. The
router then touched no other net::

    eco: 0 held nets had router wires, 0 held nets differ from A0
    eco: 0 wire segments on M1 in the routed nets
    [INFO DRT-0199]   Number of violations = 0.

The following table lists the tries that led to this script.

=========================================  ==========================================================
Try                                        Outcome
=========================================  ==========================================================
plain detailed route of the whole lane     not run: the hold ECO of run 018 took 22 GB and moves
                                           neighbours
held nets special, their guides kept       DRT-0218 on guides of nets that the router no longer
                                           routes; guides are now cleared
A0 access points kept, pin access run      signal 11 in ``dbITerm::setAccessPoint`` as the router
                                           wrote its access points
access points destroyed, pin access run    routed, 650 s, 5.9 GB; held nets' wires cleared by the
                                           router, so they are now detached
A0 access points, ``-no_pin_access``       routed, 531 s, 5.86 GB, same layout (kept)
vias in pin on M1                          15 pads out of pins instead of 25, 6.1 GB (over the
                                           machine's 6 GB), dropped
M1 blockages around the touched pins       about 95 spacing faults against the pins, never mended,
                                           stopped
V1 blockages at pin ends and flat parts    90 V1 shorts after 7 iterations and 6.3 GB, stopped
fill and decap cells set aside             no saving (6.2 GB), stopped
A0 pads kept as M1 wire patches            the final step's extraction stopped in ``orderWires``
                                           (assertion), dropped
=========================================  ==========================================================

XOR
---

The XOR of the A0 and A1 GDS fails on M1. Every difference there is the M1
pad of a V1 landing (18 x 11 nm, half of the via's 18 x 22 nm pad), where a
landing juts out of an 18 nm pin: 35 new landings and 28 removed ones, at
the pins of the rerouted nets::

    19/0    M1 drawing         below V1       0.011332            63  DIFFERS, frozen
    XOR FAIL

No M1 wire was drawn. The router picks its landing points by itself, and
neither vias in pin nor blockages kept its pads inside the pins, so with
this router the M1 mask cannot be kept: A1 as routed needs new M1 pads.
The layers from V1 up differ as the rerouted nets do (M2 2.6 um2, M6
15.4 um2). Before the repeaters were added (31 nets rerouted), M1 differed
by 0.007663 um2 in 44 such pads.

Timing
------

The following table compares the flag's paths in mode func at SS with the
final SPEF, timed alone, before and after the repeaters. The flow's final
report gives a worst setup slack of +8.75 ps for the lane (A0: +6.9 ps at
sign-off).

=================================  ====================  ====================
Figure                             INV alone             three repeaters
=================================  ====================  ====================
``lane_status[3]`` setup slack     +106.4 ps             +129.5 ps
flag D setup, hold slack           +605.6 ps, +149.7 ps  +602.8 ps, +149.8 ps
worst slew on the flag net         591 ps (limit 320)    no pin over the limit
=================================  ====================  ====================

No sign-off run was made on the A1 lane, and neither the
equivalence proof against the A1 RTL nor a ``[frozen]`` configuration for
A1 exists yet.

Hand-off
--------

``make handoff HANDOFF_LEVEL=lane HANDOFF_STEPPING=A1`` then wrote the A1
lane's LEF and Liberty at SS, TT and FF from its final SPEF and gathered
its eleven views in 4.0 minutes. The XOR of the routed top of run 018
against itself passed in 208 s with 1.2 GB, so the top's A1 XOR fits the
machine.

Run times
---------

The following table gives the run times of the committed script.

==========================  ===========
Step                        Time
==========================  ===========
edits and held wires        31 s
global and detailed route   8.7 minutes (5.8 GB peak)
final report and GDS        5.6 minutes
gate count                  33 s
XOR                         3.0 minutes
==========================  ===========

On the lane of run 019
----------------------

``make eco-lane`` ran again on the signed-off lane of run 019 (same script,
two threads). The edits and the held wires went through, but the detailed
route of the changed nets did not converge: it kept 2 violations through 22
guide iterations and was stopped by the stage's 30-minute time-out::

    [INFO DRT-0199]   Number of violations = 2.
    make: *** [flow/eco/eco.mk:132: eco-lane] Error 124

``make xor-lane`` and ``make gate-count-lane`` then failed, as they must, on
the missing A1 database (``build/flow_lane/results/asap7/wde_lane/a1/6_final.gds
does not exist``). The two violations were not read; the change-2 ECO on the
closed A0 lane is open.
