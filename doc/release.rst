==============================
Mangalia-WDE Release Notes
==============================

1 Release 1.0
=============

Release 1.0 is the engine of steppings A0 and A1 at both levels, with the views of ``make handoff``, built by ``make signoff`` from one commit and judged by ``signoff run --release`` on each of the four sign-off configurations. Release 1.0 has not been cut. The top of stepping A0 is routed and judged (run 030, SIGNOFF OPEN on the IR ``tool:`` row alone) but not signed off, and the release would rest on no ``make signoff`` run.

2 Verdicts
==========

The following table gives the latest verdict of each configuration and the run that gave it. Section 3 lists what stays open.

===============  ==========================================  ======================================
Configuration    Latest verdict                              Run
===============  ==========================================  ======================================
``wde_lane``     SIGNOFF PASS, 29 checks                     lane run 022 (019: PASS, 28 checks)
``wde_top``      SIGNOFF OPEN, 28 checks passed (section 3)  run 030 (029: the same verdict)
``wde_lane_a1``  SIGNOFF OPEN, 28 checks passed              run A1-06, judged again with --record
``wde_top_a1``   SIGNOFF FAIL, 26 checks passed (section 3)  run A1-11
===============  ==========================================  ======================================

``signoff run --release`` has not run on any configuration in this commit.

3 Open items
============

Every open sign-off item stands in ``signoff/pending`` with its figure, and the README lists the rest. The main ones are these:

- The top (run 030) passed 28 checks, DRC (no marker beyond the stock rules on 531 windows), LVS, routing, setup, hold in both modes at every corner, slew and clocks among them, and stays open on the IR drop (4.47% on VDD and 4.03% on VSS at sign-off with each lane's current at the centres of its supply straps, a ``tool:`` row; 0.76% in ``make check-ir-top``) (``runs/029-030-top-flat-hold.rst``).
- The A1 top (run A1-11) fails sign-off's slew check on one pin, ``_74009_/A1`` at 373.4 ps at SS: change 2 drives ``u_lane_3/lane_status[3]`` from a spare BUFx2, where A0 has a tie cell; its frozen M1 item is a ``tool:`` row, and its IR item fails at the A0 top's figures, with no pending row of its own in that run, since added (SIGNOFF FAIL, 26 passed, DRC passing). The A1 lane gives SIGNOFF OPEN on its frozen M1 ``tool:`` row (run A1-06).
- ``make signoff`` has not run end to end from a clean checkout.
