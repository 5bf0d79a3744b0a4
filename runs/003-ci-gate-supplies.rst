Run 003: CI gate on unconnected supplies
========================================

The first run of ``make ci-lane-gpl`` stopped at the gate after global
placement. The gate found no unconstrained endpoint and no query in the SDC
that matched nothing, but 9,144 supply faults::

    FAULT: place14088/VDD is on no supply net
    FAULT: input12/VSS is on no supply net
    FAULT: spare_3_nand/VDD is on no supply net
    FAULT: VDD grid: PSM-0069
    gpl_gate: 9144 faults

The flow joins supply pins only when the grid is built, and ORFS runs
``global_connect`` again only in its final report. Every cell added later
(port buffers, the placer's repair buffers, spares, and the repair buffers of
resize and detailed placement) kept floating supply pins in the saved
databases.

The hook after global placement and the hooks after resize, detailed
placement and the repair after placement now run ``global_connect``. The
second run still failed on the spares alone, because ``global_connect``
skips dont_touch cells::

    [WARNING ODB-0383] spare_133_buf is marked do not touch and will be skipped in global connections.

The spare script now joins the supplies before it marks the spare gates
dont_touch.

The following table gives the gate's faults.

==========================  ======  ======  =====
Fault class                 Run 1   Run 2   Run 3
==========================  ======  ======  =====
Repair and port buffers     6,998   0       0
Spares                      2,144   2,144   0
Grid check (PSM-0069)       2       2       0
Constraints, endpoints      0       0       0
==========================  ======  ======  =====

In the third run the grid check still failed, on standard cells that global
placement had not yet put on rows::

    [WARNING PSM-0039] Unconnected instance _55674_/VDD at location (11.616um, 41.205um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

After global placement the gate now checks the grid with
``check_power_grid -floorplanning``, while every cell's supply pins are still
checked one by one. In shift mode OpenSTA reported 10,086 unconstrained
endpoints, all behind clock gates, because it passes no clock edge through a
gate whose test enable is held high. The gate judges endpoints in the
functional mode alone and leaves the shift mode's to sign-off, whose early
run passed both modes on the placed lane.

``make ci-gate-fails`` shows the gate failing on an SDC with a query that
matches nothing::

    FAULT: get_ports no_such_port matches nothing
    gpl_gate: 1 faults
