=================================================
Mangalia-WDE Interface and Register Specification
=================================================

1 Overview
==========

Mangalia-WDE takes compressed weight tiles on a 512-bit AXI4-Stream from the weight DMA and delivers 32-weight INT8 rows to the MAC array, one row a cycle in each of its eight lanes. Configuration packets travel in the same stream. Status replies leave on a 32-bit AXI4-Stream.

All ports are synchronous to the rising edge of ``clk``. Every input and output of ``wde_top`` is registered next to its pin. Cycle numbers in this document count rising edges of ``clk``, and a value "in cycle n" is the value that is present between edge n and edge n+1.

The design constants are given in the following table.

=================  =======  ==========================================
Constant           Value    Meaning
=================  =======  ==========================================
``DECODERS``       4        value sub-streams and decoders in a lane
``LANES``          8        lanes in ``wde_top``
``LANE_CHAINS``    17       scan chains in a lane
``TOP_CHAINS``     24       scan chains in the top's own logic
=================  =======  ==========================================

2 Ports
=======

2.1 Top-level ports
-------------------

The following table lists the ports of ``wde_top``. Vectors indexed by lane hold lane j in slice j.

=========================  ====  =====  =====  ==============================================
Port                       Dir   Width  Edge   Description
=========================  ====  =====  =====  ==============================================
``clk``                    in    1      south  core clock
``rst_n``                  in    1      south  synchronous reset, active low
``scan_en``                in    1      south  scan shift enable, low in functional mode
``scan_in``                in    160    south  scan chain inputs
``scan_out``               out   160    south  scan chain outputs, read in scan shift only
``s_axis_tdata``           in    512    west   beat data
``s_axis_tkeep``           in    64     west   byte enables
``s_axis_tuser``           in    32     west   stream number and tile sideband
``s_axis_tdest``           in    4      west   destination: lane 0 to 7, or 8 for configuration
``s_axis_tlast``           in    1      west   end of a tile header or of a configuration packet
``s_axis_tvalid``          in    1      west   beat valid
``s_axis_tready``          out   1      west   beat accepted
``m_axis_status_tdata``    out   32     west   status reply word
``m_axis_status_tvalid``   out   1      west   status word valid
``m_axis_status_tlast``    out   1      west   last word of a reply
``m_axis_status_tready``   in    1      west   status word accepted
``east_row``               out   2048   east   row of lane j in bits 256j+255 to 256j
``east_valid``             out   8      east   a row is present for lane j
``east_tag``               out   32     east   tile tag of lane j in bits 4j+3 to 4j
``east_scale``             out   128    east   tile scale of lane j in bits 16j+15 to 16j
=========================  ====  =====  =====  ==============================================

Scan chain k of the top's own logic uses ``scan_in[k]`` and ``scan_out[k]`` for k from 0 to 23. Chain k of lane j uses bit 24+17j+k. Scan chains are stitched by the flow, and the RTL ties ``scan_out`` low.

Both AXI4-Stream ports follow the usual rules. A transfer takes place in a cycle in which valid and ready are both high, and a source holds its data stable while valid is high and ready is low.

2.2 Lane ports
--------------

Each ``wde_lane`` has the ports in the following table. Every lane port is registered inside the lane.

=================  ====  =====  =====  ==============================================
Port               Dir   Width  Edge   Description
=================  ====  =====  =====  ==============================================
``clk``            in    1      south  core clock
``rst_n``          in    1      south  registered reset from the top, active low
``scan_en``        in    1      south  scan shift enable
``scan_in``        in    17     south  scan chain inputs
``scan_out``       out   17     south  scan chain outputs
``lnk_valid``      in    1      west   a flit is present
``lnk_kind``       in    2      west   flit kind (section 5.1)
``lnk_user``       in    32     west   word mask and sideband (section 5.1)
``lnk_data``       in    128    west   flit data
``lnk_credit``     out   1      west   one input slot has been freed
``lane_status``    out   16     west   lane status (section 7)
``row_data``       out   256    east   row, weight i in bits 8i+7 to 8i
``row_valid``      out   1      east   a row is present
``row_tag``        out   4      east   tile tag of the row
``row_scale``      out   16     east   tile scale of the row
=================  ====  =====  =====  ==============================================

