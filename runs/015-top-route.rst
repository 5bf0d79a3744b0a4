Run 015: top global and detailed route
======================================

The tree of run 014 was routed globally with M7 open over the lanes and
the 48 um column. The route probe of run 013 had no overflow, but the
tree, its 1,200 delay cells and the 11,050 hold buffers of the shift and
func repairs fill the input fence at the west edge, where the 615 stream
pins enter over 123 um of edge and the fence is only 28 um tall. The
first global route stopped converging there::

    congestion-5.rpt   overflow 12,321
    congestion-10.rpt  overflow 10,294   (x 0 to 60 um, y 240 to 300 um)

Global routing was then run with five congestion iterations and
-allow_congestion, keeping 85% of M3 and 95% of M4 to M7, and the
detailed router is left to resolve that corner. The stock script's
incremental route after repair_design ran for over 20 minutes without an
end, and its later incremental route stopped on GRT-0116, since it has no
-allow_congestion. lane_layers.tcl now adds that flag to incremental
routes, and the top skips the repair at global route
(SKIP_INCREMENTAL_REPAIR) and the antenna repair before detailed routing.
Antennas are repaired after detailed routing (five rounds at most).

The following table gives the global route (5_1_grt.odb, 79,558
instances, 9,659.8 um2 of standard cells, 81.3% of the core with the
lanes). Slack is from one corner a session on global-route parasitics
(make clock-report-top CLOCK_ODB=5_1_grt.odb).

==============================  ============  ============  ============
Figure                          slow          typ           fast
==============================  ============  ============  ============
Overflow (all corners)          4,158 (M2 962, M3 841, M4 950, M5 527, M6 538, M7 340)
Setup WNS / TNS (ps)            -166.3 /      +12.4 / 0     +114.8 / 0
                                -22,479
Hold WNS / TNS (ps)             -10.4 / -35.1 -4.1 / -16.6  -6.2 / -338.5
Port registers about the mean   -49.6/+56.7   -28.7/+26.9   -28.7/+29.0
Lane registers against ports    -31.7         -17.9         -11.7
Clock slew, worst pin           67.5          62.0          63.0
==============================  ============  ============  ============

Detailed routing started at 07:51 with 20 iterations at most. Its first
iteration held 62,325 violations at half way, after 28 minutes, and used
24 GB. The route, fill, final report and GDS were not reached by 08:45,
so nothing after global route was checked: no DRC count, antenna count,
extraction, IR drop or GDS merge. The input corner must be relieved
before the next attempt, by a taller input fence at a lower density, the
stream pins closer to it, and a tree with less unshared latency, so that
the chains need fewer hold buffers.
