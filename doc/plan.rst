===========================
Mangalia-WDE Design Plan
===========================

1 Design
========

Mangalia-WDE decompresses sparse INT8 weights for the MAC array of an NPU. The weight DMA delivers compressed tiles on a 512-bit AXI4-Stream at the west edge. The top level ``wde_top`` passes each beat to one of eight identical lanes, and each lane rebuilds 32-weight rows from a bitmap and prefix-coded values and drives them east to its column group of the MAC array. Configuration packets travel in the same stream, and status replies leave on a 32-bit AXI4-Stream at the west edge. The engine is built in the ASAP7 kit for 900 MHz at the slow corner and holds about 224,000 cells and 64 SRAM macros.

1.1 Levels
----------

The design has two levels, given in the following table. The lane is hardened once and placed eight times, all in R0.

============  ==============================  ===========================================================
Level         Instances                       Content
============  ==============================  ===========================================================
``wde_top``   one                             input and skid registers, lane holders and links, credit counts, configuration parser, status, east port registers
``wde_lane``  ``u_lane_0`` to ``u_lane_7``    four decoders with their stream buffers and value tables, code limits, header buffer and bitmap parser, sequencer, scatter network, row registers
============  ==============================  ===========================================================

Stepping A0 is the first release of the design. Stepping A1 is its metal-only respin (section 12), signed off as ``wde_lane_a1`` and ``wde_top_a1`` with the same limits.

1.2 Clock and modes
-------------------

There is one clock, ``clk``, and there are no asynchronous inputs. Reset ``rst_n`` is synchronous and active low, because no ASAP7 scan flop has an asynchronous reset. The two modes are given in the following table.

=========  ===========  ============  ==============================
Mode       ``scan_en``  ``clk``       Use
=========  ===========  ============  ==============================
``func``   0            1,111 ps      operation at 900 MHz
``shift``  1            10,000 ps     scan shift at 100 MHz
=========  ===========  ============  ==============================

1.3 Decoders per lane
---------------------

``DECODERS`` is planned at 4 and allowed from 3 to 5. Four decoders give exactly eight macros in a lane and the 64 SRAMs of the requirements, so any other count changes the SRAM count. The decision follows the cell count of the first synthesis. The following table compares the three counts, with the throughput of section 14.9.

==========  ===============  ============  =============================  ==========================
Decoders    Macros a lane    SRAMs         Weights a cycle, 8 nonzeros    Weights a cycle, random 25%
==========  ===============  ============  =============================  ==========================
3           6                48            85.3                           85.3
4           8                64            128                            107.8
5           10               80            128                            127.8
==========  ===============  ============  =============================  ==========================

Note that three decoders miss the throughput target of 128 weights a cycle, and five decoders gain nothing on rows with exactly 8 nonzeros.

The first synthesis counted 43,530 cells in a lane and 45,205 in the top, 4,404 of them buffers that the floorplan removes (lane run 005 and top run 006), so the engine comes to about 394,000 cells after synthesis and about 402,000 after placement, against the estimate of 224,000. ``DECODERS`` stays at 4. Three decoders would bring the count nearer the estimate, but they miss the throughput target and change the SRAM count to 48, and five move it further away. The count is limited by the flops without an enable, because the kit has no enable flop and no 2:1 mux, so each loaded register costs a clock gate branch or an AND-OR pair, and by the decoders' 128-bit bit buffers with their shift and refill multiplexers. The design is neither padded nor cut to meet the estimate.

2 Stream format
===============

Each lane owns one header stream and ``DECODERS`` value sub-streams. ``s_axis_tdest`` selects lane 0 to 7, or 8 for the configuration parser, and ``s_axis_tuser`` names the stream and carries the tile sideband (tag, layer, scale and the end of a job). A header word is either a nonzero bitmap of the row's 32 weights or the first word of a zero-run token, whose second word gives the number of all-zero rows.

The k nonzero values of a row follow in the value sub-streams, value n in sub-stream n mod ``DECODERS``. Each value is a canonical prefix code of 1 to 16 bits for the tile's layer. A sub-stream is one continuous bit stream across the rows and tiles of a job, and the encoder pads it to a beat boundary at the end of each job. A value beat must reach its lane before the header beat of the first row whose 16-bit decode window reaches into it, and a stream buffer holds 32 beats, which bounds how far a sub-stream may run ahead.

Configuration packets write code limits, value table words and the lane configuration (enable and sub-stream count), and request status replies. The top sends each lane beat as four 128-bit flits on the lane's link, and it accepts a beat only when the beat's destination has room for it, which it tracks with credits.

The fields, codes, DMA order rules, link flits and the timing of configuration writes are specified in the Mangalia-WDE Interface and Register Specification, sections 3, 5 and 6.

3 Lane
======

3.1 Decode loop
---------------

The decode loop sets the clock. Each decoder holds a window of valid bits at its bit pointer. In each decode cycle it compares the first 16 bits of the window with the limits of all 16 code lengths of the tile's layer at once. The comparisons form a thermometer code, whose edge is the one-hot code length, and the one-hot length drives the window's shift multiplexer with no encoder in between. A limit has 17 bits, because the longest length of a complete code has the limit 2^16. A window that meets no limit is decoded as length 16 with the value zero.