3 Stream format
===============

3.1 Beats
---------

Each lane owns one header stream and ``DECODERS`` value sub-streams. A beat with ``s_axis_tdest`` from 0 to 7 belongs to that lane, and ``s_axis_tuser`` names its stream. A beat with ``s_axis_tdest`` equal to 8 belongs to the configuration parser (section 6). A beat with ``s_axis_tdest`` from 9 to 15 is accepted and discarded.

The fields of ``s_axis_tuser`` on a lane beat are given in the following table. A value beat uses bits 3 to 0 alone. All header beats of one tile carry the same sideband in bits 26 to 4.

=======  ==================  ===========================================
Bits     Field               Meaning
=======  ==================  ===========================================
2:0      ``substream``       value sub-stream number, 0 to ``DECODERS`` - 1, ignored on header beats
3        ``header``          1 for a header beat, 0 for a value beat
7:4      ``tag``             tile tag, copied to ``east_tag``
9:8      ``layer``           layer of the tile's codes and values
25:10    ``scale``           tile scale, copied to ``east_scale``
26       ``job_end``         the tile is the last tile of its job
31:27    reserved            zero
=======  ==================  ===========================================

A value beat is always full, and its ``s_axis_tkeep`` is all ones. A header beat holds up to 16 header words, word w in ``s_axis_tdata`` bits 32w+31 to 32w. Every header beat of a tile but the last is full. The last header beat of a tile has ``s_axis_tlast`` high, and its ``s_axis_tkeep`` marks words 0 to m-1 as valid, all four bytes of each, where m is from 1 to 16. ``s_axis_tlast`` is ignored on value beats. A value sub-stream number of ``DECODERS`` or more makes the lane discard the beat.

3.2 Header words and rows
-------------------------

A row holds 32 weights. A header word is either a bitmap or the first word of a zero-run token.

* A nonzero word is a bitmap. Bit i set means that weight i of the row is nonzero. With k bits set, the row's k values follow in the value sub-streams, value n (counted from weight 0 upwards, from 0 to k-1) in sub-stream n mod ``DECODERS``.
* A zero word starts a zero-run token. The next header word of the same tile is the run word, whose bits 15 to 0 give the number of all-zero rows N, from 1 to 65,535. Bits 31 to 16 are zero. A run length of zero is read as one. The two words of a token can lie in two header beats of the tile.

3.3 Value codes
---------------

Values are canonical prefix codes of 1 to 16 bits, one code for each of the four layers. For layer l and length L, let n(L) be the number of codewords of length L, first(1) = 0 and first(L) = 2 x (first(L-1) + n(L-1)). The codewords of length L are first(L) to first(L) + n(L) - 1, and they are given to the symbols of that length in the order of their symbol index. Symbol indices count from 0 through the lengths in increasing order, so base(L), the sum of n over the lengths below L, is the index of the first symbol of length L. A layer has at most 256 symbols.

The lane holds for each layer and length a 17-bit limit and an 8-bit offset:

* limit(L) = (first(L) + n(L)) x 2^(16-L). A length with no codewords has the limit of the length below it, and a complete code has limit(16) = 2^16.
* offset(L) = (base(L) - first(L)) mod 256.

A decoder reads the 16-bit window W at its bit pointer, the first bit of the window being its most significant. The code length is the least L with W < limit(L). The code is the top L bits of W, and the symbol index is (code + offset(L)) mod 256. The value is byte l of word index in the lane's value table, as a two's complement INT8. A window that meets no limit is decoded as length 16 with the value zero. Limits must not fall with rising length within a layer.

3.4 Sub-streams
---------------

A sub-stream is one continuous bit stream across the rows and tiles of a job. Within a value beat the stream runs from 64-bit word 0 (``s_axis_tdata`` bits 63 to 0) to word 7, and within each 64-bit word from bit 63 down to bit 0. Beat b of a sub-stream holds stream bits 512b to 512b+511.

