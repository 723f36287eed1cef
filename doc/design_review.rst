Lewisia-ZRE design review
=========================

The plan was reviewed before design work by reading it against the requirements, working concrete cases through it and recomputing its budgets. Findings R1 to R11 came from that review. Findings S1 to S5 came from a second reading of the plan, and were settled in the specification before the units concerned were written. Findings from the protocol models are listed as M rows. The final RTL drop was reviewed the same way before its RTL was written, against the requirements and the drop's plan alone, and its findings are the D rows. Changes after RTL freeze are the C rows, each with the report that made it necessary. The macro clock gates of release 1.2 (C2) were reviewed before their RTL by a reader who had not written them, against the requirements, the specification and the change, and C3 to C8 are that review's findings. The spare cells and metal fix 1 of release 1.3 were reviewed from their specification by a reader who had not written them, before their scripts and RTL were committed (drafts of both existed, and two findings draw on them). E1 to E14 are that review's findings. The fast grade's plan was read against the budgets, the limits and the mode changes before its limits were locked, and G1 to G5 are those findings. A reader who had not written that plan then tried to break it, from the plan, the base RTL, the locked testbench and the 1.3 sign-off timing table, before the grade's RTL changes were written. F1 to F14 are that review's findings. Where a row names the fast grade's sign-off, it is the run of the release 1.4 record. The plan of the final revision's fast grade was read against the budgets and limits with the released figures of the final revision and the fast grade, and H1 to H3 are those findings. A reader who had not written that plan then tried to break it, from the plan, the final revision's RTL, the fast grade's patch, the released sign-off reports and the configuration's first two placements. A first draft of the configuration's correction unit and register crossing existed by then, and its findings J1 to J5 draw on that draft. J1 to J6 are that review's findings. Where an H or J row names the configuration's sign-off, it is its recording run (runs/final_fast_grade.rst). The plan of metal fix 1 on the fast grades was read against its budgets with the 1.2288 GHz fixes' records, the fast grades' records and the fix stage, and K1 to K3 are those findings. A reader who had not written the fix then tried to break it, from the plan, both fixes' patches, the fix stage with its logs and the parents' layouts, and the L rows are that review's findings. Where a K or L row names a fix's sign-off, it is the run of runs/metal_fix_1_fast.rst. The mends of the register ring are the C10 and C11 rows. A reader who had not written the first version of C11 then tried to break it from the RTL, the interface and the constraints, with benches of its own, and N1 to N4 are that review's findings. Another reader then tried to break the second version in the same way, and N5 and N6 are its findings.

