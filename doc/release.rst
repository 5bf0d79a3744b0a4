==============================
Mangalia-WDE Release Notes
==============================

1 Release 1.0
=============

Release 1.0 is the engine of steppings A0 and A1 at both levels, with the views of ``make handoff``, built by ``make signoff`` from one commit and judged by ``signoff run --release`` on each of the four sign-off configurations. Release 1.0 has not been cut. The top of stepping A0 is routed and judged (run 025) but not signed off, and the release would rest on no ``make signoff`` run.

2 Verdicts
==========

The following table gives the latest verdict of each configuration and the run that gave it. Section 3 lists what stays open.

===============  ==========================================  ======================================
Configuration    Latest verdict                              Run
===============  ==========================================  ======================================
``wde_lane``     SIGNOFF PASS, 29 checks                     lane run 022 (019: PASS, 28 checks)
``wde_top``      SIGNOFF FAIL, 25 checks passed (section 3)  run 025, run 024 with the new grid
``wde_lane_a1``  SIGNOFF OPEN, 28 checks passed              run A1-06, judged again with --record
``wde_top_a1``   no whole run, 4 checks run alone            run A1-08, frozen M1 a tool item
===============  ==========================================  ======================================

``signoff run --release`` has not run on any configuration in this commit.

3 Open items
============

Every open sign-off item stands in ``signoff/pending`` with its figure, and the README lists the rest. The main ones are these:

- The top (run 025) passed 25 checks, DRC (no marker beyond the stock rules on 531 windows), LVS, routing, setup and clocks among them, and failed only on a stale pending row, since removed. It stays open on the IR drop (4.47% on VDD and 4.03% on VSS at sign-off with each lane's current at the centres of its supply straps, a ``tool:`` row; 0.74% in ``make check-ir-top``), on 19 pins over the slew limit and on shift hold at the scan inputs (-10.0 ps) (``runs/025-top-supply-grid.rst``).
- Change 1 of stepping A1 is routed on the top of run 025 with a gate count of 15, and the XOR of A0 and A1 finds no change below V1 (run A1-08). Its sign-off ran only frozen, equivalence, routing and LVS: equivalence and LVS pass, the frozen M1 item is a ``tool:`` row as on the lane, and routing passes when run alone. The whole run of ``wde_lane_a1`` with ``--record`` gave SIGNOFF OPEN: 28 checks passed, and its frozen M1 item stays open as a ``tool:`` row.
- ``make signoff`` has not run end to end from a clean checkout.
