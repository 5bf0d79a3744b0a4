Run A1-16: the A1 lane's corner faults closed by routing both nets
==================================================================

Run A1-16 is change 2 (the invalid-code flag) on the final lane of run 032
again, ``make eco-lane-start eco-lane ECO_THREADS=4 ECO_TIMEOUT=3600``, with
the blockages of earlier passes kept (commit ``ef9720c``), and then the
repair passes resumed with the pairing rule of ``flow/eco/corner_check.py``
(``make eco-lane-repair``, commit ``dc2818b``).

1 Route and blockage passes
---------------------------

The edits, landings and first route were those of A1-14 (15 spares, 35
nets, first route clean). Corner faults on M2 and M3, by pass:

=====================  ======  ===================================================
Check                  Faults  Repair
=====================  ======  ===================================================
1                      12      blockages (1,559); 5 marker nets routed again
2                      4       blockages (2,068); 3 marker nets routed again
3                      4       the same four, at the same places; blockages (2,575)
=====================  ======  ===================================================

Every one of the four repeated faults was a router marker against its own
blockage in the pass before, for example::

    corner: M3 _00378_ at 264654 26020 is 18 nm from net9249 at 264672 26023

``_00378_`` leaves the pad of ``spare_39_nor/A`` one M2 track west, turns
up to M3 and runs south; the held ``net9249`` has an M3 line end 13 nm above
the pad's row on the pad's own track, so M3 on either neighbouring track
meets it within 20 nm of a corner, and the blockage over that line end
leaves the router no legal way.

2 Pairing
---------

A fault that the previous pass listed at the same place now has both nets
routed again, with no blockage between them, where the other net is a plain
signal net; the router keeps the corner rule between the nets it routes.
A first form paired every fault, and from the third pass's database it
spread the faults along the held nets routed again (4, then 9, then 18),
so it was stopped. The resumed passes started from the database of check 2
(``ECO_CORNER_PREVIOUS`` naming check 2's faults):

=====================  ======  ==================================================
Check                  Faults  Repair
=====================  ======  ==================================================
1 (resumed)            4       all four repeats: 7 nets routed, 926 s at 4
                               threads; 1 marker net routed again
2                      9       new faults along ``net9249`` and ``net10731``:
                               blockages (1,628), 555 s
3                      4       one repeat paired, three blockages (2,225), 224 s
4                      0       CORNER PASS
=====================  ======  ==================================================

Every pass landed each V1 on its access point and left M1 without a wire
segment (``0 wire segments on M1``). The final corner check reads 42 nets
(41 listed, one other changed) and passes. A clean ``make eco-lane`` would
take the same path in its six checks if the router repeats its routes at
four threads; it has not been run end to end with the pairing rule.

3 Sign-off
----------

``make abstract-lane-a1`` wrote the A1 lane's views, one corner a session.
``signoff run signoff/wde_lane_a1.toml --record`` (4 jobs beside the top's
hold route and CI, 47 minutes)::

    OPEN  frozen       5 of 6 items passed
            fail layer/M1: 15 changes: eco_invalid_any (VIA12 new at 252.369 42.543), ... [open: tool: ...]
    FAIL  slack        35 of 36 items passed
            fail output_setup/func/SS: -0.008383 ns (at least 0), spare_60_flop/QN to lane_status[3]; 1 of 311 endpoints miss
    SIGNOFF FAIL wde_lane_a1 (not signed off): 27 passed; failed: slack; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

Every other check passes: DRC and routing (no corner fault), LVS,
equivalence with the A1 RTL, the A1 bench (128 weights a cycle, sustained
late-ready order included), gate simulation, mutants, IR and power
(44.0 mW). Hold at FF keeps +9.0 ps, the A0 lane's figure.

The frozen M1 ``tool:`` row stands, tried again: the check counts 15 new
V1 cuts on spare cells' M1 pins as changes of M1.

The setup miss is the flag's path to its port. The flag register
(``spare_60_flop``, x 234.4 um) drives the spare INVx1 ``spare_60_inv``,
and five spare BUFx2 repeat the flag about every 45 um to the west pin::

    0.5068 ^ spare_60_flop/CLK
    0.6231 v spare_60_flop/QN       116.2 ps
    0.7436 ^ spare_60_inv/Y         120.6 ps, 15.4 fF, slew 199 ps
    0.8134 ^ spare_57_buf/Y          69.7 ps
    0.8773 ^ spare_54_buf/Y          63.9 ps
    0.9528 ^ spare_165_buf/Y         75.5 ps
    1.0194 ^ spare_125_buf/Y         66.6 ps
    1.0725 ^ spare_69_buf/Y          53.1 ps
    1.0764 ^ lane_status[3]          against 1.0680 required (port budget 0.4999 ns)

The INVx1, the weakest stage, drives the flop's feedback and the first
48 um of the repeated wire. ``lane_invalid_flag.tcl`` spaces the repeaters
evenly from the flag gate to the port; a first repeater beside the flag
gate would unload it. That change to the edits has not been made or run.

4 Own checks
------------

On the A1 lane of this run::

    make xor-lane         XOR PASS: no difference below V1 (329 s)
    make gate-count-lane  gates used: 16 (15 spare, 1 other), limit 30; GATE COUNT PASS
    make eco-lane-corner  corner: 42 nets (41 listed, 1 others changed), 0 corners under 20 nm on M2 M3; CORNER PASS
