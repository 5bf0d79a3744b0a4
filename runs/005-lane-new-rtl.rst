Run 005: lane RTL with clock gates, outline resized
===================================================

The lane RTL gained clock gates on its wide registers (106 gates), and
synthesis now gives 43,530 cells instead of 55,460::

    43530  9.8E+03 cells
     7648 2.23E+03   DFFHQNx1_ASAP7_75t_L
      106   27.819   ICGx1_ASAP7_75t_L
   Chip area for module '\wde_lane': 9804.488680

The outline was derived again in the same way as in run 001. The cells
(5,591 um2 synthesized, about 6,900 um2 with scan flops, taps, spares, repair
and the tree) and the SRAMs (4,213 um2) need a core of 20,950 um2 at 53%.
With the top's columns and margins and a top 1.3 times taller than wide, the
lane becomes 361.368 x 61.56 um (core 359.208 x 58.32 um, a 16.3 um band
north of the SRAMs). The region widths shrank in proportion (link 48 um,
central 108 um, refill 18 um, value tables 21 um, scatter 41.9 um).

The repair after placement closed setup on the flow's constraints with 15 Vt
swaps and 190 hold buffers::

    final | ... |    0.178 |     -499.9 |        0.0 |      0 | g_decoder\[2\].u_buffer_control.staging_word\[27\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 20 instances: 5 up, 0 up match, 0 down, 15 VT
    [INFO RSZ-0032] Inserted 190 hold buffers.

The global route probe (``make route-probe-lane``) found no overflow, with M2
at 41% and M6 at 28%, and a worst slack of -47.1 ps on the stream buffers'
write staging registers, which the link FIFO feeds from the west end.

The following table compares run 002 with this run (slow corner, functional
constraints, ideal clock).

============================  ===============  ===============
Figure                        Run 002          Run 005
============================  ===============  ===============
Lane die (um)                 381.24 x 64.80   361.368 x 61.56
Cells                         56,390           43,181
Cell area, taps incl. (um2)   7,627            6,422
Utilization                   50.7%            50.8%
SLVT share                    0.3%             0.0%
Scan flops, chains            7,503 in 17      7,783 in 17
Longest chain                 442              458
Spares                        2.19%            2.21%
Placed WNS / TNS (ps)         -4.9 / -96       -3.2 / -11
Global-route WNS / TNS (ps)   -87.1 / -16917   -47.1 / -2240
Hold WNS, fast (ps)           +0.1             0.0
Global placement overflow     318              344
============================  ===============  ===============

The following table gives the run times on 4 threads.

=========================  ========
Stage                      Time
=========================  ========
Synthesis                  1:51
Floorplan, macros, taps    1:11
Global placement, pins     3:42
Resize                     1:23
Detailed placement         1:26
Repair after placement     1:25
=========================  ========

Not run: the clock tree, routing and sign-off's whole run. The utilization
will rise with the tree and its repair, by about the 2% left below 53%.
