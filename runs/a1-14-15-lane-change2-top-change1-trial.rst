Runs A1-14 and A1-15: stepping A1 on the layouts of the changed RTL
====================================================================

Run A1-14 makes change 2 (the invalid-code flag) on the final lane of run
032 with ``make eco-lane-start eco-lane``. Run A1-15 makes change 1 (the
ready cone's reserve credit) on run 033's top at its global route, with
``make eco-top ECO_DETAILED_ROUTE=0``, as a trial of the ECO on the new cone.

1 Lane change 2 (A1-14)
-----------------------

The edits on spare cells (``flow/eco/lane_invalid_flag.tcl``) found every
register and net that they name in the new lane, and took 15 spares, as on
the lane of the freeze::

    eco: 15 spares used, _81279__1 released from lane_status[3], ~reset from place10732
    eco: 35 nets to route, written .../a1/6_0_eco_edit.odb after 8 s
    access: 234 pins of 35 nets (32 A0 contact on M2, 164 A0 landing, 23 A0 landing of another net, 249 copied, 15 own point), ...
    pads: 1 A0 pads kept

Four attempts were made:

=========  =====================  ===========  ==================================================
Attempt    Start                  Threads      Result
=========  =====================  ===========  ==================================================
1          lane before its clock  3            first route clean (35 nets, 53,533 held); the
           route (0b6d20e)                     corner check found 12 faults on M2 and M3; the
                                               first corner pass (1,559 blockages) left 3 router
                                               shorts beside its blockages, and
                                               ``lane_route.tcl`` stopped (FLW-0965)
2          final lane (0399dc1)   2            stopped by hand during its first route, to free
                                               memory for the top's detailed route (run 034)
3          final lane (0399dc1)   2            the same 12 faults; the first corner pass reached
                                               the time-out of 1,800 s in the router's stubborn
                                               tiles iterations
4          final lane (0399dc1)   4, time-out  first route 887 s; 12 faults; pass 1 (1,559
                                  3,600 s      blockages) 1,172 s, 3 shorts beside blockages,
                                               whose 5 signal nets the new marker pass routed
                                               again in 342 s with no marker; 4 faults; pass 2
                                               (507 blockages) 968 s, 1 marker, its net routed
                                               again in 216 s; 8 faults; pass 3 (998 blockages)
                                               and its marker pass gave 4 faults, pass 4 (507
                                               blockages, as pass 2) and its marker pass 8; the
                                               final check then stopped ``make eco-lane`` after
                                               1 h 51 min
=========  =====================  ===========  ==================================================

The faults moved between the passes, 12, then 4, 8, 4 and 8, because each pass
put blockages only over its own faults and the held line ends near them.
Commit ``ef9720c`` makes each pass keep the blockages of the passes before
it, as the top's electrical ECO does since run 031; attempt 4 ran with the
files of ``0399dc1`` and does not show that change.

2 Top change 1 at global route (A1-15)
--------------------------------------

``flow/eco/top_ready_credit.tcl`` now walks the five count bits of
``LINK_SLOTS``. On the top of run 033 at its global route, with the final
lane's views (``5_1_grt.odb`` of run 034 before its detailed route)::

    eco: ready cone of 235 cells, 38 of them private
    eco: 8 shared cone cells keep their input from count bit 0
    eco: _70292_   B    lane 0 bit 0 -> 1 phase 0, _08491_ -> _08492_
    eco: _70294_   A    lane 0 bit 1 -> 2 phase 0, _08492_ -> _08493_
    ...
    eco: 0 status bit 3 repeaters
    eco: 16 count pins and 0 status loads moved on 16 cells, 0 spare inverters, 0 spare repeaters, 24 nets touched

Each lane's term reads count bit 0 on one pin and bit 1 on another, and
both move one bit up in the same phase, so no spare inverter is needed. The
eight shared cells that keep bit 0 (``_64706_`` and its like, an OR3 or OR4
a lane) drive the load enables of the lane's holder as well as the cone:
they form the parser's write issue to the lane, which the A1 RTL also keeps
at one credit. No status bit 3 net reaches further than 167.2 um (lane 4),
under the 180 um of ``ECO_STATUS_REPEAT_UM``, so no repeater is taken. The
equivalence proof of the A1 top, its route and ``make gate-count-top`` need
the routed A0 top, which run 034 has not reached.

``make synth-lane-a1`` ran on the current RTL (4 minutes).