A job ends with its tile whose ``job_end`` bit is set. After the job's last code the encoder pads every sub-stream with zero bits, at least 16 bits and up to a beat boundary, and the next job's first code starts at that boundary. A sub-stream whose last code ends within 16 bits of a beat boundary therefore gets a further padding beat, and a sub-stream that carries no code in a job gets one full padding beat. After the job's last row each decoder moves its bit pointer to the first beat boundary that lies at least 16 bits beyond the pointer, including when the pointer already lies on a boundary, and discards the beats that it passes. A word that the pointer passes before the word has been written into the stream buffer, whether it is still to come, in the input FIFO or in the write staging, is discarded when it gets there. Each decoder counts up to 65,535 such words, which covers the beats that order rule 5 allows and the five that the input FIFO holds. A stop and a reset clear the counts, so padding beats that a stopped lane still owes must come before the lane command that starts it again.

3.5 Order rules for the DMA
---------------------------

The beats of one lane must keep the following rules. They bound the lane's buffers, so that every legal order completes. Beats of different lanes may be interleaved freely.

1. A value beat comes before the header beat that holds the first row whose 16-bit decode window reaches into the value beat.
2. Beat n of a sub-stream comes after the header beat of every row that reads a code bit from beat n-32 of that sub-stream. Where beat n-32 holds padding of a job, beat n also comes after the header beat of that job's last row. A stream buffer holds 32 beats.
3. The header beats of a tile are in order. Configuration writes for an active lane come between tiles, after a tile's last header beat, in the order in which they are to take effect (section 6.3).
4. The code limits, offsets and value table words that a tile uses are written before the tile's first header beat.
5. At any time, at most 8,186 padding beats of a sub-stream whose job's last header beat has been sent are still to be sent.

A lane holds five beats or writes in its input FIFO and two header beats in its header buffer, and each stream buffer holds 32 beats.

3.6 Throughput
--------------

A row with k nonzero weights takes max(1, ceil(k / ``DECODERS``)) cycles in its lane, and each row of a zero run takes one cycle, while the lane's buffers hold the data that the row needs. Rows follow each other without a gap across tiles of a job. After a job end the next row starts one cycle late, and after a job end or a lane command that starts the lane the first row that needs a decoder may start up to 6 cycles late while the decoder moves its pointer and refills. Configuration writes between two rows delay the later row by up to three cycles a write. A lane's link brings one beat every four cycles, so header beats with less than four cycles of work each leave gaps between rows, and a single one may delay the first row of the next header beat by one cycle.

For full rate the DMA sends no two beats to one lane less than four cycles apart (beats in cycles n and n+4 are allowed), sends each value beat at most three header beats before the header beat of the first row whose decode window reaches into it, and keeps each lane three header beats ahead of the rows that it has delivered, sending a header beat once the rows of the header beat three places before it have left the east port. With exactly 8 nonzero weights in every row, codes of at most 6.3 bits on average and tiles of a multiple of 16 rows, each lane then delivers a row every two cycles, and the engine delivers 128 weights a cycle, in both steppings and with the DMA of section 10.2. Longer codes, a last header beat with little work and another order cost rate.

4 Row output
============

Each lane delivers its rows in order on its slice of the east port. ``east_valid[j]`` is high for exactly one cycle for each row of lane j, with the row on ``east_row``, its tile tag on ``east_tag`` and its tile scale on ``east_scale``. Weight i of the row lies in bits 8i+7 to 8i of the lane's slice, and weights whose bitmap bit is clear are zero. A zero run gives N all-zero rows. While ``east_valid[j]`` is low, lane j's slices of ``east_row``, ``east_tag`` and ``east_scale`` keep their values.

The step of a row that decodes its last nonzero value, or the step of a zero-run row, is the row's last loop cycle t. The row is on the lane's ``row_`` ports in cycle t+4 and on the east port in cycle t+5, exactly, in every lane, because the MAC array's weight loader counts cycles and cannot stall. Nothing after the decode loop stalls.

5 Link between the top and a lane
=================================

5.1 Flits
---------

The top sends each lane beat as four flits of 128 bits in four consecutive cycles, flit f carrying ``s_axis_tdata`` bits 128f+127 to 128f. A configuration write is one flit. The flit kinds are given in the following table.