Refill from the stream buffer merges a 64-bit word behind the valid bits and stays outside the loop. The nets "no match" and "takes a symbol" are kept by name in each decoder, and stepping A1 takes its invalid-code flag from their registered copies.

3.2 Lockstep and pipeline
-------------------------

The lane advances in lockstep. The sequencer starts one row step a cycle, and it stalls the whole lane before the loop only when the header buffer runs short or an active decoder has fewer than 16 valid bits ahead of its step. Nothing after the loop stalls, because the MAC array's weight loader counts cycles.

A row's last loop cycle t is the step that decodes its last nonzero value, or the step of a zero-run row. The row reaches the east port exactly five cycles later in every lane, one cycle inside the limit of six. The following table gives the pipeline.

=======  =============================================================  ==========================================
Cycle    Stage                                                          Register at the end of the cycle
=======  =============================================================  ==========================================
t        decode loop (length, window shift)                             window, length, code
t+1      symbol index from the length's offset and the code             value table address, inside the macro
t+2      value table read (240 ps at SS), layer byte select, scatter    assembly row register
t+3      completed row moves out                                        lane output register (``row_``)
t+4      lane boundary                                                  top east register (``east_``)
t+5      row on the east port
=======  =============================================================  ==========================================

The symbol index drives the macro's address pins directly, and the macro's input register serves as the t+1 stage. A flop between the index adder and the macro would move the read to t+3 and the row to the limit of six cycles.

3.3 Units
---------

The following table lists the lane's units. Its figures are estimates. Area counts a flop as an ``SDFHx1`` (0.3645 um2) and any other cell at a mean of 0.10 um2.

======================================  =====================================================  =======  =======  ===========
Unit                                    Content                                                Flops    Cells    Area (um2)
======================================  =====================================================  =======  =======  ===========
Link input FIFO                         20 flits (five beats) with kind, mask and sideband     3,250    5,000    1,360
Buffer control                          write staging, pointers, skip count, refill prefetch   970      1,800    437
Decoders (4)                            window, loop, index, byte select, clock gate           1,000    10,000   1,265
Code limits                             4 layers x 16 lengths x (17-bit limit, 8-bit offset)   1,600    2,400    663
Header buffer and bitmap parser         32 header words, prefix count, sequencer               1,100    2,300    521
Configuration                           pending write register, lane configuration             100      200      46
Scatter network                         32 byte multiplexers from four values                  0        1,200    120
Row registers                           assembly and output rows, tag, scale, clock gated      560      900      238
Status                                  lane flags, reserved flag bit                          20       100      15
Total                                                                                          8,600    23,900   4,665
======================================  =====================================================  =======  =======  ===========

The link input FIFO drains by kind on arrival. Value beats go to the write staging of their stream buffer, header beats to the header buffer and writes to the pending write register, and a kind whose store is full holds only its own slot. Each sub-stream drains its oldest value beat into its own staging register, one word a cycle, so the four sub-streams drain side by side.

The FIFO has five slots. A value beat holds its credit for 12 cycles from its transfer at the pins to its credit pulse: the input register, the holder's first flit, the link and lane input registers, eight words of drain and the credit register. With one beat every four cycles a lane therefore needs three credits for a burst of value beats, which its four sub-streams send together when they cross their beat boundaries. A DMA that keeps the lane three header beats ahead leaves the third header beat in a slot until a half of the header buffer frees, and stepping A1 keeps one credit in reserve. Four slots held the input of every lane behind one lane's burst in A1 (100 to 106 weights a cycle with tiles of 16 to 64 rows), and five slots with the side-by-side drain and the ready rule of section 4.3 give 128.

After a job end a decoder's read pointer can jump past words that have not been written into the stream buffer, including a word in the write staging. The write pointer then moves to the same beat boundary, and a 16-bit skip count holds the passed words, which the write staging drops as they arrive. Its 65,535 words cover the 8,186 padding beats still to be sent that order rule 5 of the Mangalia-WDE Interface and Register Specification, section 3.5, allows, and the five beats of the input FIFO. A stop or a reset clears the counts.

A configuration write waits in the pending write register while later beats still reach their buffers. It takes effect between rows, as the Mangalia-WDE Interface and Register Specification, section 6.3, states. A limit write commits at the end of cycle t+1 at the earliest and a table write reaches the macros in cycle t+2 at the earliest, after the last table read of the row before it.

4 Top
=====

4.1 Input and skid registers
----------------------------

Every input beat is registered at the west edge. A skid register behind the input register takes the beat that arrives while the input register waits, either for a busy lane holder or for the parser to send an earlier configuration write. Full rate needs the DMA to rotate its beats over the lanes, so that no lane receives two beats less than four cycles apart, in the order that the Mangalia-WDE Interface and Register Specification, section 3.6, gives. Another order costs rate, never data.

4.2 Lane holders and links
--------------------------

Each lane has a holder of one beat in the west column beside it. The holder sends the beat as four 128-bit flits in four consecutive cycles through the lane's link register, each flit with its kind, word mask and sideband. Configuration writes to a lane pass through the same link register, one flit each. The lane thus receives its beats and writes in stream order.

4.3 Credits and the ready term
------------------------------

