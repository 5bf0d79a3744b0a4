===============================
Mangalia-WDE Stepping A1 RTL
===============================

1 Patches
=========

Stepping A1 is the frozen A0 RTL with two patches, which ``make a1-rtl`` applies to a copy in ``build/a1/rtl``. The Mangalia-WDE Interface and Register Specification, section 10, gives the behaviour at the ports, and the Mangalia-WDE Design Plan, section 12, the metal-only rules. The patches are given in the following table.

===================================  ========  ====================================  ==========================================
Patch                                Change    Files                                 Content
===================================  ========  ====================================  ==========================================
``a1_change1_ready.patch``           1         ``wde_credit_counter.sv``,            "three or more" output of each count, and
                                               ``wde_ready.sv``                      each lane's select moved one bit up
``a1_change2_invalid_flag.patch``    2         ``wde_decoder.sv``, ``wde_lane.sv``,  invalid term of each decoder, OR of the
                                               ``wde_status.sv``                     four, sticky flag in ``lane_status`` bit 3
===================================  ========  ====================================  ==========================================

A patch must apply with no fuzz and no offset, so that it matches the frozen files line for line. ``designs/wde_lane_a1.json`` and ``designs/wde_top_a1.json`` name the patched copy and the stepping A1 testbench, ``tb/wde_tb.sv`` with ``eco/wde_tb.patch`` applied, and are otherwise those of A0. The A1 testbench and its runs are given in the Mangalia-WDE Top-Level Testbench, section 6.

2 Make targets
==============

The targets are given in the following table. Each check has a failing twin that feeds it a faulty input and fails unless the check does.

====================  ===================================================================================
Target                Action
====================  ===================================================================================
``a1-rtl``            copies ``rtl/`` to ``build/a1/rtl`` and applies both patches
``a1-rtl-fails``      applies the patches to a copy with a changed context line and to one with moved lines
``a1-lint``           Verilator lint, no ``-Wall`` warning beyond A0's, yosys elaboration of lane and top
``a1-lint-fails``     lints a copy with the flag input left unread and one with an undeclared name
``a1-gates``          synthesizes each change alone, A0 against A1, and checks the counts (section 3)
``a1-gates-fails``    counts a copy whose flag takes the parity of 42 decoder bits
====================  ===================================================================================

3 Gate estimate
===============

``make a1-gates`` synthesizes each touched module alone with yosys in three mappings: yosys gates without ABC, ABC onto the LVT cells that synthesis may use, and ABC onto NAND2, NOR2, XOR2, MUX2 and INV. Synchronous resets and enables become gates in front of plain flops in each mapping, because a spare scan flop has neither. Change 1 alters a cone that A0 already has, so it is counted as the difference of the module's cells. Change 2 adds cones of its own, so it is counted as the cells that only its new nets need, which keeps ABC's restructuring of the rest of a module out of the figure. The check fails above 30 cells for either change, where change 1 adds a flop, or where change 2 adds other than one flop. The following table gives the result of ``make a1-gates``.

==========  ===============  ======  ========  ========  ========  =====
Change      Module           Copies  Generic   LVT       Spares    Flops
==========  ===============  ======  ========  ========  ========  =====
1           ``wde_ready``    1       0         3         34        0
2           ``wde_decoder``  4       1         1         2         0
2           ``wde_status``   1       3         3         3         1
2           ``wde_lane``     1       3         1         3         0
2           lane total               10        8         14        1
==========  ===============  ======  ========  ========  ========  =====

Each figure of a module is for one copy, and the total of change 2 counts the four decoders of a lane and includes its flop. Change 2 thus needs 7 to 13 gates and one flop in each lane, against the 10 spare gates and one spare flop of the Design Plan, section 12.1. Change 1 keeps the same gates in the generic mapping, where each lane's selects only take other count bits. ABC maps the changed select functions into different cells of the ready cone, so the LVT and spare figures of change 1 measure a resynthesis of the cone rather than the ECO, which rewires the select inputs (+17 and -30 on the RTL with four slots, +3 and +34 with five). The check therefore fails on change 1 in the spares mapping, at 34 cells. It is left failing as a listed miss, because it judges the resynthesis and not the ECO, whose gates ``make gate-count-top`` counts on the routed A1 top. On the top of run 033 at its global route (``make eco-top ECO_DETAILED_ROUTE=0``, record A1-15) the ECO moved 16 count pins on 16 cells, one from bit 0 to bit 1 and one from bit 1 to bit 2 of each lane, and took no spare cell; ``make gate-count-top`` has not run on a routed A1 top of the current RTL.

4 Nets and registers
====================

The following table lists what the patches touch, with the names of the A0 netlists after synthesis. Every flop there is an ``SDFHx1``, whose only output is ``QN``.

============  =============================================================  ==================================================
Level         A0 netlist name                                                Role in A1
============  =============================================================  ==================================================
top           ``u_ready.g_lane_credit[j].u_count.count[k]$_SDFFE_PN1P_``     credit thermometer of lane j, bit k set for k+1 or
                                                                             more credits, k from 0 to 4
top           ``u_ready.s_axis_tready$_DFF_P_``                              ready register, its cone takes count bits 1 and 2
                                                                             of each lane instead of bits 0 and 1
top           ``u_ready.u_parser_count.count[k]$_SDFFE_PN1P_``               parser count, unchanged
lane          ``g_decoder[d].u_decoder.take_late$_SDFF_PN0_``                "takes a symbol" at t+1, one input of the flag
lane          ``g_decoder[d].u_decoder.no_match_late$_DFF_P_``               "no match" at t+1, the other input
lane          ``reset_n$_DFF_P_``                                            lane reset register, clears the flag
lane          ``lane_status[3]``                                             output port, from a tie cell in A0, from the flag
                                                                             in A1
lane          ``u_status.invalid_flag``                                      the flag register of the A1 RTL, a spare flop
============  =============================================================  ==================================================

Count bit 0 of each lane also drives the parser's write issue (``lane_credit_available``), and the counts' own next-state logic reads bits 0 to 4, so only the inputs of the ready cone move. A lane's term in the cone reads bit 0 when no beat goes to the lane, and bit 0 or bit 1 by the lane's credit pulse when one does, so in A1 every one of these inputs moves one bit up. The parser count keeps its threshold of one credit. In change 2 the flag is set one cycle after the decode loop from the registered copies, so that the ECO adds no load to the loop nets ``no_match`` and ``take_symbol``. The A1 RTL holds the flag high-active with a synchronous clear. A spare ``SDFHx1`` that holds the flag inverted gives the flag on ``QN``, so an equivalence proof must match that register with inversion.

5 Runs
======

``make a1-rtl``, ``a1-lint``, ``a1-gates`` and their twins were run and gave the results above. ``make a1-bench`` passes all fifteen A1 runs on the patched RTL, and ``make a1-bench-fails`` sees the A1 bench fail on the A0 RTL and on each planted fault.