============  ==============  ============================================================
``lnk_kind``  Kind            ``lnk_data``
============  ==============  ============================================================
0             value beat      beat data
1             header beat     beat data
2             write           bits 63 to 0: the configuration command (section 6.2)
3             reserved        never sent
============  ==============  ============================================================

The fields of ``lnk_user`` are given in the following table.

=======  ==========================================================================
Bits     Field
=======  ==========================================================================
3:0      word mask of the flit's four 32-bit words (words 4f to 4f+3 of the beat)
4        ``s_axis_tlast`` of the beat
31:5     ``s_axis_tuser`` bits 26 to 0 of the beat
=======  ==========================================================================

5.2 Credits
-----------

A lane's input FIFO has five slots, one for each beat or write. After reset the top holds five credits for each lane. The top takes a credit for each beat that it accepts for the lane and for each write that the parser sends to it, and the lane pulses ``lnk_credit`` for one cycle for each slot that it frees. A credit returned in a cycle counts from the next cycle, and in its own cycle where a beat for the lane is transferred (section 10.1). The rule by which the counts hold back ``s_axis_tready`` is given for both steppings in section 10.1.

Within the lane, each kind drains from the FIFO on its own: value beats into their stream buffer's write staging, header beats into the header buffer, and writes into the pending write register. The value beats of the four sub-streams drain side by side. A kind or sub-stream whose store is full holds only its own slot.

6 Configuration
===============

6.1 Packets
-----------

A configuration packet is one or more beats with ``s_axis_tdest`` equal to 8, the last with ``s_axis_tlast`` high. A beat holds up to eight commands of two words, command c in words 2c and 2c+1. A command is present when ``s_axis_tkeep`` marks all eight bytes of its two words, and is otherwise neither executed nor counted. Commands are executed in stream order, and a packet boundary has no other effect. The parser holds two beats in its queue.

6.2 Commands
------------

Word 0 of a command holds the opcode in bits 31 to 28 and a lane mask in bits 27 to 20, bit 20+j selecting lane j. The commands are given in the following table.

======  ==========  =====================================================  ==============================
Opcode  Command     Word 0, bits 19 to 0                                   Word 1
======  ==========  =====================================================  ==============================
0       no-op       ignored                                                ignored
1       limit       19:18 layer, 17:14 length - 1, 7:0 offset              16:0 limit
2       table       7:0 symbol index                                       byte l: value of layer l
3       lane        4 enable, 2:0 sub-stream count                         ignored
4       status      ignored (the lane mask is ignored too)                 ignored
5-15    reserved    counted as errors, otherwise ignored                   ignored
======  ==========  =====================================================  ==============================

A limit, table or lane command is sent as one write to each lane in its mask, and it counts as executed even with an empty mask. A table command writes the symbol's word into all ``DECODERS`` value tables of the lane, so that all four layers of a symbol are written together. Bits that the table does not name are reserved and zero.

6.3 When a write takes effect
-----------------------------

A lane is active while it is enabled and its sub-stream count equals ``DECODERS``, and stopped otherwise.

In an active lane a limit or table write waits in the pending write register, while later beats still reach their buffers. Beats that reach an active lane after a lane command wait in the input FIFO until that command has taken effect, so that a command that stops the lane cannot discard them. A write takes effect after every row whose header beat reached the lane before the write has left the decode loop, and before any row whose header beat reached the lane after the write enters it. With t the last loop cycle of the last earlier row, a limit write commits at the end of cycle t+1 at the earliest, and a table write reaches the value table macros in cycle t+2 at the earliest, after that row's last table read. Writes take effect one at a time, in the order in which they reached the lane.

In a stopped lane every write takes effect at once, in arrival order, and every value and header beat is discarded while its credit is returned. A lane command that makes a stopped lane active starts a new job: beats that reach the lane after it are decoded from the first bit of each sub-stream's next beat and from the next header beat. A lane command that leaves an active lane active is a plain write. A lane command that stops an active lane takes effect like any other write, after the earlier rows, and the lane then empties its buffers.