The distributor keeps nine credit counts, one for each lane (five after reset) and one for the parser (two after reset). Each count is a thermometer code in flops placed beside the ``s_axis_tready`` register at the middle of the west edge. A count falls for each beat or write sent to its destination and rises for each credit returned, counting from the next cycle.

The ``s_axis_tready`` register is set when the skid register will be free and every destination keeps at least one credit, both in this cycle and after its transfer. For each destination the term takes the "one or more" bit of its count when no beat goes there in this cycle. When the beat goes there, it takes the "one or more" bit if the destination returns a credit in the same cycle and the "two or more" bit otherwise, so that a lane whose count sits at one credit keeps taking a beat in each cycle in which it returns one. The credit pulses come from lane registers early in the cycle and select first. The late inputs ``s_axis_tvalid`` and ``s_axis_tdest`` enter only at the last gates of the cone, as selects.

4.4 Configuration parser and status
-----------------------------------

The parser takes beats for destination 8 into a queue of two beats. It sends limit, table and lane writes to the lanes on their links, taking each target lane's credit. A status command gives one reply of six words on ``m_axis_status_``, a snapshot of all eight ``lane_status`` words and the parser's two counters when the command leaves the queue. While a reply waits on ``m_axis_status_tready``, later commands wait in the parser, and once its queue is full the whole input stalls through the parser's credit.

4.5 East port registers
-----------------------

The east strip holds the port registers of each lane beside that lane. They capture the lane's row, valid bit, tag and scale from the ``row_`` ports and drive the matching slices of the ``east_`` ports. ``east_scale`` carries the tile scale, because the MAC array has no other path to it.

4.6 Units
---------

The following table lists the top's own units. Its figures are estimates, and the flop counts follow from the widths of the Mangalia-WDE Interface and Register Specification. Area is counted as in section 3.3.

===========================  ===================================================  =======  =======  ===========
Unit                         Content                                              Flops    Cells    Area (um2)
===========================  ===================================================  =======  =======  ===========
Input and skid registers     two beats of 614 bits                                1,228    1,900    515
Credit counts, ready term    eight counts of 5 bits, one of 2 bits                42       180      33
Lane holders (8)             one beat of 556 bits each                            4,448    6,200    1,796
Link registers (8)           one flit of 163 bits each                            1,304    1,950    540
Configuration parser         queue of two beats of 520 bits, decode, counters     1,104    1,850    477
Status reply                 snapshot of six words, output register               229      450      106
East port registers (8)      277 bits each                                        2,216    2,300    816
Total                                                                             10,563   14,800   4,274
===========================  ===================================================  =======  =======  ===========

5 Memories
==========

Each lane holds eight kit macros, each behind one wrapper module. The following table lists them. All macro pins lie on the macro's 42-um west edge on M4.

=============  ====================  ==============  =========  =======  =================================================
Memory         Macro                 Size (um)       Per lane   Total    Access
=============  ====================  ==============  =========  =======  =================================================
Stream buffer  ``fakeram_256x64``    16.72 x 42.0    4          32       one 64-bit word a read, at most every 4 cycles, writes fill the gaps
Value table    ``fakeram7_256x32``   8.36 x 42.0     4          32       read every decode cycle, written between rows (section 3.3)
=============  ====================  ==============  =========  =======  =================================================

A stream buffer holds 32 beats of its sub-stream. A value table word holds one symbol's byte for each of the four layers, and a table write always writes the whole word because the macro has no write mask. The macros have a typical Liberty view only, so they are timed with a 10% derate and their figures are estimates. Their hold time of 50 ps needs room for hold buffers at every macro input.

6 Floorplan
===========

6.1 Lane
--------

The lane is a strip of 370.008 x 64.26 um, with a core of 367.848 x 61.02 um (226 rows). At RTL freeze it was 361.368 x 62.64 um, set between a routed lane at 54.2% (run 012) and one at 51.97% (run 018), and it held 11,289 um2 of cells and macros at 52.9% (run 019), a die of 22,636 um2. The changes after the freeze (section 15) add 488 um2 of cells after synthesis, so the lane grew by 160 sites and 6 rows to hold about 11,940 um2 at 53.2%. Its die is 23,777 um2, and its cells, taps and SRAMs fill 53.36% of its core (run 032), within the outline goal of 52.5% to 53.5%. Its eight macros sit in one row, 42 um tall, flush with the lane's south core edge, which leaves a 17.4-um band of standard cells along the north edge. The following table gives the order of the regions from west to east.

=====  ==========================================  ===================================================
Order  Region                                      Content
=====  ==========================================  ===================================================
1      link input FIFO                             faces the ``lnk_`` pins on the west edge
2      stream buffers 0 and 1                      one back-to-back pair
3      central region                              decode loops, code limits, header buffer, sequencer
4      stream buffers 2 and 3                      one back-to-back pair
5      value tables 0 to 3                         two back-to-back pairs with logic between them
6      scatter network and row registers           faces the ``row_`` pins on the east edge
=====  ==========================================  ===================================================

The two macros of a pair abut, and each pair's two pin edges face the logic regions on either side, so that no row narrower than 14 um is left between macros. The code limits never cross a macro. The clock, reset and scan pins sit on the south edge under the central region, where no macro lies.

