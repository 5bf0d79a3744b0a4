=============================
Mangalia-WDE Design Review
=============================

Before design work, the Mangalia-WDE Design Plan was reviewed against the requirements by working concrete cases through it and recomputing its budgets. Each fault found is kept below with its failing case, its severity, the fix now in the plan or the specification, and the test or run that covers it. Severity is high where the plan as first written failed a requirement, medium where a target was at risk or a rule was missing, and low where the specification had to state a rule.

1 Findings on the plan
======================

Bench runs are named by their ``test`` setting, and each prints a ``COVER`` line for every item that it covers. The ``test=smoke`` run is a short run of normal traffic, ``test=workload`` is the sustained workload that measures throughput, and ``test=reset`` and ``test=reset_random`` cover the resets. The ``test=order`` run covers input order, bursts, the kind split, header masks and the window rule. The ``test=config`` run covers writes during decoding, a table load behind a tile, parser writes against lane beats and status backpressure. The ``test=jobs`` run covers complete and long codes, job ends, jobs back to back, lane enables and the sub-stream count. The following table lists the 19 findings on the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - **Input register overrun.** With ``s_axis_tready`` taken from lane credits alone, beats for lane 0 in cycles 1, 2 and 3 find no register for the third one, because holder 0 is still sending the first.
     - high
     - A skid register behind the input register, which the ready register requires free. Full rate needs the DMA to rotate beats over the lanes, and other orders cost rate only.
     - ``test=order`` (bursts of 2 and 4 beats to one lane), ``test=workload`` (rotating order)
   * - 2
     - **Lane FIFO blocked by a header beat.** A header beat sent first fills a small header queue, blocks the in-order FIFO, and holds back the value beats that row 0 needs, so every lane stops once its credits run out.
     - high
     - The FIFO drains by kind into separate stores, the header buffer holds 32 words, and value beats come before the header beat of the first row that reads them.
     - ``test=order`` (stated order, and a header beat one beat early)
   * - 3
     - **Configuration write deadlock.** A write at the FIFO head waits for the previous tile's last row, whose last code starts near a beat end and needs the next beat, queued behind the write.
     - high
     - A write waits in its own register while later beats reach their buffers, and every job ends with padded, beat-aligned sub-streams.
     - ``test=order`` (two table writes behind a tile whose last code starts 12 bits before a beat end)
   * - 4
     - **16-bit code limits overflow.** A complete code has the limit 2^16 at its longest length, so the window 0xFFFF of the code {0, 10, 11} matches no length and misaligns the sub-stream, and A1 would flag valid data.
     - high
     - 17-bit limits.
     - ``test=jobs`` (complete code of 255 symbols with its 16-bit codewords, all-ones window)
   * - 5
     - **Table write collision and missing write mask.** A table write in cycle t+1 meets the last row's read on the single port, and a one-layer load overwrites the other three layers.
     - medium
     - Limit writes commit at the end of t+1 at the earliest and table writes reach the macro in t+2 at the earliest. A table load writes the whole 32-bit word.
     - ``test=config`` (table load behind a tile that reads the entry)
   * - 6
     - **Change 1 does not fit 30 gates.** Binary credit counters have no "one or more" net, and A1's "two or more" for nine destinations needs 27 to 45 new gates on long wires, some in the late part of the cone.
     - medium
     - Thermometer credit counts beside the ready register, so A1 moves the cone's count inputs one bit up (18 pins on 14 cells and one spare inverter on the placed top, design plan section 12.1). Signal wires stay on M2 and above, so M1 is never touched.
     - A1 ECO gate count, GDS XOR of A0 and A1
   * - 7
     - **Change 2 flags idle decoders.** An OR of the raw "no match" nets fires on a decoder that takes no symbol, such as one holding the next layer's bits at a tile switch.
     - medium
     - The flag takes "no match" AND "takes a symbol", and both nets stay named in A0.
     - ``test=jobs`` on A0 (invalid windows and a layer switch, status bit 3 stays zero), and the A1 testbench (flag on an invalid code, never on a tile switch or an idle decoder)
   * - 8
     - **Throughput depends on the workload.** Rows drawn at random at 25% density take 2.375 cycles on average, about 108 weights a cycle.
     - medium
     - The target refers to exactly 8 nonzeros in every row, with the rotating DMA order.
     - ``test=workload`` (``weights_per_cycle``)
   * - 9
     - **Lane input path below the row rate.** An in-order FIFO, a small header queue and 64-bit buffer writes starve the header queue while value flits drain, about 90% of the row rate at 25% density.
     - medium
     - The kind-split drain with write staging for each stream buffer and a 32-word header buffer.
     - ``test=workload`` (rows a cycle in every lane)
   * - 10
     - **No end of stream.** After a job's padding the decoder pointers stay where the last code ended, so the next job's first value is decoded from padding.
     - medium
     - A job-end sideband bit, after whose last row every decoder moves to a beat boundary (refined by case 4 of section 2).
     - ``test=jobs`` (three jobs back to back in every lane without a reset)
   * - 11
     - **Configuration writes out of order.** A lane beat right after a limit write for the same lane can reach the link before the parser's flit, and parser flits outside the credit count can overflow a lane FIFO.
     - medium
     - A link carries its lane's beats and writes in stream order, and the parser takes the lane's credits.
     - ``test=config`` (lane beat in the cycle after a packet, a write behind a burst)
   * - 12
     - **Padding words read as tokens.** The second header beat of a 17-row tile holds one valid word, and its zero padding reads as zero-run tokens.
     - medium
     - The link carries a word mask from ``s_axis_tkeep``.
     - ``test=order`` (last header beats of 1 to 16 words)
   * - 13
     - **Scan chains overfull.** The lane's flops in 10 chains give over 600 a chain, against the limit of 500.
     - high
     - Seventeen lane chains and 24 top chains, set from the synthesized flop count (Mangalia-WDE Design Plan, section 14.10).
     - scan chain check, scan shift simulation
   * - 14
     - **Lane utilization over 53%.** The first outline of 306 x 51 um reached 53.3% before the hold buffers at about 460 macro inputs and those of scan shift were counted.
     - high
     - About 4,800 um2 of cells, a lane of about 318 x 53.5 um and a top of about 366 x 468 um, with the outline set from measured area at RTL freeze.
     - utilization script on the routed lane
   * - 15
     - **Top IR share at risk.** With one feed point for each bump on a 50-um pitch, the drop scales to 2.3 to 2.5% at a power density of 1.35 to 1.5 W/mm2, against a share of 2.4%.
     - medium
     - Each bump is a 16-um pad modelled as points along the straps under it, and the limit is split 0.5% in the lane and 2.5% at the top.
     - ``signoff`` ir check at both levels
   * - 16
     - **s_axis_tuser too narrow.** A stream number and the tile sideband need 25 bits, and the sub-stream count had no field.
     - low
     - A 32-bit ``s_axis_tuser``, and the count in the lane configuration, where a mismatch is flagged.
     - ``test=jobs`` (count mismatch is flagged and decodes nothing)
   * - 17
     - **Status timing unstated.** A reply could report before an earlier tile finishes, and a reply that is not taken could stall the engine.
     - low
     - A reply is a snapshot taken when the command is parsed, and a held reply stalls the parser and then the input.
     - ``test=config`` (status backpressure in mid-traffic)
   * - 18
     - **Value table address stage.** A flop between the index adder and the macro moves the read to t+3 and the row to the limit of six cycles.
     - low
     - The index drives the macro's address pins, and the macro's input register is the t+1 stage.
     - the RTL's latency assertions, live in every lane in every run (``test=smoke``, ``test=workload``)
   * - 19
     - **Reset shorter than its pipeline.** Each lane registers ``rst_n``, so a one-cycle pulse returns credits at the top but not in the lane.
     - low
     - A minimum reset of 8 cycles.
     - ``test=reset`` (minimum length, alone, in mid-traffic, access in the first cycle after), ``test=reset_random`` (random start state)

