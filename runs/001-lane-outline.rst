Run 001: lane at the planned outline
====================================

The first synthesis of the lane RTL was placed in the planned strip of
318.06 x 53.46 um (core 315.90 x 53.46 um). The RTL maps to 55,460 cells,
against the 22,200 of the estimate, because the decoders' shift
multiplexers and the scatter network are larger than planned. The flop count
(7,344) is close to the estimate.

Synthesis, with the stock speed script, LVT only and no adder map::

    55460 1.09E+04 cells
     7344  2141.51   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\wde_lane': 10863.579880

The ABC area script gave 56,407 cells and 10,678 um2, 1.7% less, so the
speed script stays.

At the planned outline the lane placed at 69.7% utilization, and global
placement ended with heavy congestion::

    [INFO GPL-0041] Total routing overflow: 527.4914
    [INFO GPL-0042] Number of overflowed tiles: 7174 (13.82%)

The outline was then derived from the measured area. Placed cells with taps
and spares take 7,550 um2, and repair and the tree are expected to add about
8%, so 8,150 um2 of cells and 4,213 um2 of SRAMs need a core of 23,300 um2 at
53%. Keeping the top 1.3 times taller than wide with eight stacked lanes
gives a lane of 381.24 x 64.80 um (core 379.08 x 61.56 um), which leaves a
19.6 um standard-cell band north of the SRAM row. The region widths grew in
proportion.

The following table compares the two outlines (ideal clock, slow corner,
functional constraints).

============================  ==============  ==============
Figure                        Planned strip   Derived strip
============================  ==============  ==============
Lane die (um)                 318.06 x 53.46  381.24 x 64.80
Cells                         55,813          56,390
Cell area (um2)               7,549           7,627
Utilization                   69.7%           50.7%
Global placement overflow     527             318
Setup WNS / TNS (ps)          -75.6 / -9,766  -4.9 / -96 (run 002)
============================  ==============  ==============

The placement at the planned strip had no timing repair after detailed
placement. Its worst path runs through the bitmap parser's prefix count
(28 levels, from ``u_sequencer.bitmap_late`` to
``u_bitmap_parser.byte_enable``).