6.2 Top
-------

The top stacks the eight lanes north to south in one column. Each lane takes beats at its west edge from its holder beside it and sends rows from its east edge to its own east port registers, so no bus crosses another lane. The die is 458.028 x 595.89 um (1.30 times taller than wide, 272,934 um2 against the outline goal of at most 273,000 um2), with the column widths of section 14.3.

The west column is laid out from the data flow of the beats. The 614 stream input pins are spread over 307 um of the west edge at a pitch of 0.5 um, alternating M4 and M6, so that each layer carries a pin every micrometre and the router can escape between them. The input and skid registers and the ready term sit in a stripe 16 um wide right behind the pins, as tall as the pin span, so that each register faces its pin. The beat bus leaves the stripe eastwards into the holder side of the column, where each lane's holder sits beside its lane and the parser sits across the middle, where the bus leaves the stripe. Run 018 had the 615 pins on 123 um of edge (0.2 um a pin) in front of a 48 x 28 um input fence at 75%, where 82% of the router's markers lay.

The following table gives the regions.

================  ==================  ==================================================================
Region            Size (um)           Content
================  ==================  ==================================================================
Input stripe      16 x 309            input and skid registers and the ready term, behind the stream pins
Holder side       38 wide             lane holders beside their lanes, parser across the middle, status south of the stripe
Lane column       370.008 wide        eight lanes, 64.26 high each, with plain channels of 9.948 um between them
East strip        8 wide              east port registers of each lane, beside that lane
Gaps              2.16 and 4          between the stripe and the holder side, and between the columns
Margins           6                   at the die edges, with the port buffers in the west margin and the clock, reset and scan buffers in the south margin
================  ==================  ==================================================================

6.3 Routing and power grid
--------------------------

The lane routes on M1 to M6. Its signal wires use M2 and above, so that the metal-only respin never touches M1. Its supply uses M5 and M6 straps, and its supply pins lie on M6. Over a macro only M5 and M6 are free, and no more than about 250 signals cross any one macro on M6.

The top routes signals up to M7, and over the lanes on M7 alone. Its grid uses M7 straps, M8 and M9, fed on M9 under pads of 16 um on a 50-um pitch that stand for the package bumps. Each pad is modelled as points along the straps beneath it. The supply of each macro is connected through the lane's grid.

7 Clocks
========

7.1 Lane tree
-------------

The lane's clock pin sits on its south edge under the central region. The lane tree reaches about 8,000 flops, the clock gates and the eight macro clock pins. The macro clock pins are taken off the net before clock tree synthesis, so that the tree is built and balanced for the registers alone, and they are then connected to leaves of the register tree near each macro.

Clock gates (``ICGx1_ASAP7_75t_L`` behind the wrapper ``wde_clock_gate``) gate each decoder and the row registers. Their test enable is ``scan_en``, which lets the gated flops shift in scan mode.

7.2 Top tree
------------

A trunk runs from the south ``clk`` pin north over the lane column on M7. It has a tap in each channel for the lane above it and branches to the west column and the east strip. The top tree is balanced to the lane's clock latency taken from the lane's timing view, so that a path between a top register and a lane register sees little skew. The east port registers and the ready register are held within 30 ps of their mean clock arrival.

The leaves that clock only stream input and skid registers are taken 40 ps early by removing delay cells in front of them. A stream input's hold is counted from the mean register arrival through a reference pin that shares no clock path with the capture register, so the 5% derates act on the whole tree of about 500 ps, and each input needed several hold buffers before (two thirds of the top's 7,711 hold buffers sat on the stream inputs in run 018a). A leaf whose registers have less setup slack than the offset and a margin of 15 ps keeps its clock, which keeps the ready register on the tree. The offset is listed for sign-off as a clock offset of the ``u_input`` registers.

8 Reset
=======

``rst_n`` is registered at the top's south edge and again at the input of each lane. A reset therefore reaches all registers of a lane two cycles after the pin. The minimum reset is 8 cycles with ``rst_n`` low, which covers both reset registers, the input and skid registers, the holders and links, and the lane pipelines. While either register holds reset, ``s_axis_tready`` and all valid outputs are low, and the credit counts return to their reset values. The cycle-exact behaviour and the state that a reset keeps are given in the Mangalia-WDE Interface and Register Specification, section 8.

9 Scan
======

Every flop is a scan flop. A step of the flow on the database replaces each flop by an ``SDFHx1_ASAP7_75t_L`` and stitches the chains by location. The ``SDFHx1`` has only a ``QN`` output, so each stage of a chain inverts, and the scan shift simulation expects the inversion.

A chain holds at most 500 flops. The lane has 17 chains and the top 24 of its own. The top's south edge then carries 160 chain pairs (24 + 8 x 17). Each lane chain has its own pair of top ``scan_in`` and ``scan_out`` pins, numbered as the Mangalia-WDE Interface and Register Specification, section 2.1, gives. The chain counts are derived in section 14.10.

10 Threshold voltage
====================

LVT is the primary flavour, for flops, the clock tree and most logic. SLVT serves only paths that need it and stays under 32% of the cells at each level. The port driver in the constraints is ``BUFx2_ASAP7_75t_L``, an LVT cell.