In the top a lane beat waits in the input register until the parser has sent every configuration write that came before it in the stream, so that each lane receives its beats and writes in stream order.

6.4 Status replies
------------------

A status command gives one reply packet of six words on ``m_axis_status_``, word 5 with ``m_axis_status_tlast`` high. The reply is a snapshot taken when the parser takes the command from its queue. Its words are given in the following table.

====  ==========================================================================
Word  Content
====  ==========================================================================
0     bits 15:0 ``lane_status`` of lane 0, bits 31:16 of lane 1
1     lanes 2 and 3, likewise
2     lanes 4 and 5
3     lanes 6 and 7
4     commands with opcodes 1 to 4 executed before this one, modulo 2^32
5     commands with reserved opcodes received before this one, modulo 2^32
====  ==========================================================================

While a reply waits on ``m_axis_status_tready``, later commands wait in the parser. Once the parser's queue is full, the input stalls through the parser's credit, and lane beats behind an unsent write wait in the input register.

7 Lane status
=============

Each lane drives ``lane_status`` from a register. Its bits are given in the following table.

=======  ==============  ===================================================================
Bits     Field           Meaning
=======  ==============  ===================================================================
0        ``enabled``     the lane's enable bit
1        ``mismatch``    the sub-stream count differs from ``DECODERS``
2        ``idle``        no beat, write, header word, decoder step or row is in the lane (a beat that a decoder has partly read is still in the lane)
3        ``invalid``     zero in stepping A0, the sticky invalid-code flag in stepping A1 (section 10.3)
7:4      ``last_tag``    tile tag of the last row delivered
15:8     ``jobs``        jobs completed, modulo 256
=======  ==============  ===================================================================

8 Reset
=======

``rst_n`` is synchronous and active low. It is registered once at the top's south edge and again at each lane's input, so a reset reaches every register of a lane two cycles after the pin. The minimum reset is 8 consecutive cycles with ``rst_n`` low, which covers both reset registers, the input and skid registers, the lane holders and links, and the lane pipelines.

With ``rst_n`` low in cycles a to r-1 and high from cycle r, ``s_axis_tready`` is low in cycles a+1 to r+2, so no port accepts a transfer while the logic behind it is in reset, and it is high in cycle r+3. ``m_axis_status_tvalid`` and every ``east_valid`` bit are low in cycles a+2 to r+2, because they follow the top's reset register. A row on the east port in cycle a+1 is a complete row from before the reset, and a reply that is still being sent is cut off. Only ``s_axis_tready`` takes the ``rst_n`` pin into its register directly, so the pin's net stays short.

A reset clears every beat, flit, write, row and reply in flight, the credit counts (to five for each lane and two for the parser), the buffer pointers and skip counts, the lane configuration (disabled, sub-stream count 0), the lane status and the parser's counters. It keeps the code limits and offsets, the value tables and the data parts of the row and port registers, so configuration must be written again only where it is to change.

9 Where requests meet
=====================

The following table gives the outcome wherever two requests can meet on one address or resource.

===========================================  ================================================================
Requests                                     Outcome
===========================================  ================================================================
limit or table write against decoding        the write takes effect between the rows as section 6.3 states
two writes to one limit or table word         both take effect in stream order, and the later one stays
table write to several lanes                 each lane applies it by its own rule, and the order across lanes is free
lane beat behind a write for the same lane   the beat waits in the top until the write has been sent
beats for one lane                           each stream keeps its order, and header beats keep theirs against writes
beats for different lanes                    independent, and their relative order is free
status request against rows                  the reply is a snapshot of the top's view, and its order against rows is free
status request against earlier writes        the command counts are exact, and whether the lane status shows the write yet is free
beat or write for a stopped lane             beats are discarded with their credits returned, and writes take effect at once
stream buffer write against decoder read     the read goes first and writes fill the gaps, seen only in timing
reset against any transfer                   the reset wins, and everything in flight is lost
===========================================  ================================================================

10 Stepping A1
==============

Stepping A1 is the metal-only respin of stepping A0. It makes two changes. The stream input keeps one credit of every lane in reserve (change 1), and each lane gains a sticky invalid-code flag in bit 3 of its ``lane_status`` (change 2). Sections 1 to 9 hold for both steppings except where this section says otherwise.

