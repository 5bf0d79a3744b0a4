Run A1-03: change 1 on the top, a trial on an unrouted top
==========================================================

No routed A0 top exists, so ``make eco-top`` ran on a copy of the trial
top of run 022 at global route (``5_1_grt.odb``, built from the frozen RTL
against the lane's views from its global route), with
``ECO_DETAILED_ROUTE=0`` and two threads. This is a trial on an unrouted
top. The detailed route, the final report, the GDS and the XOR
were not run. The edits and the incremental global route took 12 s.

Logic
-----

The ready register's cone holds 202 cells, and 30 of them are private,
driving only the register or other private cells. Synthesis merged the
terms of several lanes into shared gates and left bit 0 of every lane in
the parser's write issue, so the ECO is not the 16-pin rewire that the plan
first gave. It moves every private input that reads bit 0 or 1 of a lane
one bit up in the same phase. Lane 2 had no net for the true phase of bit 1,
so a spare inverter makes it::

    eco: ready cone of 202 cells, 30 of them private
    eco: 8 shared cone cells keep their input from count bit 0
    eco: _69740_                                  B    lane 0 bit 0 -> 1 phase 0, _08482_ -> _08483_
    eco: spare_504_inv            INVx1_ASAP7_75t_L    lane 2 bit 1 phase 1 from _08520_
    eco: _69758_                                  B    lane 2 bit 0 -> 1 phase 1, _24035_ -> eco_ready_lane2_bit1_phase1
    eco: _69740_                                  A1   lane 4 bit 0 -> 1 phase 0, _08525_ -> _08526_
    eco: 18 pins moved on 14 cells, 1 spare inverters, 27 nets touched

Lanes 0 and 4 share the ``AO21`` ``_69740_``, and lanes 1 and 5 the
``AO221`` ``_69750_`` and the ``AO21`` ``_69778_``. The eight write-issue
gates keep bit 0, because they act only while a write is staged, and then
the ready register loads zero anyway. The same moves were found on the top
synthesized by CI and on the trial's placed top. ``make gate-count-top``
reads::

    gates used: 15 (1 spare, 14 other), limit 30
    GATE COUNT PASS

Equivalence and frozen layout
-----------------------------

``signoff run signoff/wde_top_a1.toml --only equiv`` compared the ECO's
netlist with the A1 RTL synthesized by ``make synth-top-a1``. A database at
global route still has nets that share a cell's name (2,395 here), which
yosys rejects, so both checks read copies renamed as the flow's final
step does (``flow/scripts/unique_names.tcl``). The following table gives
the results, the last two with ``a1_stage`` and ``a0_start`` set to the
trial's copies.

==================================  ==================  =====================================
Check                               Netlist             Result
==================================  ==================  =====================================
``equiv``                           CI synthesis        PASS, 6 of 6 items, 37 s
``equiv``                           trial, placed       PASS, 6 of 6 items, 54 s
``equiv``                           trial, 5_1_grt      PASS, 6 of 6 items, 56 s
``frozen``                          trial, 5_1_grt      PASS, 8 of 8 items, 83 s, no cell
                                                        added, removed, resized or moved
==================================  ==================  =====================================

Timing
------

``make timing-ready-top`` timed the ready register before and after the
ECO, in mode func with 5% OCV on the global-route parasitics, setup at SS
and hold at FF, one corner a session. The following table gives the worst
slack at its D pin over all paths, from the credit counts and from the
ports.

===========================  ==========  ==========
Slack                        A0          A1
===========================  ==========  ==========
setup at SS, all paths       -0.1 ps     -0.2 ps
setup at SS, credit counts   +419.0 ps   +427.2 ps
setup at SS, ports           -0.1 ps     -0.2 ps
hold at FF, all paths        +12.9 ps    +12.9 ps
hold at FF, credit counts    +27.4 ps    +25.6 ps
hold at FF, ports            +12.9 ps    +12.9 ps
===========================  ==========  ==========

The worst setup path starts at ``s_axis_tdest[1]`` in both, so the ECO
moves it by 0.1 ps, and the count paths keep over 400 ps. The check fails
on both databases, as it must, because the trial's stream port path misses
setup by 0.1 ps. That path is the A0 top's and not the ECO's, and it
misses the 100 ps that the plan asks of this cone. ``make
timing-ready-top-fails`` failed, as it must, on a copy whose ready
register has lost its D net (``FAIL no constrained path``).

Routing
-------

The incremental global route rerouted the 27 touched nets (374 um) with no
overflow. The router does not take the other nets' guides back into its
usage, so these guides saw no congestion (total usage of the input 8.85%).

Not run
-------

The routed branch of ``flow/eco/top_ready_credit.tcl`` (held wires,
detailed route of the touched nets, M1 check), the final report and GDS of
``make eco-top``, ``make xor-top`` and a full ``signoff run`` of
``wde_top_a1.toml`` wait for a routed A0 top and A1 lanes. The run time and
memory of that detailed route on the whole top are not known, and the
stage keeps the lane ECO's 30-minute time-out. The timing above
rests on global routes and on the lane's views from its global route, so
every figure is an estimate.
