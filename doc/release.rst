==============================
Mangalia-WDE Release Notes
==============================

1 Release 1.0
=============

Release 1.0 is the engine of steppings A0 and A1 at both levels, with the views of ``make handoff``, built by ``make signoff`` from one commit and judged by ``signoff run --release`` on each of the four sign-off configurations. Release 1.0 has not been cut. The top of stepping A0 is routed and judged (run 028) but not signed off, and the release would rest on no ``make signoff`` run.

2 Verdicts
==========

The following table gives the latest verdict of each configuration and the run that gave it. Section 3 lists what stays open.

===============  ==========================================  ======================================
Configuration    Latest verdict                              Run
===============  ==========================================  ======================================
``wde_lane``     SIGNOFF PASS, 29 checks                     lane run 022 (019: PASS, 28 checks)
``wde_top``      SIGNOFF FAIL, 27 checks passed (section 3)  run 028; run 029 mends its one fault
``wde_lane_a1``  SIGNOFF OPEN, 28 checks passed              run A1-06, judged again with --record
``wde_top_a1``   no whole run, 2 checks run alone            run A1-09, frozen M1 a tool item
===============  ==========================================  ======================================

``signoff run --release`` has not run on any configuration in this commit.

3 Open items
============

Every open sign-off item stands in ``signoff/pending`` with its figure, and the README lists the rest. The main ones are these:

- The top (run 028) passed 27 checks, DRC (no marker beyond the stock rules on 531 windows), LVS, setup, hold in both modes at every corner, slew and clocks among them. It failed on one corner spacing on M4 in routing, which run 029 routed again (sign-off's routing check, run alone, then passed), and stays open on the IR drop (4.47% on VDD and 4.03% on VSS at sign-off with each lane's current at the centres of its supply straps, a ``tool:`` row; 0.76% in ``make check-ir-top``) (``runs/027-029-top-electrical-eco.rst``). Run 029 has had no whole sign-off.
- no whole run, 2 checks run alone            run A1-09, frozen M1 a tool item_ITEM
- ``make signoff`` has not run end to end from a clean checkout.