10.1 Stream ready and credits
-----------------------------

The stream input keeps the AXI4-Stream handshake of section 2.1 in both steppings. A beat is transferred only in a cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are both high, and the engine takes nothing from the port in a cycle with ``s_axis_tready`` low.

Let c(d, n) be the credit count of destination d in cycle n, with d from 0 to 7 for the lanes and 8 for the parser. Let k(d, n) be 1 when a beat for d is transferred in cycle n or the parser sends a write to lane d in cycle n, and let r(d, n) be 1 when lane d pulses ``lnk_credit`` in cycle n or the parser frees a queue entry in cycle n. Then c(d, n+1) = c(d, n) - k(d, n) + r(d, n), with c = 5 for a lane and 2 for the parser after reset (sections 5.2 and 8).

``s_axis_tready`` is high in cycle n+1 exactly when every condition in the following table holds in cycle n. Only the lane threshold differs between the steppings.

=================================================  ==============  ==============
Condition in cycle n                               A0              A1
=================================================  ==============  ==============
``rst_n`` high, neither reset register in reset    required        required
no configuration write staged in the parser        required        required
skid register free in cycle n+1                    required        required
min(c(d, n), c(d, n+1)) for each lane d            1 or more       2 or more
min(c(8, n), c(8, n+1)) for the parser             1 or more       1 or more
=================================================  ==============  ==============

A credit returned in cycle n thus enters the rule in cycle n only together with a take from the same destination, and otherwise from cycle n+1. A parser write to lane d goes out only in a cycle with ``s_axis_tready`` low and c(d, n) of 1 or more, in both steppings, so no cycle takes two credits from one destination. In A1 stream beats therefore never take a lane's last credit, and only a configuration write can fill the last slot of a lane's input FIFO. The reset timing of section 8 is unchanged, because every count returns to its reset value.

10.2 A DMA that answers ready a cycle later
-------------------------------------------

A DMA that samples ``s_axis_tready`` in a register sees the fall of ``s_axis_tready`` in cycle n+1 only in cycle n+2, so it may present one more beat, with ``s_axis_tvalid`` high, in cycle n+1. That beat is not transferred in cycle n+1. The DMA must keep it on the port, with ``s_axis_tvalid`` high and ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tuser``, ``s_axis_tdest`` and ``s_axis_tlast`` unchanged, until a cycle with ``s_axis_tready`` high, in which it is transferred like any other beat. The engine neither takes nor drops the beat while ``s_axis_tready`` is low. It cannot take it, because the input and skid registers are sure to have room only in a cycle with ``s_axis_tready`` high, and a staged configuration write may take a lane's credit in any cycle with ``s_axis_tready`` low. A DMA that withdraws or replaces such a beat loses it, in A0 and A1 alike.

The following table follows lane 0 through a burst from such a DMA in A1. Every other lane holds five credits, and lane 0 returns one credit in cycle m.

=========  ==========  ===================  ===============================  ===========  ==========
Cycle      c(0, n)     ``s_axis_tready``    DMA at the port                  Transfer     k(0, n)
=========  ==========  ===================  ===============================  ===========  ==========
n          4           1                    beat A for lane 0                A            1
n+1        3           1                    beat B for lane 0                B            1
n+2        2           1                    beat C for lane 0                C            1
n+3        1           0                    beat D for lane 0, sent late     none         0
n+4        1           0                    beat D held                      none         0
m          1           0                    beat D held, credit returned     none         0
m+1        2           0                    beat D held                      none         0
m+2        2           1                    beat D held                      D            1
m+3        1           0                    next beat or idle                none         0
=========  ==========  ===================  ===============================  ===========  ==========

The following table gives the credit argument for any order of beats and writes. A lane's entries are the beats and writes that have taken one of its credits and whose FIFO slot is not yet freed, in the input, skid and holder registers, on the link or in the input FIFO. They number 5 - c(d, n), so the FIFO can overrun only through a credit taken at c(d, n) = 0.