2 Further cases
===============

A second review worked the order and configuration rules of the Mangalia-WDE Interface and Register Specification through further cases. The following table lists them with their outcome, and its section numbers are those of that specification.

.. list-table::
   :header-rows: 1
   :widths: 4 44 36 16

   * - No.
     - Failing case
     - Outcome
     - Cover
   * - 1
     - A lane waits for 16 window bits from a value beat that may legally arrive later, because value beats were only required before the first row whose codes use them, so the lane deadlocks.
     - Fixed in the specification. Each value beat must come before the header beat of the first row whose 16-bit decode window reaches into it (section 3.5, rule 1).
     - ``test=order``
   * - 2
     - Rows that follow a configuration write in the stream can decode before the write is applied.
     - Fixed in the specification. The write's position in the header stream is recorded, and the sequencer holds later rows until it has taken effect (section 6.3).
     - ``test=config``
   * - 3
     - A lane beat can overtake an earlier configuration write that still waits in the parser.
     - Fixed in the specification. A lane beat waits in the input register until the parser has sent every earlier write (section 6.3).
     - ``test=config``
   * - 4
     - When end-of-job padding spills into another beat, the decoder stops at the wrong beat boundary.
     - Fixed in the specification. After the job's last row each decoder moves to the first beat boundary at least 16 bits beyond its pointer, also when the pointer already lies on a boundary (section 3.4).
     - ``test=jobs``
   * - 5
     - A wrong sub-stream count cannot be corrected once the lane has received a row, so the lane deadlocks.
     - Fixed in the specification. A stopped lane (disabled or mismatched) empties its buffers, discards beats while returning their credits and applies writes at once, and decoding resumes with a new job (section 6.3).
     - ``test=jobs``