11 Spares
=========

Spares take at least 2% of the cell area at each level. They are placed in clusters, so that no standard-cell point lies more than 20 um from a spare of each kind. The lane places them on a 16-um grid. The top's rows lie between the lanes, so it starts from a lattice of the reach over its rows alone (points 14 um apart on a checkerboard), fills what the lattice leaves, and then takes out every cluster that covers no point of its own. The following table gives the content of one set.

==============  ==========================  ===========
Kind            Cell                        Area (um2)
==============  ==========================  ===========
NAND2           ``NAND2x1_ASAP7_75t_L``     0.087
NOR2            ``NOR2x1_ASAP7_75t_L``      0.087
INV             ``INVx1_ASAP7_75t_L``       0.044
XOR2            ``XOR2x2_ASAP7_75t_L``      0.160
MUX2            ``AO22x1_ASAP7_75t_L``      0.131
INV for MUX2    ``INVx1_ASAP7_75t_L``       0.044
BUF             ``BUFx2_ASAP7_75t_L``       0.073
Scan flop       ``SDFHx1_ASAP7_75t_L``      0.365
Set                                         0.991
==============  ==========================  ===========

The kit has no MUX2 cell, and an ``AO22x1`` with a spare inverter of its own stands in for it. Spare flops have their clock pins on tree leaves and sit in the scan chains with D tied low. Denser clusters sit beside the ``s_axis_tready`` cone, beside each decoder loop and beside the ``lane_status`` register, where the respin needs its gates.

12 Metal-only respin A1
=======================

12.1 Changes
------------

Stepping A1 makes two changes, each within 30 gates, on metal and vias alone. The ECO is a Tcl stage on the routed A0 database, and the RTL change is a patch in ``eco/`` for the equivalence proof.

Change 1 makes the distributor withhold ``s_axis_tready`` while any lane has fewer than two credits, instead of one. In the RTL each lane's selects move every count input one bit up its thermometer count, from "two or more" to "three or more" and from "one or more" to "two or more". The parser is no lane, and its term keeps its threshold of one credit.

The synthesized top keeps no select of two inputs per lane. Synthesis merges the terms of different lanes into one gate (lanes 0 and 4 share an ``AO21``), reads either phase of a count bit, and lets the parser's write issue read bit 0 in gates that the cone shares with the counts and the holders. The ECO therefore works on the cone's private gates, those that drive only the ready register or other private gates. Every input of a private gate that reads bit 0 or 1 of a lane moves to bit 1 or 2 of that lane in the same phase, and where that phase of the new bit has no net, a spare inverter makes it. The shared write-issue gates keep bit 0. A write goes out only while one is staged, and a staged write holds the ready register low by itself, so their inputs do not reach it. On the synthesized top of the freeze, and on a trial top placed and at global route (run A1-03), this moved 18 pins on 14 cells and took one spare inverter, 15 gates in all. The cone of the changed RTL also takes each lane's credit pulse, and its ECO is to be counted again on the new top, where synthesis may share a lane's term with the next-state logic of its count. The moved inputs are early signals, and the late part of the cone keeps its wires.

Change 2 adds a sticky invalid-code flag in each lane (interface specification, section 10.3). A spare ``SDFHx1`` on a clock leaf and in a scan chain holds the flag, and a spare inverter on its ``QN`` gives the flag to the feedback and to the port. The flag is set from the OR over the four decoders of the registered "takes a symbol" and "no match" (``take_late`` and ``no_match_late``). Their flops offer only the complements, so a single NOR2 forms each product. The flag is cleared by the lane's registered reset through the AO22 spare, which takes ``~reset`` from the nearest net of the reset tree. The reserved ``lane_status`` bit is released from its tie cell and driven by a spare buffer beside its pin, 180 um west of the flag, with spare buffers repeating the flag at least every 60 um on the way. Change 2 needs no gate at the top, because the top's status reply already carries that bit. The following table counts the spare cells of change 2 in one lane, as run A1-01 placed them. The gate count of the ECO adds the released tie cell, 15 in all.

=========================================  ============  =======
Function                                   Cells         Count
=========================================  ============  =======
takes a symbol AND no match, per decoder   NOR2          4
OR of the four decoders                    NOR2, NAND2   3
next state, cleared by reset               AO22          1
flag from QN                               INV           1
repeaters and port buffer                  BUF           4
flag                                       SDFHx1        1
Total                                                    14
=========================================  ============  =======

12.2 Frozen layers
------------------

The following table lists what stepping A1 keeps and what it may change.

===========================================  =======================
Item                                         A1
===========================================  =======================
cell placements and masters                  frozen
front-end layers, local interconnect, M1     frozen
V1 and the layers above it                   may change
new gates                                    spares only
new flops                                    spare flops already placed
===========================================  =======================

A layer-by-layer XOR of the A0 and A1 GDS must show no change below V1.

The ECO routes only the nets whose pins changed, with every other wire held as a fixed obstacle. A V1 landing draws an M1 pad of 18 x 22 nm, which juts out of an 18 nm pin where the landing lies near a pin end. Each pin of a rerouted net therefore gets an access point of its own: its A0 landing where it had one, so that the A0 pad is drawn again, and otherwise a point whose whole pad and 5 nm of pin beyond the cut lie inside one pin shape. The router takes corner spacing on M2 and M3 (20 nm) into account only between the nets that it routes, so a net whose line end comes too near a held wire's corner is routed again with a small blockage on that corner.

