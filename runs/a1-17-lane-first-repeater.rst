Run A1-17: the A1 lane's flag repeated from beside its inverter
===============================================================

Run A1-17 is change 2 (the invalid-code flag) on the final lane of run 032
again, after one change to the edits (``flow/eco/lane_invalid_flag.tcl``):
the first spare buffer of the flag's repeated wire to ``lane_status[3]``
now stands beside the flag's inverter, and the others follow every 60 um or
less as before. In run A1-16 the spare INVx1 drove the mux and the first
48 um of that wire itself (15.4 fF, 199 ps of slew, 120.6 ps at SS), and
the path to the port missed its output budget by 8.4 ps.

Commands, one after the other, beside the top's electrical ECO at 8
threads::

    make eco-lane ECO_THREADS=4 ECO_TIMEOUT=3600     (1 h 35 min, peak 11.3 GB)
    make NUM_CORES=4 abstract-lane-a1               (one corner a session)
    make a1-tb
    signoff run signoff/wde_lane_a1.toml --out build/signoff/wde_lane_a1 -j 4 --record
    make xor-lane ECO_THREADS=4
    make gate-count-lane ECO_THREADS=4
    make eco-lane-corner

1 Edits and route
-----------------

The edits take 16 spares (A1-16: 15), the sixth spare buffer being the new
first repeater ``spare_60_buf`` at (233.577, 42.525) um, 0.9 um from
``spare_60_inv``; 36 nets to route. The first route and every later pass
landed each V1 on its access point and left M1 without a wire segment.
Corner faults on M2 and M3, by check:

=====================  ======  ==================================================
Check                  Faults  Repair
=====================  ======  ==================================================
1                      12      blockages (1,588); 3 markers, their nets routed
                               again
2                      4       blockages (2,079); 5 markers, their nets routed
                               again
3                      5       blockages (2,754)
4                      2       one repeat paired, one blockage (2,976)
5                      0       CORNER PASS
=====================  ======  ==================================================

The final corner check reads 43 nets (42 listed, one other changed) and
passes; ``make eco-lane-corner`` passes on the written database too.

2 Sign-off
----------

``signoff run signoff/wde_lane_a1.toml --record`` (4 jobs, 50 minutes)::

    OPEN  frozen       5 of 6 items passed
            fail layer/M1: 19 changes: eco_invalid_any (VIA12 new at 252.531 26.073), ... [open: tool: ...]
    PASS  slack        36 of 36 items passed
            output_setup/func/SS: 0.012922 ns (at least 0), spare_60_flop/QN to lane_status[3]
    SIGNOFF OPEN wde_lane_a1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The flag's path to ``lane_status[3]`` gains 21.3 ps (-8.4 to +12.9 ps).
Every other check passes: DRC and routing, LVS, equivalence with the A1
RTL, the A1 bench (128 weights a cycle, the sustained late-ready order
included), gate simulation, mutants, IR and power (44.0 mW). Setup inside
the lane stays at +17.7 ps and hold at FF at +9.0 ps, the A0 lane's
figures.

The one open item is the frozen check's ``tool:`` row: each new V1 cut on a
spare cell's M1 pin counts as a change of M1 (19 items, 4 more than in
A1-16, with the new repeater on the flag's wire). ``make xor-lane``
stands in.

3 Own checks
------------

============================  =====================================================
Check                         Result
============================  =====================================================
``make xor-lane``             XOR PASS: no difference below V1 (291.5 s)
``make gate-count-lane``      17 gates (16 spare, the released tie cell), limit 30:
                              GATE COUNT PASS
``make eco-lane-corner``      43 nets, 0 corners under 20 nm on M2 and M3:
                              CORNER PASS
============================  =====================================================

4 State
-------

The A1 lane of the current RTL stands at SIGNOFF OPEN on the frozen M1
``tool:`` row alone. Its views (``build/flow_lane/results/asap7/wde_lane/a1``)
serve the A1 top, whose change 1 waits for the routed A0 top.
