==============================
Mangalia-WDE Release Notes
==============================

1 Release 1.0
=============

Release 1.0 is the engine of steppings A0 and A1 at both levels, with the views of ``make handoff``, built by ``make signoff`` from one commit and judged by ``signoff run --release`` on each of the four sign-off configurations. Release 1.0 has not been cut. The top of stepping A0 has no clean detailed route yet, so neither top configuration has a routed database to judge, and the release would rest on no ``make signoff`` run.

2 Verdicts
==========

The following table gives the latest verdict of each configuration and the run that gave it. Section 3 lists what stays open.

===============  ==========================================  ======================================
Configuration    Latest verdict                              Run
===============  ==========================================  ======================================
``wde_lane``     SIGNOFF PASS, 29 checks                     lane run 022 (019: PASS, 28 checks)
``wde_top``      no verdict, DRC stopped (section 3)         run 024, routed with its hold ECO
``wde_lane_a1``  SIGNOFF FAIL, 28 checks passed              run A1-06, failing on its record row
``wde_top_a1``   no whole run, 4 checks run alone            run A1-08, frozen M1 a tool item
===============  ==========================================  ======================================

``signoff run --release`` has not run on any configuration in this commit.

3 Open items
============

Every open sign-off item stands in ``signoff/pending`` with its figure, and the README lists the rest. The main ones are these:

- The top (run 024) is routed clean, with setup met in both modes, LVS, routing and clocks passing, but its IR drop reads 28.5% on VDD and 26.1% on VSS against 2.5%, 14 pins exceed the slew limit, the shift mode misses hold at the scan inputs by 9.6 ps, and its DRC has not been judged (``runs/024-top-routed.rst``).
- Change 1 of stepping A1 is routed on the top of run 024 with a gate count of 15, and the XOR of A0 and A1 finds no change below V1 (run A1-08). Its sign-off ran only frozen, equivalence, routing and LVS: equivalence and LVS pass, the frozen M1 item is a ``tool:`` row as on the lane, and routing passes when run alone. The whole run of ``wde_lane_a1`` passed 28 checks and failed only on its missing record row, with its frozen M1 item open as a ``tool:`` row. A second run with ``--record`` wrote its record rows, but its routing check was ended by the kernel for memory, so no run of this configuration has given SIGNOFF OPEN yet.
- ``make signoff`` has not run end to end from a clean checkout.