13 Timing
=========

Timing is closed at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% OCV derate early and late on cells and nets, 10% on the macros, and an uncertainty of 33 ps for setup and 8 ps for hold. Every west and east port of the top is registered next to its pins, and every lane port is registered inside the lane, so no combinational path crosses a lane boundary. The budgets are derived in sections 14.6 and 14.7.

The ``s_axis_tready`` register's input cone must keep 100 ps of setup slack after routing in A0, because change 1 reroutes 18 of its inputs without resizing a cell.

14 Derivations
==============

The figures in this section rest on estimates of the plan, except where they follow from a dimension of the kit or a figure of the requirements. They will be replaced by the first synthesis and placement.

14.1 Cell counts
----------------

The units of sections 3.3 and 4.6 exclude the cells that the flow adds. The following table adds them. Tap cells count in the lane's utilization but not in its cell count, and the top has no utilization target, so its taps are left out.

=====================================  ============  ============  ============  ============
Item                                   Lane cells    Lane (um2)    Top cells     Top (um2)
=====================================  ============  ============  ============  ============
units                                  22,200        4,304         14,800        4,274
hold buffers at 464 macro inputs       928           68            0             0
clock tree                             450           50            530           58
hold and repair                        1,600         200           450           56
spares                                 800           100           760           95
tap cells (about 2,700 in the lane)    area only     79            not counted   not counted
total                                  25,978        4,800         16,540        4,483
=====================================  ============  ============  ============  ============

A macro has 74 (``fakeram_256x64``) or 42 (``fakeram7_256x32``) inputs besides its clock, which makes 4 x 74 + 4 x 42 = 464 in a lane. Each is planned with two ``BUFx2`` for hold. The top's own count comes to about 16,500 cells, close to the 16,000 that the requirements estimate, with the parser's queue of two beats included. The engine then holds 8 x 26,000 + 16,000 = 224,000 cells by the requirements' estimates, or 224,364 by the tables above.

14.2 Lane area and outline
--------------------------

Utilization is the area of standard cells (taps, spares, tree, hold and repair buffers included, fill and decap excluded) plus macros, over the core. The following table derives the lane core.

======================================  ===========================================  ============
Item                                    Derivation                                   Value
======================================  ===========================================  ============
stream buffer macros                    4 x 16.72 x 42.0 um                          2,809 um2
value table macros                      4 x 8.36 x 42.0 um                           1,404 um2
macros                                                                               4,213 um2
standard cells                          section 14.1                                 4,800 um2
core at 53%                             (4,800 + 4,213) / 0.53                       17,006 um2
outline                                 318 x 53.5 um                                17,013 um2
utilization                             9,013 / 17,013                               53.0%
macro row width                         4 x 16.72 + 4 x 8.36 um                      100.3 um
north band                              53.5 - 42.0 um                               11.5 um
======================================  ===========================================  ============

The height of 53.5 um follows from the top's aspect ratio (section 14.3), and the width from the core area. On the row grid of 0.27 um the height is 198 rows (53.46 um), and the core of 17,006 um2 is then 318.1 um wide. Utilization is taken over the core, so any margin between the die and the core adds to the outline. The outline is set from the measured area at RTL freeze.

14.3 Top outline
----------------

The following table derives the die from the lane outline. The aspect ratio of the requirements is about 1.3, taller than wide, and the channels are then set to make it so.

==========  =================================================  ==========
Direction   Derivation                                         Size (um)
==========  =================================================  ==========
width       6 + 60 + 4 + 370.008 + 4 + 8 + 6, on the site      458.028
channel     (1.3 x 458.028 - 12 - 8 x 64.26) / 7, on 48 nm    9.948
height      6 + 8 x 64.26 + 7 x 9.948 + 6, on the row grid    595.89
ratio       595.89 / 458.028                                   1.30
==========  =================================================  ==========

The channels are inside the limit of 12 um, and the die leaves 66 um2 of the top's outline goal. The west column holds about 5,600 um2 of placed cells (input 1,021, holders 3,470, parser 862, status 144 um2 in run 018) on 35,070 um2. The input stripe plans 16% for its registers after synthesis. At 10 um wide (26%) it could not legalize its registers once about 2,000 hold cells of the stream inputs had been inserted among them (run 019). A lane holder lies at most about 290 um from the far end of the input stripe.

14.4 Routing layers
-------------------

The following table gives the routing layers with the pitches of the ASAP7 technology LEF.

=======  ==========  =====================  ==================================  ==========================================
Layer    Direction   Pitch (um)             Lane                                Top
=======  ==========  =====================  ==================================  ==========================================
M1       vertical    0.036                  cell pins and rails only            cell pins and rails only
M2       horizontal  0.036, 0.045 at ends   signals                             signals
M3       vertical    0.036                  signals                             signals
M4       horizontal  0.048                  signals, pins                       signals, pins
M5       vertical    0.048                  signals, supply straps, pins        signals, pins
M6       horizontal  0.064                  signals, supply straps and pins     signals, pins
M7       vertical    0.064                  not used                            signals (alone over the lanes), clock trunk, supply straps
M8       horizontal  0.080                  not used                            supply
M9       vertical    0.080                  not used                            supply and pads
=======  ==========  =====================  ==================================  ==========================================

