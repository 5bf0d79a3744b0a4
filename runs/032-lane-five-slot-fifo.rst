Run 032: the lane of the changed RTL, five input slots and skip counts
=====================================================================

The RTL changed after its freeze for two faults that tests found (design
plan, section 15): a lane stopped for good once its decoders had passed more
than 64 padding beats still to come, and stepping A1 delivered 93 to 106
weights a cycle in the full-rate order. The mend gives the lane's link input
FIFO five slots drained by sub-stream side by side, a 16-bit skip count in
each stream buffer control, and the top a ready rule that counts a credit
returned with a take. This run lays out the lane of that RTL (commit
``776f485``, the logic of commit ``e7dee69``) from synthesis, 8 threads.

Synthesis and outline
---------------------

Synthesis of the changed lane against the lane of the freeze, the same flow
and settings::

    freeze (04c88ae)   Chip area for module '\wde_lane': 9804.488680   7,648 DFFHQNx1
    changed (e7dee69)  Chip area for module '\wde_lane': 10292.058460  8,290 DFFHQNx1

The 488 um2 more would put the lane of the freeze at about 55.8% of its core,
against the 53% of the requirements, so the outline grows by 160 sites and 6
rows to 370.008 x 64.26 um, a core of 367.848 x 61.02 um (``flow/outline.mk``).
The top, which keeps its west column of 60 um and its ratio of 1.3, grows to
458.028 x 595.89 um with channels of 9.948 um, 272,934 um2 inside its goal of
273,000 um2. The lane's die of 23,777 um2 lies above its outline goal of
22,150 to 22,800 um2, which was set from the area at the freeze.

Placement to global route
-------------------------

The following table gives the stages.

=======================  ==============================================
Stage                    Figures
=======================  ==============================================
floorplan                11,073 um2 with the SRAMs (49%)
global placement         170 spare sets, 178.5 um2, 2.61% of 6,839 um2
placement, repaired      11,264 um2 (50%), 153 hold buffers
clock tree, repaired     11,505 um2 (51%), 3,039 hold buffers
global route, repaired   11,942 um2 (53.2% of the core), overflow 0, setup -0.02 ps
scan chains              17 chains, 8,460 flops, 498 a chain at most
=======================  ==============================================

After the tree the flow's report gives -211.8 ps at ``scan_out[8]``, whose
chain ends at the row register on the east side while the scan pins lie on
the south edge under the central region: the flow's constraints time the
scan outputs at the functional period (45% budget), and sign-off times them
in mode shift at 10 ns. The worst functional path after the tree ran from the
sequencer's remaining count into a decoder's bit buffer at -45.2 ps (run
022: -44.3 ps). The global route's repair closed both.

Detailed route and routed ECOs
------------------------------

The detailed route ended with no violation after 1 h 44 min at 8 threads
(22.7 GB at its peak). The threshold voltage swaps and the hold ECO on the
extracted wires then gave::

    vt swap before: worst slack max -40.7, hold -3.9
    vt swap after:  worst slack max +17.4 (982 swaps)
    eco_hold: 330 pins to fix, 0 left for lack of setup slack

against run 022's -38.9 to +10.1 ps with 1,071 swaps and 471 pins. The hold
ECO put 464 buffers on those pins and routed 308 nets again with no
violation. The slew ECO then listed the clock pins of decoder 0's staging
register, whose clock gate drives its 64 flops, at 122 to 125 ps at SS, and a
spare flop's clock pin at 71.6 ps, against the 60 ps that the tree is built
to at SS::

    eco_slew: g_decoder[0].u_buffer_control.staging_word[34]$_DFF_P_/CLK 124.5 ps
    eco_slew: spare_98_flop/CLK 71.6 ps
    apply_slew: 0 repeaters, 2 stronger leaf drivers

and their nets were routed again with no violation. The routed stage took
3 h 7 min at 8 threads, 22.8 GB at its peak, and the final step 8 minutes.

Final lane
----------

``make check-utilization-lane check-vt-lane check-spares-lane`` on the
final lane::

    RESULT wde_lane  utilization                 53.36 %   52.5 to 53.5 %     PASS
    RESULT wde_lane  cells                         54178   none               REPORT
    RESULT wde_lane  SLVT share                   2.35 %   at most 32.0 %     PASS
    RESULT wde_lane  spare share of cell area     2.20 %   at least 2.00 %    PASS
    RESULT wde_lane  reach to spare NAND2       16.32 um   at most 20.0 um    PASS

The following table compares the lane with run 022, the lane of the freeze.

===============================  =================  =================
Figure                           Run 022            Run 032
===============================  =================  =================
outline (um)                     361.368 x 62.64    370.008 x 64.26
cells after synthesis            43,522             46,398
flops after synthesis            7,648              8,290
cells, routed                    51,375             54,178
utilization (own check)          53.44%             53.36%
SLVT share                       2.65%              2.35%
spares                           2.24%              2.20%
longest scan chain               458 flops          498 flops
setup after the swaps (flow)     +10.1 ps           +17.4 ps
hold ECO                         637 buffers        464 buffers
===============================  =================  =================

``make abstract-lane`` then wrote the lane's LEF and its Liberty views at SS,
TT and FF from the final lane (3 minutes). The lane's sign-off, the scan path and shift checks on
the final lane, the top proper and stepping A1's change 2 were not run.
