==============================
Mangalia-WDE Release Notes
==============================

1 Release 1.0
=============

Release 1.0 is the engine of steppings A0 and A1 at both levels, with the views of ``make handoff``, built by ``make signoff`` from one commit and judged by ``signoff run --release`` on each of the four sign-off configurations. Release 1.0 has not been cut. The design is not signed off: the lane of stepping A0 is (SIGNOFF PASS, under ``--release`` too), the top of stepping A0 is routed and judged (run 031, SIGNOFF OPEN on the IR ``tool:`` row alone), and no ``make signoff`` run from a clean checkout stands under a release. The best routed databases are those of lane run 022, top run 031, A1 lane run A1-06 and A1 top run A1-13 (change 1 on run 031; its whole sign-off was not run, that of run A1-12 on run 030 gave SIGNOFF OPEN). ``make handoff`` has written the views of runs 022, 031, A1-06 and A1-13 (``build/handoff/``). ``make signoff`` now ends with the views of both levels and steppings, and ``make release`` runs ``signoff run --release`` on the four configurations into ``build/release``.

2 Verdicts
==========

The following table gives the latest verdict of each configuration, the run that gave it, and the verdict of ``signoff run --release`` where one was run. The lane's and the A1 lane's verdicts were given on the current RTL (lane run 032, commit ``0399dc1``, judged on the current limits; run A1-17, commit ``6ce35dc``). Every other verdict in it was given on the RTL of the freeze (commit ``04c88ae``), before the changes of the Mangalia-WDE Design Plan, section 15, and those configurations have not been judged on the current RTL. A release accepts no open item, so a ``tool:`` row that stands in ``signoff/pending`` fails it. Section 3 lists what stays open.

===============  ==========================================  ======================================  ==============================================
Configuration    Latest verdict                              Run                                     ``--release``
===============  ==========================================  ======================================  ==============================================
``wde_lane``     SIGNOFF PASS, 28 checks passed              lane run 032 (freeze: runs 022 and      freeze: SIGNOFF PASS, 29 checks (commit
                                                             019, SIGNOFF PASS)                      8f4af25); current RTL: not run
``wde_top``      SIGNOFF OPEN, 28 checks passed (section 3)  run 031 (029, 030: the same verdict)    stopped in its DRC, no verdict: IR had
                                                                                                     failed, the 22 other checks that ended
                                                                                                     passed (commit 9a4f168)
``wde_lane_a1``  SIGNOFF OPEN, 28 checks passed (current     run A1-17 (freeze: A1-06, SIGNOFF       freeze: SIGNOFF FAIL, 29 checks passed, failing
                 RTL; section 3)                             OPEN, 28 checks)                        only the frozen M1 ``tool:`` item (commit
                                                                                                     b04d6a4); current RTL: not run
``wde_top_a1``   SIGNOFF OPEN, 27 checks passed              run A1-12 (A1-11: SIGNOFF FAIL, 26      not run
                                                             checks passed)
===============  ==========================================  ======================================  ==============================================

3 Open items
============

Every open sign-off item stands in ``signoff/pending`` with its figure, and the README lists the rest. The main ones are these:

- The lane of the current RTL (run 032) gives SIGNOFF PASS with 28 checks on the current limits, whose outline goal is a utilization of 52.5% to 53.5% (53.36%), and again with 29 checks and the same figures when laid out from a clean checkout (runs 038 and 039). The top of the current RTL has not been judged: runs 034 to 037 took it through both electrical rounds and the cone ECO's route, and were lost with their machine before ``final-top``; run 038's top was lost during its detailed route; run 039 lays it out again from its synthesis (``runs/039-signoff-from-clean-2.rst``).

- The top (run 031) passed 28 checks, DRC (no marker beyond the stock rules on 531 windows), LVS, routing, setup (+30.1 ps at SS), hold in both modes at every corner, slew and clocks among them, and stays open on the IR drop (4.47% on VDD and 4.03% on VSS at sign-off with each lane's current at the centres of its supply straps, a ``tool:`` row, the same in runs 028 to 031; 0.76% in ``make check-ir-top``) (``runs/031-top-ready-cone-hold.rst``). Its ready cone keeps +59.6 ps of setup at SS against the plan's 100 ps (+20.0 ps in run 030).
- The A1 top (run A1-12) gives SIGNOFF OPEN, 27 checks passed: every check passes or stands open on a pending row, the IR ``tool:`` row at the A0 top's figures, the frozen M1 ``tool:`` row (3 V1 cuts on cell pins) and levels, which follows the A1 lane's OPEN. Run A1-11 had failed slew on lane 3's status bit 3 (373.4 ps at SS), which a spare repeater in change 1 brought to 147.9 ps (``runs/a1-11-12-top-status-repeater.rst``).
- The A1 lane of the current RTL (run A1-17) gives SIGNOFF OPEN, 28 checks passed, open only on the frozen M1 ``tool:`` row (19 new V1 cuts; the XOR passes); the flag's repeated path to ``lane_status[3]`` keeps +12.9 ps of output setup at SS. Laid out again on the rebuilt lane of run 039 it gives SIGNOFF OPEN with 29 checks passed on the same row alone (16 new V1 cuts, +13.0 ps). On the RTL of the freeze it gave SIGNOFF OPEN on that row alone (run A1-06).
- ``make signoff`` has not run end to end from a clean checkout. A run on a clean clone lost the lane's hold ECO to the kernel's memory killer beside the top's sign-off, make then took the half-made routed lane as done, and the run was ended, started again from the lane's detailed route and stopped, since that stage could not end before the machine's stop. The routed and final rules now set a failed stage's database aside and mark a running stage, so that make starts it again. Run 038, on a clean checkout with an empty build folder, signed the lane off and stopped at the top's final rule, which marked its stage as running in a folder not yet made; the rule now makes it. Run 039 ran it again on a clean checkout and stopped it after the lane's final step, to run the top, the A1 lane and the lane's sign-off side by side; the top's first electrical round then stopped with two router markers (``runs/039-signoff-from-clean-2.rst``).