Over a macro, M6 offers 656 tracks (42.0 / 0.064). The 250 signals that cross a macro use 38% of them and leave room for the supply straps.

14.5 Pins against edges
-----------------------

Pins on a west or east edge use the horizontal layers M4 and M6, and pins on a south edge the vertical layers M5 and M7 (M5 alone in the lane). The following table compares the pin count of each edge with its tracks.

==========  ===========  =====  ===========================================  ========  ============
Edge        Length (um)  Pins   Made up of                                   Tracks    Tracks a pin
==========  ===========  =====  ===========================================  ========  ============
top west    468          650    615 ``s_axis_``, 35 ``m_axis_status_``       17,062    26
top east    468          2,216  8 x (256 + 1 + 4 + 16)                       17,062    7.7
top south   366          323    3 + 2 x 160                                  13,343    41
lane west   53.5         180    1 + 2 + 32 + 128 + 1 + 16                    1,949     10.8
lane east   53.5         277    256 + 1 + 4 + 16                             1,949     7.0
lane south  30           37     3 + 2 x 17                                   625       17
==========  ===========  =====  ===========================================  ========  ============

The lane's south pins are counted against 30 um of the south edge under the central region. The densest edge is the top's east edge, where lane j's 277 pins sit beside lane j on 57.5 um (the lane and one channel), about 7.6 tracks a pin on M4 and M6.

14.6 Register paths
-------------------

The following table gives the time left for a register-to-register path in mode ``func`` at SS.

=====================================================  ==========
Item                                                   ps
=====================================================  ==========
period                                                 1,111
setup uncertainty                                      -33
5% late derate on the data path (1,078 x 0.05 / 1.05)  -51
local skew and derate on the clock paths (allowance)   -77
left for clock-to-output, logic, wire and setup        950
=====================================================  ==========

Without the allowance for local skew the path keeps about 1,027 ps. The decode loop is planned at 600 ps, which leaves 350 ps. The value table path (240 ps read, 264 ps with the 10% macro derate, then byte select, about 80 um of wire and the scatter network) is planned at 500 ps, which leaves 450 ps.

14.7 Port budgets
-----------------

The top's port budgets are locked by the requirements. Because each top port is registered next to its pins, the inside of a port path holds only a buffer, a short wire and the register. The following table gives what each budget leaves inside.

==================================================  ==========  ==========  ==========  =================
Ports                                               Budget      Inside      Less 33 ps  Less derate, skew
==================================================  ==========  ==========  ==========  =================
``s_axis_*``, ``m_axis_status_tready`` (inputs)     550         561         528         473
``s_axis_tready``, ``m_axis_status_*`` (outputs)    550         561         528         473
``east_*`` (outputs)                                420         691         658         597
==================================================  ==========  ==========  ==========  =================

The last column takes off the 5% derate and the 30 ps by which a port register's clock may arrive early or late against the mean. Once the register's setup or clock-to-output is taken, a 550-ps port keeps about 450 ps and an east port about 550 ps for its buffer and wire.

The lane ports are budgeted at 45% of the period on both sides, 500 ps each. A path from a top register to a lane register then has 1,111 - 2 x 500 - 33 = 78 ps left for derate and for the skew between the top tree and the lane tree. Both ends of such a path are registers next to the boundary, and each side uses far less than its 500 ps.

14.8 IR drop and supply current
-------------------------------

The static IR drop limit of 3% per rail is shared out as 0.5% in the lane and 2.5% at the top, because the drops of the two levels add. IR analysis adds 2.0 mW for each ``fakeram_256x64`` and 1.2 mW for each ``fakeram7_256x32``. The power follows from the density of 1.35 to 1.5 W/mm2 of the Mangalia-WDE Design Review, finding 15. The following table gives the estimate at the nominal 0.70 V.

=======  ======  ===========  ==========================  ==================  ===========================
Level    Share   Drop (mV)    Power (mW)                  Current a rail      Effective grid resistance
=======  ======  ===========  ==========================  ==================  ===========================
lane     0.5%    3.5          23 to 26, macros 12.8       33 to 36 mA         about 0.1 ohm
top      2.5%    17.5         231 to 257, macros 102.4    330 to 367 mA       about 0.05 ohm
=======  ======  ===========  ==========================  ==================  ===========================

The die of 449 x 585 um takes 9 x 12 = 108 pads on the 50-um pitch, 54 for each rail. At the measured 378 mW (lanes at 43.45 mW each) each pad carries about 10 mA.

14.9 Throughput and input bandwidth
-----------------------------------

A row with k nonzeros takes max(1, ceil(k/4)) cycles in its lane, and every row of a zero run takes one cycle. The following table gives the throughput of eight lanes.

==========================================  ==================  ====================
Workload                                    Cycles a row        Weights a cycle
==========================================  ==================  ====================
exactly 8 nonzeros in every row             2                   8 x 32 / 2 = 128
rows drawn at random at 25% density         2.375 (mean)        8 x 32 / 2.375 = 108
zero runs                                   1                   256
==========================================  ==================  ====================