3 Findings of the protocol models
=================================

The Murphi models of the ordering rules (``model/murphi``, run by ``make model``) restore each earlier rule in turn and show that it fails, and ``make model-counterexamples`` repeats those failures. They also found one fault in the specification itself, which the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 4 44 36 16

   * - No.
     - Failing case
     - Outcome
     - Cover
   * - 1
     - A stop command, a start command and the next job's first value beat reach an active lane back to back. The stop waits in the pending write register, the value beat passes into its buffer, the stop then empties the buffers, and the started lane waits for a beat that never comes.
     - Fixed in the specification. Beats that reach an active lane after a lane command wait in the input FIFO until that command has taken effect (section 6.3).
     - ``wde_lane_pipeline`` model, and ``test=jobs`` (every lane stopped behind an open job, started, and given the next job's first value beat at once)

4 Findings on the changes after the freeze
==========================================

Two failing tests changed the RTL after the freeze (Mangalia-WDE Design Plan, section 15), and the changed plan was reviewed again in the same way, from the requirements, the plan and the specification alone. The following table lists both faults and the review's findings. Findings 3 to 12 are the review's.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - **Lane stops on late padding beats.** Lane 0 gets 65 one-row jobs, then the 260 padding beats of their sub-streams. The stream buffer took a beat as behind its decoder's pointer from the top bit of a 10-bit pointer difference, so at a lead of 65 beats the staged word was neither written nor dropped, and the input stalled for good.
     - high
     - The write pointer never trails the read pointer. A job end that passes words not yet written moves it with the read pointer and counts the passed words in a 16-bit skip count, which the write staging drops (design plan, section 3.3; order rule 5).
     - ``test=late_padding`` (65 jobs in lane 0, 300 in lane 1), fails on the RTL of the freeze
   * - 2
     - **Stepping A1 below full rate.** Eight lanes, rows of 8 nonzeros in tiles of 16 to 64 rows, the DMA three header beats ahead with value beats just in time and four-cycle spacing: A1 delivered 92.7 to 106 weights a cycle, because a lane held only three beats between the pins and its FIFO and drained one word a cycle from one slot at a time.
     - high
     - Five FIFO slots and credits, each sub-stream drained side by side, and a ready rule that counts a credit returned with a take (design plan, sections 3.3 and 4.3).
     - ``test=sustained`` on-time and with ``+dma=late`` in both steppings (128.000), A1 fails it on the RTL of the freeze
   * - 3
     - **Lane chains over 500 flops.** The plan's unit table (8,600 flops) with 100 spare flops gives 512 flops a chain on 17 chains.
     - high
     - None needed on the measured netlist: 8,290 flops after synthesis and 170 spare sets give 498 a chain at most (design plan, section 14.10).
     - the lane's chain check after placement (``make check-targets-lane``)
   * - 4
     - **Skip count full at the limit of order rule 5.** With 8,191 padding beats still to come and one more already in the input FIFO, a job end needs 65,536 words.
     - medium
     - Rule 5 allows 8,186 padding beats still to be sent, and section 3.4 counts words in the FIFO and the write staging too, so the count holds the rule's beats and the FIFO's five.
     - not run at the limit, ``test=late_padding`` covers 300 jobs
   * - 5
     - **Stop with padding still owed.** A lane stopped while its sub-streams owe padding beats, then started, takes owed beats sent after the start as the new job's data.
     - medium
     - A stop and a reset clear the skip counts, and padding beats that a stopped lane owes must come before the command that starts it (section 3.4).
     - none
   * - 6
     - **A1 burst behind a waiting header beat.** With a header beat waiting for the header buffer, four value beats four cycles apart hold the input of every lane for 8 of 18 cycles.
     - medium
     - None. The full-rate order of section 3.6 sends value beats just before the header beat that needs them and was measured at full rate. Other orders cost rate only.
     - ``test=sustained`` in A1 (128.000)
   * - 7
     - **Full-rate claim too wide.** Codes over 12 bits or tiles under 7 rows need more than one beat a cycle at the port, and the order gave no lower bound on the DMA's lead.
     - medium
     - Section 3.6 states codes of at most 6.3 bits on average, tiles of a multiple of 16 rows and a DMA that sends each header beat once its gate opens.
     - ``test=sustained`` (codes of about 6.3 bits, tiles of 16 to 64 rows)
   * - 8
     - **Ready rule stated two ways.** The worked table of section 10.2 raised ready one cycle after a credit returned with no take, which the rule of section 10.1 does not allow.
     - medium
     - The table follows the rule of section 10.1, and the design plan, section 4.3, states the same rule.
     - ``test=a1_credit`` (probes at one and two credits, late-ready DMA)
   * - 9
     - **A1 change 1 on the new cone.** Synthesis may share a lane's ready term with the next-state logic of its count, where moving private gates alone would let a stream beat take the reserve credit.
     - medium
     - The ECO (``flow/eco/top_ready_credit.tcl``) moves only the pins of cone cells that drive nothing but the ready register or other such cells. On the top of run 033 at its global route (``ECO_DETAILED_ROUTE=0``, record A1-15) it moved 16 count pins on 16 cells, bit 0 to bit 1 and bit 1 to bit 2 of each lane, with no spare cell. The eight shared cells that keep count bit 0 (an OR3 or OR4 a lane) drive the load enables of the lane's holder as well as the cone: they form the parser's write issue to the lane (``send``), which the A1 RTL also keeps at one credit.
     - open: the equivalence proof of the routed A1 top and ``make gate-count-top``
   * - 10
     - **Late-ready DMA and change 1.** A DMA that holds its beat never uses the reserve credit, and one that counts a beat as taken on the previous cycle's ready loses it.
     - medium
     - None. Section 10.2 states the handshake that the engine supports, in which the DMA holds its beat.
     - ``+dma=late`` runs
   * - 11
     - **Lane outline above its goal.** The lane of 370.008 x 64.26 um (23,777 um2) lay above the outline goal of 22,150 to 22,800 um2, and the top leaves 66 um2 of its goal.
     - medium
     - The outline goal had been set from the area at the freeze. The specification's limits now state the lane's outline as a utilization of 52.5% to 53.5% (design plan, section 6.1), and the lane keeps 53.36%.
     - lane run 032; lane sign-off on the current limits
   * - 12
     - **Smaller gaps.** The plan kept the freeze outline in sections 6, 14.3 and 15, did not say whether a staged word at a jump counts as passed, and does not time the credit pulses that now enter the ready cone.
     - low
     - Sections 6, 14.3, 14.10 and 15 give the new outline and flops, and section 3.4 of the specification counts a staged word as passed. The credit pulses are timed with the new top.
     - open for the timing
