Run 012: lane setup closed by threshold voltage swaps
=====================================================

An SLVT cell of the kit has the layout and pins of its LVT twin, so a swap
between them moves no cell and keeps every wire. The routed lane of run
011 was extracted and its failing paths swapped to SLVT
(``flow/scripts/eco_vt_swap.tcl``), worst paths first, with a setup margin
of 10 ps. The resizer was not used, because it crashed (signal 11) on the
extracted parasitics. The session's own figures (mode func, SS for setup,
FF for hold) follow::

    vt swap before            worst slack max -93.7   tns max -1361.5
    vt swap: 8 drivers of data nets over 300 ps
    vt swap: round 1, 146 paths, 1041 cells       worst slack max -7.9
    vt swap: round 6, 1 paths, 4 cells            worst slack max 10.5
    vt swap after             worst slack max 10.5   tns max 0.0

The first final database after the swaps failed sign-off's ``lvs`` (nine M2
shapes of the database missing from the GDS). The swap session had written
its database after extraction, which drops the router's patches. The
swaps are now written as a list of 1,091 cells and applied to the routed
database in a fresh session (``flow/scripts/apply_swaps.tcl``), and LVS
passes.

Sign-off
--------

``signoff run signoff/wde_lane.toml --record`` on the final database (eight
jobs, 11 minutes) passed 23 checks, among them drc, lvs, routing, equiv,
rtl, gatesim (20 of 20), bench, coverage, mutants, crossings, sdc and
power. The following table compares the whole runs before and after the
swaps.

======================================  ==============  ==============
Figure                                  Run 011         Run 012
======================================  ==============  ==============
Setup WNS, func, SS                     -94.1 ps        +8.4 ps
Setup failing endpoints                 86              0
Hold WNS, FF                            -0.6 ps (2)     -0.6 ps (1)
Pins over the 320 ps slew limit, SS     40              14
Clock slew at TT                        62.8 ps         62.8 ps
Port registers within 30 ps of mean     yes             yes
IR drop VDD / VSS                       3.75% / 3.09%   3.76% / 3.09%
Power                                   43.5 mW         43.6 mW
SLVT share of cells (own check)         0.76%           2.91%
======================================  ==============  ==============

The remaining failures are listed in ``signoff/pending``: the slew of the
routed high-fanout nets, seven scan outputs without a port buffer, one hold
miss of 0.6 ps between two spare flops, the clock slew of one leaf at TT,
and the IR drop. The own checks give 54.20% utilization against 53% and
1.90% spares against 2%, and the scan shift simulation of the final
netlist passes all 17 chains. Its models gained the SLVT scan flop and
clock gate that the swaps brought in.