The target of 128 weights a cycle refers to the first row of the table. With 6-bit codes on average, a row with 8 nonzeros needs a 32-bit header word and 48 value bits, 80 bits in all. A lane needs 40 bits a cycle, and the engine 320 of the 512 bits a cycle that the input carries. A lane's link carries 128 bits a cycle, so it has room for three times its need.

14.10 Scan chains
-----------------

The following table derives the chain counts from the flops of sections 3.3 and 4.6 and the spare flops of section 14.11.

=======  ========  ============  ==============  ========  ==============
Level    Flops     Spare flops   Flops / 500     Chains    Flops a chain
=======  ========  ============  ==============  ========  ==============
lane     8,290     170           16.9            17        498
top      10,563    96            21.3            24        444
=======  ========  ============  ==============  ========  ==============

The lane's flops are those of the synthesis after the changes of section 15 (8,290, against 7,648 at the freeze) and its 170 spare sets. Seventeen lane chains hold 8,500 flops, 40 more than the lane has. Twenty chains at the top would hold 10,000 flops, which the estimate exceeds, mainly because of the parser's queue of two beats (Mangalia-WDE Interface and Register Specification, section 6.1). The top therefore has 24 chains, which leave room for the spare flops and for growth in repair, and its ``scan_in`` and ``scan_out`` ports are 160 bits wide.

14.11 Spare area
----------------

The following table derives the spares of each level.

=======  ===========  ==========  ===========  ============================================
Level    Cell area    Spares      Sets         Grid of 20-um squares
=======  ===========  ==========  ===========  ============================================
lane     4,800 um2    100 um2     100          16 x 3 = 48 squares, about 2 sets a square
top      4,483 um2    95 um2      96           23 in the west column, 23 in the east strip, 7 at the channel taps, 19 in the south margin
=======  ===========  ==========  ===========  ============================================

A set sits at the centre of its 20-um square, and no point of the square then lies more than 14.1 um from it (20 um measured along the axes). The 2% area therefore sets the number of spares in both levels, and the 20-um rule only sets where they go.

14.12 Measured figures
----------------------

The measured figures of each run are recorded in the run records, which replace the estimates of this section. The following table compares the main estimates with the first synthesis and placement. Placed figures use placement parasitics and an ideal clock at the slow corner.

====================================  ==================  ======================================  ==========
Figure                                Estimate            Measured                                Run
====================================  ==================  ======================================  ==========
lane cells after synthesis            22,200              43,530                                  005
lane flops                            7,900               7,648, and 135 spare flops              005
lane cell area after placement        4,800 um2           6,422 um2                               005
lane outline                          318 x 53.5 um       361.368 x 62.64 um                      019
lane utilization after placement      53%                 50.8%                                   005
lane chains                           17                  17 of 457 or 458 flops                  007
top cells after synthesis             14,800              45,205                                  006
top flops                             10,563              9,586                                   006
top die                               366 x 468 um        449.388 x 584.55 um                     019
lane cells routed                     22,200              51,375                                  019
lane cell area routed                 4,800 um2           7,104 um2                               019
lane utilization routed               53%                 53.44%                                  019
lane power at the workload            36 to 39 mW         43.4 mW                                 019
lane static IR drop                   0.5%                0.22%                                   019
top clock insertion at SS             not planned         977 ps (mean of top registers)          018b
top cells at global route             14,800              73,630                                  019
top cell area at global route         not planned         9,322 um2                               019
====================================  ==================  ======================================  ==========

The lane outline keeps a core that holds the measured cells, with about 8% for the clock tree and its repair, and the SRAMs at 53%, and the top keeps the columns of section 14.3 and the ratio of 1.30 around it, with the channels set to reach that ratio.

15 RTL freeze
=============

The RTL of both levels is frozen at commit ``b5a858e``, after the first pass from placement to a routed layout and a whole sign-off run of the lane. That pass called for one change only, in a simulation check that synthesis removes, so the netlists of both levels are those of the RTL before it. Any later change to ``rtl/`` needs a reason from a report, a review finding or a failing test, and is recorded in ``runs/``. The stepping A1 changes are made as an ECO on the frozen design (section 12).

The outlines at the freeze were those of section 14.12. At that outline the routed lane reached 54.2% utilization against its 53% target, and its grid missed the IR drop share of section 14.8 (3.76%). The lane was then made eight rows taller, and its macro grid's halo above the SRAMs was cut from 1.0 to 0.3 um, so that the rails of the first rows above them get vias to M5 (run 017b: 51.84%, and 0.17% and 0.22% of drop). The RTL did not change then.

Two failing tests changed the RTL after the freeze, at commits ``7696015`` and ``e7dee69``. A lane stopped for good once its decoders had passed more than 64 padding beats still to come, because the stream buffer judged a late beat from the top bit of a 10-bit pointer difference (section 3.3, skip count). Stepping A1 delivered 100 to 108 weights a cycle in the full-rate order, because four slots less the reserve credit could not hold a lane's burst of value beats (section 3.3, five slots). Both levels and both steppings are therefore laid out again from the changed RTL, with the outlines of section 6.