===================================================================  ==========  ==========
Quantity                                                             A0          A1
===================================================================  ==========  ==========
c(d, n) in a cycle with ``s_axis_tready`` high                       1 or more   2 or more
c(d, n+1) after a beat for lane d in that cycle                      0 or more   1 or more
c(d, n) needed by a parser write to lane d                           1 or more   1 or more
lowest count that stream beats alone can reach                       0           1
lane entries held by stream beats, at most                           5           4
beats transferred in a cycle with ``s_axis_tready`` low              none        none
===================================================================  ==========  ==========

The first row holds because the ready register was set from the smaller of c(d, n-1) and c(d, n-1) - k(d, n-1) + r(d, n-1), and the latter is c(d, n). No credit is therefore taken at zero, and no lane's input FIFO overruns. Every beat that the DMA presents is either transferred against a credit or held on the port, so no beat is lost. Change 1 adds no wait inside the engine. It withholds beats as a DMA may do at any time by holding ``s_axis_tvalid`` low, every lane frees its slots without further beats as in A0, and ``s_axis_tready`` rises again once every lane holds two credits.

While a lane frees no slot, for example in a long zero run with its header buffer full, the input stalls in A1 once four beats for that lane are held in the engine, where A0 holds five. A burst to one lane therefore stalls the input one beat sooner in A1.

10.3 Invalid-code flag
----------------------

Each lane holds one sticky invalid-code flag, read as bit 3 of its ``lane_status`` and so in every status reply (section 6.4). It is set when a decoder takes a symbol whose window meets no limit, that is W of limit(16) or more for the row's layer (section 3.3). With t the loop cycle in which the decoder takes that symbol, the flag is set at the end of cycle t+1, and ``lane_status`` bit 3 is high from cycle t+2. The symbol is decoded as in A0, as length 16 with the value zero, and the flag changes no row.

A decoder takes a symbol in a loop cycle in which the row steps and the row needs a value from that decoder's sub-stream. A decoder that takes no symbol never sets the flag, whatever its window holds. This covers a decoder that waits for window bits, one that the row does not need, every decoder in a zero-run row or in the cycle of the pointer jump at a job end, and every decoder of a stopped lane. The window of such a decoder may hold padding, another job's bits or the next layer's bits at a tile switch.

The flag is one bit for the lane. It is the OR over the lane's ``DECODERS`` decoders and over time, so it shows neither which decoder nor how many symbols were invalid.

A reset clears the flag, together with the rest of ``lane_status`` (section 8), and nothing else clears it. A status reply does not, a lane command does not, and neither a stop, a restart nor a job end does. A safety monitor expects a latched fault indication that no reader can lose. A reply is a snapshot that several agents may request, so a clear on read would let one reader hide the fault from another, and a symbol taken between the snapshot and the clear would leave no trace. An invalid code also leaves its sub-stream misaligned for the rest of the job, so the lane's later rows are suspect until the engine has been reset, and the flag covers exactly the time since that reset.

A reply shows the flag of every symbol taken at least two cycles before the parser takes the status command. Whether it shows a symbol in flight is free, as for the other status bits (section 9). After a quiet point, with every expected row delivered, the flag in a reply is exact: set if and only if a decoder of the lane took a symbol with an invalid window since the last reset.

10.4 Differences at the ports
-----------------------------

The following table lists every difference between the steppings at the ports of ``wde_top`` and ``wde_lane``. All other ports behave as in A0, cycle for cycle.

===================================================  ==========================================  ==========================================
Port or field                                        A0                                          A1
===================================================  ==========================================  ==========================================
``s_axis_tready``                                    high only if every lane keeps one credit    high only if every lane keeps two credits
                                                     after the cycle's transfer                  after the cycle's transfer (section 10.1)
``m_axis_status_tdata``, bit 3 of word w (0 to 3)    zero                                        invalid-code flag of lane 2w (section 10.3)
``m_axis_status_tdata``, bit 19 of word w (0 to 3)   zero                                        invalid-code flag of lane 2w+1
``lane_status`` bit 3 (lane port)                    tied low                                    invalid-code flag
===================================================  ==========================================  ==========================================
