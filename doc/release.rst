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
``wde_top``      not run (no routed top)                     last routed top: run 018, SIGNOFF FAIL
``wde_lane_a1``  SIGNOFF FAIL, 19 checks passed              first whole run, on the ECO of run A1-02
``wde_top_a1``   equiv and frozen PASS with ``--only``       run A1-03 (trial at global route)
===============  ==========================================  ======================================

``signoff run --release`` has not run on any configuration in this commit.

3 Open items
============

Every open sign-off item stands in ``signoff/pending`` with its figure, and the README lists the rest. The main ones are these:

- The top's detailed route. Runs 020, 021 and 023 were stopped before their routes were clean. Run 024, with the fences taken away after global placement, began its detailed route with a third of the markers of run 023 and routed clean after eight iterations; its routed ECOs, final stage and sign-off have not run. The top's sign-off, flat timing, clock figures and IR drop wait for a clean route.
- Change 1 of stepping A1 has been tried on a top that was not routed. The first whole run of ``wde_lane_a1`` passed equivalence, timing and LVS, and failed on the bench (the A1 bench had not been built, which ``make signoff-lane-a1`` now does first), the frozen M1 item (a tool row in ``signoff/pending``, with the GDS XOR in its place) and the routing and DRC faults at the router's patches that run A1-04 addresses.
- ``make signoff`` has not run end to end from a clean checkout.