Bench runs are named by their ``+test=`` plusarg (testbench, ``tb/lewisia_zre_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Channel 0 holds tags 22 to 24 and the writer reuses the block of tag 25. A record for tags 24 to 28 found tag 24 and was marked normal, then read new samples or hung.
     - high
     - A record starts only when its last sample is committed, checks every tag of its range, then holds the blocks by number. A missing tag expires it.
     - Protocol model (message model), run ``held_blocks``
   * - R2
     - The sample time could be preset over the ring while the trigger sources kept their own count, and a gap in cap_tvalid shifted every later record.
     - high
     - The time mark on cap_tuser loads TIME_LOAD, clears the tags and starts a new block. The ring preset is gone.
     - Run ``time_marks``
   * - R3
     - rst_n alone with a ring write in flight: the stale request performed the write after reset.
     - high
     - clk reset state synchronized into ring_clk, RETRY while busy, in reset or late, and the clk side acts only on a request raised after its reset.
     - Run ``resets``
   * - R4
     - A channel disabled one cycle after a dispatch was busy but disabled, and coefficient writes were accepted during its record.
     - high
     - Coefficient access only while disabled and idle, checked on clk. Settings are latched at the take.
     - Run ``coefficients``
   * - R5
     - A capture disable mid-word or a time preset left a channel waiting for samples that never came.
     - medium
     - A capture disable or time mark expires waiting records and leaves started ones alone. The partial word is dropped.
     - Run ``time_marks``
   * - R6
     - trig_ready followed channel state, so the queue never filled or took a fifth event.
     - medium
     - trig_ready is a register meaning the queue has room and clk is out of reset.
     - Run ``trigger_queue``
   * - R7
     - A clock gate enabled by "channel active" held its flops out of reset.
     - medium
     - Every gate's enable includes the unit's reset.
     - Run ``resets`` (four-state, outputs checked for X after reset)
   * - R8
     - Choosing TAPS_PER_CYCLE by cell count could halve throughput.
     - medium
     - Not adopted. The requirements size the block by this parameter. Counts at 1, 2 and 4 are recorded and the throughput goal follows the chosen value.
     - Run record of the first synthesis, run ``workload`` (FIGURE lines)
   * - R9
     - With a 180 um band the coefficient macros did not fit, and the logic outside the band reached 61% at base and 66% at the final drop.
     - high
     - Pair channels sized to their logic, coefficient macros as two facing pairs at the north-east, a density budget per region.
     - Floorplan check (region density), placement run records, correction logic trial in the frozen outline (final budgets)
   * - R10
     - The outline was to be frozen from the synthesized netlist, whose flip-flops are 0.07 um2 smaller than the placed scan flip-flops.
     - medium
     - Utilization is measured on the placed scan netlist, and the outline comes from the area after the swap.
     - Floorplan check (utilization), both areas reported with the outline at RTL freeze (README)
   * - R11
     - The idle gate on a resampler stopped its coefficient macros, so coefficient writes were lost.
     - medium
     - Macro clock pins were left ungated up to release 1.1. Since release 1.2 each macro's clock is gated by its own ce_in, which covers the coefficient writes (C2).
     - Run ``coefficients``
   * - S1
     - An event stamped 1,000,000 waits in the queue when a time mark loads 0. The plan left queued events alone, so the channel later waited for 0.8 ms and sent unrelated samples as normal.
     - high
     - A time mark or capture disable marks every queued event stale, and an event handed to a channel in that cycle too. Stale events give expired records. Sources must not send an event stamped before a mark after it.
     - Run ``time_marks``
   * - S2
     - After a capture disable and enable without a time mark, the block and the sources disagree on the sample time, and old tags still match, so records are off by the gap under a normal header.
     - high
     - Capture disable and rst_n invalidate every tag and the sample time. Nothing is written and every event is expired until the next time mark.
     - Run ``time_marks``
   * - S3
     - Record length had no unit. At LENGTH 2,048 and STEP 2.0 a record spans 4,110 input samples (ten blocks), two channels can claim 20 blocks and the writer runs out.
     - high
     - LENGTH counts output samples. A record whose span exceeds 2,048 input samples gets a header with status invalid and holds nothing.
     - Run ``records``
   * - S4
     - Insertion delay had only an upper limit. A tree arriving at a mean of 230 ps against neighbours at 310 ps passes block sign-off and misses setup at the neighbours by 80 ps.
     - medium
     - The clk tree's mean arrival at SS is kept within 270 to 350 ps (specification, Clock tree). The own clock-tree check will measure it at every flip-flop and macro clock pin. Not built yet: the tree comes with the first full layout.
     - Own clock-tree check (to come with the clock tree)
   * - S5
     - The writer had already chosen block 5 when a channel checked a tag in block 5 and held it by number. The writer then entered block 5, so a normal record read new samples.
     - high
     - Reserving a block invalidates its tag at once, and a channel checks only after its hold has been visible to the search for the search's pipeline depth.
     - Protocol model (message model, with the fix switched off it fails), run ``held_blocks``
   * - M1
     - The plan counted four free blocks for the writer. Two channels at six blocks each and the current block leave three, one of them reserved.
     - low
     - The specification states three. The message model's deadlock property holds with exactly one free block at its scaled size.
     - Protocol model (message model)
   * - M2
     - A check made SELECT_DELAY cycles after the hold appeared could still meet a reservation whose tag invalidation lands a cycle later, and read a reserved block under a normal header.
     - high
     - The channel checks SELECT_DELAY + 1 cycles after its hold covered the range, and the tag is invalid from the cycle the reservation is visible.
     - Protocol model (check_early variant fails), run ``held_blocks``
   * - M3
     - After a time mark two writes can reach one bank four cycles apart, not 32, so a reader's wait is bounded by the write spacing, not by the steady state.
     - low
     - The specification states the bound of two cycles for writes four cycles apart.
     - Protocol model (bank model, wait_bound_1 variant fails)
   * - D1
     - Both channels at STEP 2.0 and LENGTH 2,048, both stalled: each record spans 4,110 input samples (9 or 10 blocks), so together they would hold more than the 16 blocks and the writer would stall.
     - high
     - No change. The base revision already gives such a record status invalid, header only and holding nothing, because its span exceeds 2,048 input samples (interface, Status). The plan given to the review left that section out.
     - Run ``records``
   * - D2
     - All of the correction logic (about 766 um2 with the term copies) confined beside the output registers takes the east strip from 57.4% to about 73%, over its 65% budget.
     - medium
     - No region confines the unit. It sits in the data flow beside its channel's output registers, where the placer puts its registers, and its logic spreads over the east and north strips. The bank channels get a density cap during global placement instead, which keeps them at the base's level.
     - Floorplan check of the final revision
   * - D3
     - The trial put the final scan netlist at 56.0%, and term copies on top of it would add about 58 um2 more, about 56.5% against the plan's 55%.
     - medium
     - The trial already copied the terms inside the unit, so the channel's copy replaces that one and adds nothing. The requirements ask for about 55%, and the measured figure is stated. Sharing one multiplier between a*I and b*Q would save area at the cost of a second latency and a burst buffer.
     - Floorplan check of the final revision
   * - D4
     - The trial's stage 3 added five operands and met timing by 1.2 ps with ideal clocks, before OCV and routed wires.
     - medium
     - Each product is formed whole in stage 2, so stage 3 adds three operands, like the resampler's accumulator. The latency stays at five cycles.
     - Sign-off of the final revision
   * - D5
     - A channel stays busy 5 cycles longer per record, so "data 5 cycles later than the base" fails from the second record on, and an event arriving in those cycles can go to the other channel.
     - medium
     - The interface states the latency from the resampler to the FIFO and that the channel choice can differ between revisions. The bench predicts no channel from cycle timing.
     - Runs ``workload``, ``correction``
   * - D6
     - The outcome of a term write against a take was stated at the take edge, which no port shows.
     - medium
     - Restated at the ports: a write answered before the trigger transfer applies, one sent after the first header beat never applies, and either outcome is allowed between, the same for the whole record.
     - Run ``correction``
   * - D7
     - A header-only record has no data beat, so a channel that ends its record on the last beat out of the correction unit would stay busy.
     - medium
     - A header-only record ends when its last header beat enters the FIFO, as in the base revision.
     - Runs ``time_marks``, ``records``
   * - D8
     - rst_n for one cycle while the correction pipeline is stalled and its clock gate is off: a synchronously reset valid bit would keep the stale beat.
     - medium
     - The gate's enable includes the unit's reset, as for every gate (R7), and the reset is at least 32 clk cycles long.
     - Run ``resets``, four-state reset check
   * - D9
     - 14,000 x 0.36 + 34,000 x 0.09 is 8,100 um2, not the 8,200 that the outline estimate gave.
     - low
     - Corrected in the specification. The outline was frozen from the measured area and does not change.
     - None needed
   * - C1
     - Sign-off's RTL comparison read zre_channel's tag_index, sixteen 3-bit rows written at constant indexes, as two 24-bit rows in an order of its own. 30 registers then differed from the RTL and 6 had no partner, in both revisions. Synthesis warned that another reader may join such rows, for tag_index, word_buffer and the ring node's pending_address and pending_data.
     - medium
     - The four arrays are packed vectors in both revisions, so every reader names their bits alike. The function is unchanged. Synthesis gives no such warning since.
     - Sign-off's RTL comparison of both revisions, every bench run
   * - C2
     - Every macro clock pin ran on every edge, and the macro's Liberty charges the pin on every edge. On the sustained workload the twelve macros drew 41.3 mW of the base's 98.9 mW, while each bank is accessed on 4.1% of the cycles and each coefficient macro on 8.9 to 11.2% (run record, Power recovery).
     - medium
     - Each SRAM wrapper gates its macro's clock with the macro's own ce_in through zre_clock_gate, with the test enable tied low. ce_in covers the coefficient writes of R11.
     - Assertion in each wrapper in every bench run, clock check, sign-off power of both revisions
   * - C3
     - The review of C2 found that the layout's clock step still took each macro clock pin off its net and fed it from a free-running buffer, so the new gates drove nothing and the macros ran on every edge. Equivalence of the clock step's netlist failed at u_history.u_bank0.u_sram.u_macro clk.
     - high
     - The clock step takes each macro's gate, not its pin, off the tree and hangs the gate where the buffer stood. The clock check fails unless every macro clock pin is driven by a gate whose enable is that macro's ce_in, traced through buffers.
     - Clock check of both revisions (it failed on every macro of the release 1.1 layout), equivalence of the final netlists
   * - C4
     - The wrappers' first assertion only checked that an access gets a clock edge. With both gates tied open, the runs ``workload``, ``coefficients`` and ``resets`` passed.
     - medium
     - The assertion checks both ways: at each falling edge of clk the macro clock equals ce_in of the cycle before, whenever that is known.
     - Every bench run. It failed with a gate tied open (``workload``) and tied shut (``coefficients``).
   * - C5
     - C2 said that each gate's enable comes from the access register beside the macro. For the coefficient macros ce_in is a combinational cone through up to 8 cells from the fetch and access logic.
     - low
     - Specification corrected. The enable's setup at each gate is read at SS in both modes (run record, Power recovery).
     - Sign-off timing of both revisions
   * - C6
     - The specification said that every gate's enable includes the unit's reset. The macro gates take none, because their enable is the access itself.
     - low
     - The rule now covers the gates in front of flip-flops.
     - None needed
   * - C7
     - In a four-state simulation of the synthesized netlist, the coefficient macros' ce_in, and with C2 their clock pins, stay unknown for 9 cycles after the resamplers leave reset. The cone holds two unreset data registers (coef_memory_latched, coef_write_latched). No access is lost.
     - low
     - None. It is four-state pessimism, and the coefficient macros hold nothing that a reset must clear.
     - Four-state reset check of both revisions
   * - C8
     - The review of C2 found no fault in these cases: an access in the first cycle after each reset, writer and reader and both readers at one bank, accesses on consecutive cycles and after a long idle (280,745 cycles of the gated wrappers against ungated macros, in a comparison bench that was not kept), a coefficient write to a disabled idle channel, the read data held between accesses, and a zero-delay simulation of the synthesized netlist. Scan shift and the first capture after it were worked through by reasoning only.
     - none
     - None needed
     - Runs ``resets``, ``workload``, ``records``, ``held_blocks``, ``random``, ``coefficients``
   * - C9
     - After C2, 3,712 flip-flops of the history, the capture unit and the output FIFOs still ran on a free clock while loading on few cycles: 5.7 mW of the base's 61.5 mW on the sustained workload, with the clock tree below them (run record, Power recovery).
     - low
     - Clock gates on the bank write data, the pair capture, the merge and output data, the block tags and the FIFO rows, each enabled by its group's own load condition and reset, with scan_en as test enable. The pair, merge and output registers are clocked one cycle past their last word, so they keep their zero when not valid and hold the values of a free clock. The bank write data now keep the last written word between writes, which the macro only reads on a write. The trigger queue's slots, the next group, would save 0.7% and were left.
     - Every bench run, equivalence and sign-off's RTL comparison, scan flush, four-state reset check, gate enable timing in sign-off
   * - C10
     - A ring reset upstream that cuts a write packet to this block between its header and its data flit: the node started the write in the data cycle without looking at ring_in_valid and wrote the idle cycle's data (OFFSET0 read 0x00000000 after holding 0x4CFBB67B).
     - high
     - The node starts a request only with its data flit present and never in reset, and answers a cut one RETRY.
     - Runs ``resets`` (cut packets at every ring reset) and ``ring_reset_cut``, in every configuration (runs/ring_mends.rst)
   * - C11
     - A clk stop inside an access, then a ring reset and a second write W2: the ring side cleared its handshake and loaded W2's word under the stopped clk, and the final revision's fast grade wrote W2's data at W1's address from its hit registers (L4 had judged this outside the interface). The fast fix's decode registers for RECORD_MISSES had the same fault.
     - high
     - A ring reset keeps a raised request and its word until the acknowledge comes, and the ring side takes no new access before; a clk reset seen from ring_clk drops the request at once, and after it the ring side waits for the clk side to be armed again. The final revision's fast grade checks its hit registers against the word (``decode_held``).
     - Run ``clk_stop_ring_reset`` in every configuration, ``decode_held`` in every bench run, the review rows N1 to N6
   * - E1
     - Metal fix 1 answers RECORD_MISSES in place of the ERROR that 0x0006 gave. A read of 0x0006 while a coefficient answer (coef_done) arrives in the same cycle cannot happen, but sign-off's equivalence compares next states from matching states, so a merge gate in front of result_rdata that differs from the RTL there fails it.
     - high
     - The patch answers RECORD_MISSES through the register map, so coef_done keeps its priority, and the fix decodes coef_done from coef_pending, coef_channel and the channels' coef_done registers. Each answer bit then takes the new term by an OR in front of its register, which is exact in every state.
     - Sign-off's equivalence and RTL checks, and our equivalence proof, on both fixed layouts
   * - E2
     - A set term that decodes only the bits that the channel's codes need (count[3] alone for a full FIFO, two of the three state bits, status[0] for expired) differs from the RTL in unused codes, and equivalence fails.
     - medium
     - The fix decodes state 4, header beat 2, status 1 and 2, and a FIFO count of exactly 8 from every bit.
     - As E1
   * - E3
     - A channel's set-term registers lie up to about 100 um apart (the state register of channel 1 at x = 95 um, its header beat and FIFO count near x = 190 um in the base), so a set path runs 110 to 150 um, not about 60 um. The new loads also slow the channels' existing paths.
     - medium
     - The state decode is buffered by a spare BUFx4 beside the state register, each gate is taken nearest the drivers of its inputs, and the address, write and reset registers drive the fix through spare buffers. The fix's report gives its new paths and the worst existing paths at SS before sign-off.
     - The fix's path reports, sign-off slack of both fixed layouts
   * - E4
     - A cluster of 6.05 um\ :sup:`2` cannot stand in three rows in a bank channel, whose rows are 7.24 um wide, and adds about one point of the channel's density. In the final revision the trigger queue's centroid falls on a bank.
     - medium
     - A cluster takes 6 or 12 narrower rows in a macro channel, and a site on a macro moves to the nearest place where the cluster fits. The region densities are judged with the spares at placement with hold repair.
     - Floorplan check of both hold trials
   * - E5
     - Every spare flip-flop ran on clk, so a fix on the ring_clk side of the crossing or in the ring node had no register.
     - medium
     - The ring node's cluster is clocked from ring_clk and stitched into the ring_clk chain.
     - Floorplan check (spare flops by clock, chains each on one clock), scan flush
   * - E6
     - The clearing write brings ring_clk request registers into the new clk flip-flops through their D logic alone. It was not shown that sign-off's qualified crossing accepts that.
     - medium
     - None needed if sign-off accepts it. The crossings check passed on the first fixed base layout.
     - Sign-off crossings of both fixed layouts
   * - E7
     - "Reroutes only the touched nets" cannot be shown: the router also moves neighbouring wires, and frozen base_layers holds cells and fill, not wires. A fix must never place, refill, add diodes, resize, swap a threshold voltage, add or remove a tie cell or rename a cell.
     - medium
     - The fix stage does none of these. The run record gives the layers whose wires or vias changed, from a comparison of the two DEFs, with sign-off's nets_rerouted, and the sign-off configurations hold every layer that the fix left unchanged.
     - Sign-off frozen (base_layers, pins, pin order, outline, and the unchanged layers), DEF comparison in the run record
   * - E8
     - The register file's part of the fix needs about 40 gates of particular kinds, more than one cluster holds.
     - low
     - The register crossing gets a second cluster beside the first, and each cluster holds the fix's register-file share of each kind but a few (six inverters, four NAND3, four NOR3, four AND2, three AO21, three AO22). The fix takes the gates that end timing paths first, nearest their loads, and the rest from the nearest cluster with a free spare of the kind. The record gives the spares used and left by kind.
     - The fix stage's spare list
   * - E9
     - The specification gave 9 tie cells a cluster and the floorplan check 8.
     - low
     - One number in both, at most 12 inputs a tie: 10 ties for the 113 inputs of a cluster once the cluster was sized for the fix (E8).
     - Floorplan check
   * - E10
     - The base revision's strips are judged at 59.6%, not 65%, which the specification did not say for the spares.
     - low
     - The specification says so.
     - Floorplan check of the base hold trial
   * - E11
     - The 40 um reach holds only narrowly for the capture unit (35.6 um on the 1.2 placement).
     - low
     - None. The reach is measured on each placement with spares.
     - Floorplan check
   * - E12
     - The interface text used "enters the FIFO" both for the cycle in which a beat is written and for the edge at its end, said nothing of a read answered RETRY, and said that every spare output is open while the flip-flops' outputs drive the chains.
     - low
     - The text counts cycles from the cycle in which a beat is written, the read must be answered OK, and only the gate outputs are open.
     - Bench run ``record_misses``
   * - E13
     - The spare flip-flops change every chain's length, to which the scan flush must adapt.
     - low
     - None needed: the flush finds each chain's length.
     - Scan flush of every layout with spares and both fixed layouts
   * - E14
     - No fault found, by simulation of the RTL: the set edge is the edge at which CHn_BUSY falls, the bit reads 1 one cycle after header beat 0 is first valid with tready held high or low, and in 2,000 random trials of the FIFO with earlier beats and stalls at most eight beats stood ahead of header beat 2. By reasoning: access_valid taken from the register file gate's enable without the reset, set against clear in the same cycle, both channels at once, each reset alone and a read right after the last beat.
     - none
     - None needed
     - Bench run ``record_misses``
   * - E15
     - The testbench of metal fix 1, written from the interface document by someone who had not written the RTL, could not see at the ports whether a set or a clearing write in the same clk cycle wins: a register file where the clear wins passed every bench run.
     - medium
     - An assertion in the register file (set_wins) checks at every set that the bit is 1 in the next cycle. The bench's sweep of clearing writes across a record's set meets such cycles, and the assertion failed there on that register file.
     - Runs ``record_misses`` (assertion set_wins, in our simulator's runs), equivalence of both fixed layouts
   * - E16
     - The same bench found four places where the text of Record misses left a reading open: at which point of an access a register is sampled, how the port shows that nothing earlier is waiting, whether "more than eight beats" counts the beat on the port, and that one time mark expiring two waiting records sets the two channels' bits one cycle apart.
     - low
     - The text gives the sampling point, the port condition and the count. The two bits one cycle apart are allowed by the text and were left.
     - Runs ``record_misses`` and ``misses_stalls``

   * - G1
     - A draft gave the ports 40, 50 and 45% of the clk period (271, 339 and 305 ps at 678.1 ps), which relaxes the neighbours' own times: a trigger source that keeps its 405 ps would miss the trigger inputs by up to 66 ps while the block signs off.
     - high
     - The grade keeps 325, 405 and 365 ps outside, which leaves the block 353, 273 and 313 ps of the period.
     - Sign-off's port budgets on the grade, the port slack table of the run record (Fast grade)
   * - G2
     - Every configuration included one file with the func and shift modes, whose constraints set clk to 813.8 ps, and an included file cannot override another, so the grade would be timed at 813.8 ps.
     - high
     - Each configuration names its own modes. The constraints take the clk period from one file per grade (lewisia_zre.period.sdc, lewisia_zre_fast.period.sdc), and the grade's mode files read their own before the shared ones.
     - Sign-off's sdc and slack checks on the grade (period 0.6781 ns), the base's final DEF rebuilt byte for byte equal to release 1.3's, the four 1.3 configurations' DEFs in the release record
   * - G3
     - The scan ports keep 40% of the clock outside in func, so the inside share falls by 81 ps at 678.1 ps, and a chain that ends far from its pin misses.
     - medium
     - In the grade each chain ends at its flop nearest its scan_out pin. The scan ports keep 40% of the clock outside in func, because they carry no function there and the share holds each chain's end near its pin.
     - Sign-off slack of scan_out in func on the grade, scan flush of the grade's final netlist
   * - G4
     - Sign-off's lock check wants a copy of every locked file, so a clean checkout of 1.3 or 1.2 fails it beside the grade's new limits file.
     - medium
     - The README says how an older release is rebuilt: copy the grade's limits file from a current checkout, which the older configurations do not read.
     - The lock check on a clean checkout of 1.3 after that step, in the release record
   * - G5
     - CI took 1,135 to 1,142 s for the four 1.3 configurations, and the grade adds its function checks, synthesis, placement and equivalence.
     - medium
     - CI runs four blocks side by side on cores of their own (base, final, fast grade, both metal fixes), and leaves routing and the full sign-off to make signoff, as the README says.
     - The CI time on a fresh clone with an empty HOME, in the release record
   * - F1
     - The bank grant loop crosses the band both ways: a reader's request register to a bank's access registers and the grant OR back to the reader's issue logic. At 678.1 ps the request half failed at placement (rd_addr to sram_enable of bank 3, -49.6 ps, 47 ps of wire). Registering the grant OR would grant a read twice.
     - high
     - The grant stays one cycle and unregistered. Each reader decodes its request's bank into a register of its own (rd_bank), so the request reaches a bank's grant through one gate.
     - Sign-off setup on the bank access registers and the channels' read state, runs ``workload`` and ``held_blocks`` at 678.1 ps
   * - F2
     - Two output credits allow at most two added resampler stages, and four of its stages (products, interpolation, accumulator) failed.
     - high
     - Both products are taken in halves over two stages and the taps' halves are summed ahead of the accumulator, so two stages are added. The credits follow the stage count: four at two taps a cycle.
     - Run ``workload`` (mean output interval 8.000 cycles), sign-off goal tap_cycles_per_output, sign-off setup on the resampler's stages
   * - F3
     - The window handshake (window_take, window_valid, the window shift and the word buffer) is a third one-cycle loop, and it failed at placement (channel window -29.9 ps).
     - high
     - It stays one cycle. The layout's repair closed it, and no RTL change was made for it.
     - Sign-off setup on the channel's window, word buffer and read state, run ``workload``
   * - F4
     - The ready/valid port paths fail at the fixed budgets if nothing changes: rep_tready, trig_valid, trig_data. The bench allows no extra cycle on trig_ready.
     - high
     - trig_valid only picks between two ready and count values made from registers. rep_tready already passes one gate before the output register. The port paths are closed by the layout.
     - Sign-off port budgets, the port slack table of the run record, runs ``trigger_queue`` and ``stalls``
   * - F5
     - SELECT_DELAY and COVER_CYCLES are the exact depths of the writer's block search and the channel's tag compare, and a stage added there without raising them makes a record normal while its block is being reserved. The bench's race sweep moves in steps of two cycles.
     - high
     - No stage is added to either pipeline, and both constants are the base's.
     - The patch (no change in the capture unit or the tag compare), runs ``held_blocks`` and ``time_marks`` at 678.1 ps
   * - F6
     - The bench's period defaults to 813.8 ps, so a run without ``+period_ns`` would not test the grade's clock.
     - high
     - Sign-off appends the first clock's period from design.json, and the simulator's runs now take the same period from the revision's design.json.
     - The first line of every bench log (clk 0.6781 ns), sign-off's power check of the period
   * - F7
     - Each clock gate's enable includes its unit's reset, which cannot take a stage, and a tree level added under a gate comes out of its enable slack.
     - medium
     - None in the RTL. The gates keep their enables, and the layout's tree and repair close them.
     - Sign-off's gating checks, the gate enable table of the worst-path report
   * - F8
     - The base tree has about one buffer level of margin to 350 ps, and the added flip-flops go under the resampler's gate.
     - medium
     - None in the RTL. The tree is built as for the base.
     - Our clock check (insertion, skew and mean at SS and FF), sign-off's clocks check
   * - F9
     - The write control reaches the westmost banks with little margin at 678.1 ps, and the read return with 25 ps.
     - medium
     - None in the RTL. The layout's repair closes them.
     - Sign-off setup on the banks' access registers and the pair capture
   * - F10
     - The register crossing's one-period bound passed at 678.1 ps on the 1.3 placement only, and placement alone moved it by 57 ps between releases.
     - medium
     - None. The bound is the grade's period and the layout closes it.
     - Sign-off's max-delay slack in both modes, crossings check
   * - F11
     - The locked bench pins the grade to ID 0x5A524501 and an unmapped 0x0006, so the grade cannot carry RECORD_MISSES and reads the same ID as the unfixed base.
     - medium
     - The grade is the base's function and map. The integration notes say so and that the chip tells the grades apart.
     - Run ``registers``, integration notes (Fast grade)
   * - F12
     - The added registers go into the strips, which could reach about 65.5%.
     - medium
     - Only two stages are added, about 800 flip-flops in all.
     - Floorplan check of the grade's hold trial (every region under 65%)
   * - F13
     - The worst hold at FF is a scan hop with no logic, which any SLVT flip-flop would make worse.
     - low
     - None. Flip-flops take the first threshold, as in the base.
     - Sign-off hold at FF in both modes
   * - F14
     - The flow's own drop estimate on the trial read over 3% (3.08 and 3.46%).
     - low
     - None. The drop that counts is sign-off's, from the bumps.
     - Sign-off's ir check on the grade
   * - H1
     - The frozen outline cannot take the plan's 58 to 60% under the 65% region budget. The regions' mean runs about 7 points above utilization, so at 65% only about 320 um\ :sup:`2` of cells fit beyond the final revision, and the fast grade's stages alone took about 470.
     - high
     - Area is recovered before any is added. Each correction unit shares one 16 x 9 multiplier over four cycles, the resampler's scale and tap stages become one sum, so its output buffer needs two entries, and the register crossing keeps 16 decoded hits instead of the 49-bit access. Every added register answers a path at 678.1 ps. The spares keep the base's plan, 1.5% of cell area.
     - Floorplan check of the configuration's hold trial (every region under 65%), the area by unit in the specification (Fast grade of the final revision)
   * - H2
     - The register crossing's one-period bound fails at 678.1 ps with the final revision's read multiplexer, 555.6 ps of cells, 87 ps more than the base's (about -4 ps in shift, -28 ps from the fast grade's margin).
     - medium
     - The register file decodes the access in the cycle in which the request is seen and performs it from the decoded registers in the next, so the multiplexer is a clk path. The ring's fixed answer time of 8 ring_clk cycles leaves the cycle.
     - Sign-off's slack of the crossing by class in func and shift, run ``registers`` at 678.1 ps
   * - H3
     - CI pins the four blocks to all 15 cores, and another full block run after them adds 7 to 10 minutes.
     - medium
     - The configuration gets a full block on four cores. The fast grade keeps its full block on the other three, with both metal fixes after it, since CI took 756 s with that block cut to its bench, synthesis and equivalence and 802 s with it whole.
     - CI time on a fresh clone with an empty HOME (doc/build_and_test.rst, Testing in CI)
   * - J1
     - The east strip had room for about 115 um\ :sup:`2` more than the final revision, and the first draft still left the strips at 65.1 to 66.4% at placement.
     - high
     - As H1. The draft's correction unit also lost its output register. The strips then reached 63.7 to 64.5%.
     - Floorplan check of the configuration's hold trial, run record (Area recovery)
   * - J2
     - The draft copied the 49-bit access into clk registers ahead of the read multiplexer, which made the whole multiplexer a clk path with the setup uncertainty and the tree's skew, and left a clk path from the crossing's state into the same multiplexer at about -15 ps.
     - medium
     - The register file keeps the 16 decoded hits instead, so the multiplexer starts from registers one level later, and the access strobe comes from the state register alone.
     - Sign-off's slack of u_ring.u_bridge by class in func and shift
   * - J3
     - In the draft the output FIFO's count reached 33 register enables through out_ready, in_ready and the load of the output register (-25.7 ps at placement).
     - medium
     - in_ready is the idle step, and the result is offered from the accumulator, so out_ready reaches only the three step registers. A beat takes 7 cycles, still under 8.
     - Run ``stalls``, the output interval of run ``workload`` (8.000 cycles), sign-off setup on the correction unit
   * - J4
     - In the draft the step decoded the term and one of four sample bytes ahead of the multiplier (-19.4 ps at placement).
     - medium
     - The bytes leave a shift register, and a register bit picks the term, so the multiplier's inputs come from registers through one 2-to-1 selection.
     - Sign-off setup on the correction unit's product
   * - J5
     - Beats reach the correction unit back to back after a stall, when the resampler's buffer hands over what it holds, while the draft's comment said at most one every 8 cycles. The final revision's 5-cycle latency in the interface document no longer holds.
     - low
     - The unit holds the resampler's buffer through in_ready, and the comment, the specification and the interface document give the mean interval and the new latency.
     - Run ``stalls`` (no beat lost or repeated), and checks/correction_hold.sv in that run (beats held back for 833 and 1,014 cycles, in CI)
   * - J6
     - rep_tready and trig_ready sit in the densest regions, at -8.4 and -5.9 ps in the stacked trial at placement.
     - medium
     - None beyond the trigger's input registers, which are kept beside their pins. The layout's repair closes the ports.
     - Sign-off's port budgets, make layout-port-compare on the configuration
   * - K1
     - At 813.8 ps the 1.2288 GHz fixes' own paths, from the request registers to the answer registers and the new flip-flops, used 697.8 ps (base) and 753.8 ps (final) of the crossing's one-period bound, 20 and 76 ps over 678.1 ps, and spares cannot be resized.
     - high
     - The address terms that the fix adds are decoded into spare clk flip-flops that sample the request word in every cycle (hit_misses, and hit_id_fix in the fast grade), with the reason in the specification (Register ring) and the assertion ``decode_held``. The fix's terms enter at the answer registers' last gates, and every existing signal is read from its copy with the most slack.
     - Sign-off's slack of the crossing and of the fix's paths by class in func and shift, before and after (runs/metal_fix_1_fast.rst); every bench run at 678.1 ps with ``decode_held``; sign-off's equivalence and RTL checks
   * - K2
     - Holding M6, V6 and M7 cannot be done by removing each touched net's wiring and letting the router move neighbours; a trial on M2 to M5 in the base fix still changed M6 and M7 and cost an existing path 14 ps.
     - high
     - One attempt with every other net's wiring held as fixed shapes and only the fix's nets routed, on M2 to M5 (flow/fix_route.tcl). It missed in both fixes, so both keep M6 and M7 open and hold V7 and above, as the 1.2288 GHz fixes do.
     - The attempt's sign-off and layer counts (runs/metal_fix_1_fast.rst), [frozen] layers V7 to M9 in both sign-offs, make layout-fix-nets
   * - K3
     - On M1 to M5 a fix net cannot cross a macro east to west, and the 1.2288 GHz fixes ran the channel's state decode 95 um on M6 over the easternmost bank.
     - medium
     - The four RECORD_MISSES flip-flops and each channel's set term are taken beside the channels' header beat and status registers in the east strip, and each gate that reads an existing net beside that net's driver; the state decode is buffered onto the channel above the bank band.
     - Sign-off's slack of the fix's paths, the fixes' pictures (doc/layout_fix1_fast.png, doc/layout_fix1_final_fast.png)
   * - L1
     - Sign-off's crossings check failed on the fix's decode flip-flops: they take request_address with no select, enable or clock gate from the request's synchroniser, which the qualified scheme asks for.
     - high
     - They sample in every cycle by design (K1), so the crossing is listed as scheme other with its reason in each fast fix's configuration, and the common entry for held words now names the design's own receiving registers (u_*), each fix listing its spare flip-flops that take the word through qualified terms. An enable taken from the synchroniser, which the review offered, would cost a spare AO22 and inverters in front of each flip-flop and is not the plan's scheme. The data's stability, which sign-off leaves to the bench, is the assertion ``decode_held``.
     - Sign-off's crossings check of all four fixes and of the base and fast grade (release run), ``decode_held`` in every bench run
   * - L2
     - The scan flush accepted a chain of any length, so a fix netlist with one spare flip-flop bypassed in chain 10 passed with 719 flip-flops against the parent's 720.
     - medium
     - A metal fix's scan flush now compares every chain's length and polarity with its parent's flush of the final netlist, and fails on any difference.
     - make fast-eco1-scan-flush and the other fixes' (make signoff); seen to fail on the review's bypassed netlist
   * - L3
     - ``decode_held`` is a zero-delay check: a mutant that decodes the word one edge earlier, with no time to settle, passed it and the bench over 6,000 accesses.
     - low
     - None in the bench: the settling time is a timing property. The crossing's one-period bound times the decode flip-flops' inputs, which sample at the edge where the request leaves the synchroniser, a period after its first stage took it; the constraints' comment and the specification (Register ring) say so. The review measured about 260 ps of margin at SS on the routed fast fix.
     - Sign-off's slack of the paths from request_address to the decode flip-flops in func and shift
   * - L4
     - The specification said that the ring side holds the access word until it sees the acknowledge fall. After a ring reset it may load a new word as soon as it sees the acknowledge low, and with start raised in later reset cycles, or a ring_clk near clk, a bench of the review fired ``decode_held`` and a write of 0x0006 was answered ERROR.
     - low
     - The specification (Register ring) gives what the guarantee rests on: no access raised during a ring reset after its first cycle, ring resets of at least 4 ring_clk cycles and a ring_clk far slower than clk. All failing cases lie outside the interface; none was found inside it.
     - Run ``resets`` over seeds (ring resets of 4 cycles and more), the review's differential runs at the interface's clock ratios
   * - L5
     - The fix stage reported spares by kind only, so it hid that the clusters nearest the answer registers and the channels ran out of several kinds (spare00 of NAND2, NOR3, AND2, OR2 and BUFx4 in the fast fix) and that gates spilled to clusters up to 55 um from their loads.
     - low
     - The fix stage now lists each cluster that it drew on with the kinds used and left, and the run record gives them. The spill cost no timing: every fix path is positive at SS in sign-off.
     - The fix log's cluster table (runs/metal_fix_1_fast.rst), sign-off's slack
   * - N1
     - The first version of C11 made the ring side wait for the clk side's synchronized request and a new busy register. With clk stopped in the one cycle in which W1's request sat in the first synchronizer stage, a ring reset let W2's word be loaded, and the final revision's fast grade wrote 0x22222222 (W2's data) into CH0_OFFSET when clk ran again within two clk periods of W2's load.
     - medium
     - Replaced before sign-off by the version in C11, which keeps W1's request and word through the reset. The review's bench gave W2 RETRY and W1 whole at every restart from 30 ns before to 5 ns after W2's load.
     - Run ``clk_stop_ring_reset``, the review's restart sweep
   * - N2
     - In the 1.2288 GHz revisions and the fast grade the same first version let the live decode meet a word loaded within one clk period before the access, which a model with path delays turned into a mixed word.
     - medium
     - As N1.
     - As N1
   * - N3
     - A cut header followed by a request 2 cycles later: the second request is started and answered OK, while the interface said that a request 2 cycles after the previous one always gets RETRY.
     - low
     - The interface now counts only a previous request whose data flit followed.
     - Interface document, Node behaviour
   * - N4
     - The RETRY response to a cut write echoes the idle cycle's ring_in_data as its data flit.
     - low
     - None needed in the RTL: the response carries RETRY and the write had no effect. The interface says what the data flit holds.
     - Interface document, Node behaviour; run ``ring_reset_cut`` checks the status
   * - N5
     - The second version of C11 dropped a request only when a ring reset met a clk reset. rst_n in mid-access, clk stopped in the cycle after the clk reset ended with the old request still in the clk side's synchronizer, a ring reset then dropping the request, and a new write W2 while clk was stopped: when clk ran again the clk side, not yet armed, acknowledged the old request without an access, and W2 was answered OK and never performed (72 of 420 sweep points at 813.8 ps, 128 at 678.1 ps).
     - medium
     - After a clk reset the ring side waits for the clk side's armed flag, seen through a synchronizer, before it takes a new access. The original crossing had the same case.
     - The review's sweep (0 of 420 points at both periods), run ``resets`` over seeds
   * - N6
     - With the ring reset over before the clk reset was seen from ring_clk (ring_rst_n released first, or asserted while clk did not run yet), request and the ring side's state stayed unknown in four-state simulation, and every answer of the synthesized netlist carried an unknown status.
     - medium
     - A clk reset seen from ring_clk drops the request whatever the ring reset does, which defines the handshake after every order of resets. The reset check drives no ring access, so it could not see this.
     - The review's eleven reset orders in four-state simulation of the RTL and of a synthesized netlist
