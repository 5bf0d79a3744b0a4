Run 006: first top placement with fences
========================================

The top was synthesized with the lane as a black box from its placed
abstract (381.24 x 64.80 um at the time) and placed in a die of
429.30 x 558.63 um, built from the plan's margins and column widths. The
top's logic was fenced by data flow: each register group (input and skid
registers with the ready cone, the eight lane holders, the parser, the status
stream, the eight east port registers) takes the gates that feed it, and a
gate that feeds several groups joins the input registers. Fences are sized
at 70% of their cells' area, holders beside their lanes, the input registers
at mid height, the parser in the free bands north of them and the status
stream south of them.

Synthesis gave many more cells than the plan's estimate, although fewer
flops::

    45205 9.87E+04 cells
     9586  2.8E+03   DFFHQNx1_ASAP7_75t_L
     4404  321.052   BUFx2_ASAP7_75t_L
        8 9.28E+04   wde_lane

The first global placement had soft blockages over the channels and the
gaps beside the lane column. It diverged at once::

    [INFO GPL-0017] Fixed instances area:        15931.551 um^2
    [INFO GPL-0019] Utilization:                    -6.560 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The global placer counts every blockage as fixed area inside each fence
(15,932 um2 against a fence of 1,257 um2). The blockages were dropped. Fenced
cells cannot enter the channels anyway, and only port buffers, ties and the
reset registers are left outside the fences.

The placement then legalized with an average displacement of 3.2 um (51 um
at most) and no cell outside its fence. Its slack at the slow corner with
the functional constraints was set almost entirely by one input::

    -405.9   rst_n -> g_east[5].u_east.east_row[123]  (2,215 of 2,233 failing endpoints)

The east port registers gate their load with the raw rst_n pin, so that the
data hold from the first reset cycle on, and that pin has a 550 ps budget.
Placement had buffered it as one chain from the south-middle pin to all
2,216 registers of the east strip. Run 007 rebuilds it.

The following table compares the two placements (slow corner, functional
constraints, ideal clock).

==============================  ================  ================
Figure                          With blockages    Without
==============================  ================  ================
Global placement                diverged          converged
Setup WNS / TNS (ps)            n/a               -405.9 / -424,177
Failing endpoints               n/a               2,233
Top cells (taps apart)          n/a               53,310
Spare clusters                  n/a               529 (7.05%)
==============================  ================  ================

The spares script reaches every row, the channels included, so it placed
529 clusters, 3.5 times the 2% floor.
