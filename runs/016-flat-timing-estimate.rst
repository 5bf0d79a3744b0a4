Run 016: first flat timing across the hierarchy
===============================================

The top has no final netlist yet, so flat timing (``make flat-session-func-slow``,
``flow/checks/flat_timing.tcl``) was run once, in mode func at SS, on the
top's global-route database of run 015 with its parasitics estimated from
the global route, and the lane's final netlist and extracted SPEF of run
012 for each of the eight instances. The top's figures are therefore
estimates. The session took 715 s and 7.9 GB::

    flat timing func slow: 24 failed figures, 715 s, 7.9 GB peak memory

The following table gives the slack of each path group.

=============================  ===================  ===================
Group                          Setup WNS            Hold WNS
=============================  ===================  ===================
top registers and ports        -176.4 ps (830)      -0.9 ps (1)
into lanes 0 to 3              -73.1 to -1.5 ps     +36.2 ps or better
into lanes 4 to 7              +10.2 ps or better   -22.1 ps (lane 6)
out of the lanes               +164.6 ps or better  -23.6 ps (lane 6, 160 endpoints)
inside every lane              +8.4 ps              +13.9 ps
=============================  ===================  ===================

Inside the lanes the flat figures equal the lane's own sign-off. Setup
fails where the top's slow corner failed at global route (run 015), and
into the southern lanes, whose clock taps come first on the trunk. Hold
fails on the paths from the lanes into the east registers of the northern
lanes. The top's 3,506 port registers spread -47.5 ps about their mean
(30 ps allowed), and each lane's 455 port registers -36.1/+8.8 ps about
theirs, the late side set by ``u_row_register.row_valid``. The lane's own
sign-off measures its port registers within 30 ps, so the two checks
group the registers differently, which was not resolved.

Modes shift and corner FF were not run.
