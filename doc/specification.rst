Lewisia-ZRE specification
=========================

Lewisia-ZRE is the triggered zoom replay engine of the signal analyzer's acquisition ASIC. It writes the live IQ stream (one complex 16-bit sample per clk cycle) into a circular history of eight SRAM banks. A trigger event names a moment in that history, a scheduler hands it to one of two replay channels, and the channel reads the record back at its own pace through a 16-tap, 64-phase polyphase filter that resamples by 1 to 2. Each channel sends its records, led by a timestamp header, on a 32-bit AXI4-Stream port to the zoom FFT engine. Setup and coefficients arrive over the chip's register ring.

The block is one flat level, ``lewisia_zre``, in ASAP7 at 1.2288 GHz. It is timed at the SS corner (0.63 V, 100 C) with 5% OCV, and held for hold at FF as well. What the ports and registers do is given in the interface document (Lewisia-ZRE interface). This document describes how the block is built, and derives its main sizes and margins.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Modules (instance)
     - Job
   * - Capture
     - zre_capture (u_capture)
     - Sample time, packing of four samples a word, block allocation and tags, write requests
   * - History
     - zre_history (u_history), zre_bank, zre_sram_256x128
     - Eight banks, each with its arbiter, and the read return network
   * - Trigger
     - zre_trigger (u_trigger)
     - Trigger queue and scheduler
   * - Channel
     - zre_channel (u_channel0, u_channel1)
     - Record control, hold, read requests, sample window
   * - Resampler
     - zre_resampler, zre_sram_64x256 (inside each channel)
     - Phase accumulator, coefficient fetch and interpolation, multiply-accumulate
   * - Stream out
     - zre_stream_out (inside each channel)
     - Header, output FIFO, AXI4-Stream master
   * - Ring
     - zre_ring_node (u_ring), zre_reg_bridge, zre_regs
     - Ring protocol on ring_clk, handshake crossing, registers on clk
   * - Primitives
     - zre_clock_gate, zre_sync, zre_reset_sync
     - Clock gate, two-flop synchronizer and reset synchronizer wrappers

Samples enter on the west edge, are packed into 128-bit words and written across the bank band along the south edge. The two channels read words back from the band, and their resamplers sit in front of their coefficient macros at the north-east, with the output registers near the east pins. The ring node, the registers and the clock and scan logic sit along the north edge.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 20 32

   * - Clock
     - Port
     - func
     - shift
     - Use
   * - clk
     - clk
     - 813.8 ps
     - 10 ns
     - Every unit but the ring node
   * - ring_clk
     - ring_clk
     - 10 ns
     - 10 ns
     - Ring node and the ring side of the crossing

The two clocks are asynchronous. The only crossings are the register handshake (request and acknowledge through two-flop synchronizers, with the request data and the answer held stable while they cross) and the clk domain's reset state, which is synchronized into ring_clk so that the ring side can answer RETRY. In the shift mode scan_en and test_mode are 1 and both clocks run at 100 MHz. Uncertainty is 25 ps for setup and 8 ps for hold on every clock in both modes.

Each reset is synchronized by two flip-flops in its own domain (zre_reset_sync) and then distributed as a synchronous reset. On clk the distribution has two register stages: one at the top (rst_q) and one inside each unit, so that no reset net fans out to more than a unit's flip-flops at 1.2288 GHz. On ring_clk there is one stage. We use synchronous reset everywhere because ASAP7 has no scan flip-flop with an asynchronous clear. In test mode the synchronizers are bypassed from the pin, so scan capture sees a controllable reset.

The minimum reset lengths follow from these stages:

* rst_n: the synchronizer needs up to three edges (two stages plus one for metastability), the distribution two more, and the reset must then be applied for at least one edge, so six clk cycles reach every flip-flop. We specify 32 clk cycles (26 ns). That is more than two ring_clk periods, so the ring side always sees the clk domain in reset and answers RETRY for at least one access slot, which gives software a clean indication.
* ring_rst_n: three edges through the synchronizer, one through the distribution and one to apply it, so four ring_clk cycles (40 ns) with the metastability edge counted in the first.

Every register that holds control state (valid bits, states, counters, pointers, tags) is reset. Data registers behind a reset valid bit are not.

Register clock gates sit on the sample windows, the register file, each channel's resampler datapath while idle and output FIFO rows, the history's write data, pair capture and read return, the block tags and, in the final revision, each correction pipeline. The enable of every gate in front of flip-flops includes the unit's reset, so that gated flip-flops are reset too (R7), and its test enable is scan_en, so every chain shifts. Each bank's write data registers are clocked only on that bank's write hit. The pair capture registers are clocked while any bank returns a word and in the cycle after, and the merge and output registers while a word is in either of their stages and in the cycle after. The extra cycle clears the last word, so these registers hold zero whenever their valid bits are clear, as the AND-OR merge needs, and they hold exactly the values that they held on a free clock. The block tags are clocked when the writer enters or restarts a block, and the FIFO rows on a push.

Each SRAM wrapper gates its macro's clock with the macro's own access, its ce_in, so a macro is clocked exactly in the cycles in which it reads or writes. ce_in covers every access, the coefficient writes to an idle or disabled channel among them, which the resampler's idle gate would lose (R11). The macro's read data then holds between accesses by construction, which the resampler relies on. The history banks' ce_in comes from the bank's access register beside the pins. The coefficient macros' ce_in is a combinational cone from the fetch and coefficient access logic, and it must meet setup at the gate, whose clock arrives a gate delay ahead of the macro's clock pin. These gates take no reset, because the enable is the access itself. Their test enable is tied low, so in scan shift and test mode a macro is also clocked only on its ce_in, and the wrapper's assertion (below) holds in every mode. The macros are on no scan chain. While the chains shift, the access registers in front of them carry scan data, so a macro may be written with any data then, as it could before the gate.

An assertion in each SRAM wrapper checks in every simulation that the macro gets a clock edge in exactly the cycles in which its ce_in is set.

History and sample time
-----------------------

The history holds 2,048 words of 128 bits: four samples a word, 8,192 samples, 6.7 us at 1.2288 GHz. Word w lives in bank w[2:0] at row w[10:3], so consecutive words go to consecutive banks and each bank sees one write every 32 cycles.

The history is managed in 16 blocks of 128 words (512 samples). A block spans all eight banks at 16 rows each. Each block carries a tag, its first sample time divided by 512 (39 bits), and a valid bit. Time marks load TIME_LOAD, a multiple of 512, so block boundaries always fall on multiples of 512 and a sample time t lies in the block with tag t/512 at word (t mod 512)/4.

Allocation
~~~~~~~~~~

The writer always keeps one block reserved as its next block. A registered search picks the next block in circular order after the current one that is not the current block and that neither channel holds. The search reads the channels' hold masks, and its pipeline is ``SELECT_DELAY`` cycles deep: a hold mask bit that is 1 in cycle c keeps the block from being reserved in cycle c + SELECT_DELAY or later, for as long as the bit stays 1. The moment a block is reserved its tag is invalidated, so no record can find it any more. When the writer fills its current block, or at a time mark, it enters the reserved block, sets that block's tag valid and starts a new search.

A time mark invalidates every tag except the entered block's. If a second time mark arrives before a new reservation is ready, the writer restarts its current block at word 0. No record can hold that block, because a record needs at least 16 committed samples and the block has received only a few.

Capture disable and rst_n invalidate every tag and make the sample time invalid. The sample time becomes valid again only at the next time mark. While it is invalid nothing is written, and every event that a channel takes is expired. This keeps the common count with the trigger sources: after a disable or a reset the block cannot know how many samples went by, so it trusts no old tag and no new event until the next time mark.

Holds and the record check
~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel that takes an event latches its settings and computes the sample range of its record, n(0)-7 to n(L-1)+8, and the tags that the range covers. The range is at most 2,048 samples plus the filter span of 15, that is 2,063 samples, which touch at most six blocks. A longer range gives a header-only record with status invalid, and nothing is held.

While the record waits, the channel holds every valid block whose tag lies in its tag range, including blocks written after the event. The record starts only when its last sample is committed. At that moment, and no earlier than SELECT_DELAY + 1 cycles after its hold mask first covered the range, the channel checks that every tag of the range is valid in some block. If so, it turns the tags into block numbers, holds those blocks by number (with no cycle in which the hold lapses) and releases each one once every word of the record in it has been read. If any tag is missing the record is expired.

These rules close three races.

* R1: blocks are not reused oldest first, because the writer skips held blocks, so a record checks every tag, not only the first.
* A block reserved by the writer before a record's hold reached the search has its tag invalidated at the reservation, so a check after it fails, and the record comes out expired rather than with new samples under a normal header. A block reserved after that sees the hold and is skipped.
* A started record never waits for the writer and is never touched by a time mark, so its header status is final when it leaves.

Two channels hold at most 12 blocks. With the writer's current block that leaves three, one of them reserved, so the writer never stalls.

Protocol decisions
~~~~~~~~~~~~~~~~~~

The protocol models (Lewisia-ZRE protocol models) settled these points, and the RTL follows them.

* The reserved block's tag is invalid from the cycle in which the reservation becomes visible, and a channel checks no earlier than SELECT_DELAY + 1 cycles after its hold first covered its range. With SELECT_DELAY at 3 the check comes at least four cycles after the hold appears.
* A record whose tags were all present when its event was taken can still come out expired, when the search had reserved one of its blocks before the hold reached it. The outcome depends on the cycle of the take, so a test must accept either status there and check the data of a normal record.
* A started record may hold the writer's current block, since its last sample can be committed there while the writer goes on filling later words. The writer never enters a held block and never writes a word that a record still has to read.
* A time mark before the new reservation is ready restarts the current block at word 0, and no record can hold that block then.
* An event accepted while the sample time is invalid always ends expired. A record that is both invalid and expired reports invalid, since the length check does not depend on time.
* A contest is a cycle in which both readers ask for the same bank and the writer does not write it. Only a contest changes which reader wins next. With writes to a bank at least four cycles apart (as after a time mark), a reader waits at most two cycles for its grant.
* The first return register captures the bank output in the cycle after the grant, because the next access to the bank changes the output. There is no bypass from a write to a read.

Bank arbitration and read return
--------------------------------

Each bank has a one-cycle arbiter. The writer always wins, since the capture stream has no backpressure. Between the two readers the grant alternates: the reader that lost the last contest wins the next. A losing reader asks again in the next cycle. A read transfers when the reader's request and the bank's grant are both 1, and its data reaches the reader exactly four cycles later, so returns stay in order without tags.

Bandwidth: the writer issues one word every four cycles, so each bank sees one write every 32 cycles. A reader at STEP 2.0 and the fastest setting (TAPS_PER_CYCLE 4, an output every 4 cycles) consumes two samples every four cycles, that is one word every eight cycles. Conflicts therefore cost a reader at most a cycle now and then, and the window buffer absorbs them.

Resampler
---------

The read position starts at the trigger time plus the signed offset and advances by STEP, from 1.0 to 2.0 input samples per output. The top six bits of the fraction select one of 64 phases, and the next ten weight the linear interpolation between phases, c = C + floor(a*D/1024). Each channel has two 64x256 macros, one for C and one for D, and one row of each holds all 16 taps of a phase, so an output needs exactly one read of each. The next coefficient address comes from the phase accumulator in one cycle, so the accumulator register sits beside the macros.

TAPS_PER_CYCLE (1, 2 or 4) sets how many taps are interpolated and multiplied per cycle, and so the output interval of 16/TAPS_PER_CYCLE cycles. At the planned value of 2 each channel has six multipliers: four 16x17 sample multipliers (two taps for I and Q) and two 10x16 coefficient interpolation multipliers. The chosen value and the cell counts at 1, 2 and 4 are in the run records.

The arithmetic is exact up to the final rounding (interface document, Resampling arithmetic): c is 17 bits, each product 33 bits and the sum of 16 products 37 bits. The output is rounded half up and saturated to 16 bits.

Stream out
----------

The channel sends the three header beats of a record after its check, and the resampler's outputs follow. An output FIFO absorbs tready stalls. When it fills, the resampler stops and the channel keeps its hold, so a stalled consumer delays only its own channel.

Register ring
-------------

The ring node forwards every flit with a latency of two ring_clk cycles and answers every access to this block exactly eight cycles after its header. An access crosses to clk through a four-phase request and acknowledge handshake with the data held stable. The round trip is about two ring_clk cycles to raise the request and see the acknowledge back, plus a few clk cycles for the access itself, so eight cycles leave room for clk down to 250 MHz. The ring side answers RETRY when the crossing is still busy from the previous access, when the synchronized clk reset state says the clk domain is in reset, or when the acknowledge is late. The clk side acts only on a request that it has seen raised after its own reset ended, so a request left over from before a clk reset is never performed (R3).

Coefficient accesses go from the registers to the channel's resampler, which does a read-modify-write of the 256-bit row, since the macro has no write mask. They are accepted only while the channel is disabled and idle, checked on clk (R4).

The ring node starts an access only when the request's data flit follows its header. A header with ring_in_valid low in the next cycle, which is what a ring reset upstream leaves of a packet, is answered RETRY and never reaches the crossing, so no write takes its data from an idle cycle.

The ring side loads the access word (write bit, address, write data) in the ring_clk cycle in which it raises the request, and loads a new one only in its idle state with the acknowledge seen low. A ring reset does not cut this handshake short: a raised request stays up with its word until its acknowledge comes, and is then dropped, while the node itself starts nothing. A stopped clk therefore still finds the word that it took when it runs again, and performs that access whole, which the interface allows for an access that was crossing at the reset. Until the acknowledge has come and gone, every new access is answered RETRY.

A clk reset seen from ring_clk drops the request at once, because the clk side then performs nothing, and this defines the handshake after any order of resets, at power-on too. The clk side acts only on a request that it has seen raised after its reset ended (it is then armed), and acknowledges an older one without an access. So that such an acknowledge is never taken for the next access's, the ring side also waits, after a clk reset, until it sees the clk side armed again through a synchronizer. In reset the ring side keeps no state but a raised request, so whatever state power-on or a reset leaves, it is idle again after at most one acknowledge while clk runs.

The request reaches the clk side through a two-stage synchronizer, and the clk side acts on its output, so the word has been stable for at least two clk edges when it is decoded. The final revision's fast grade decodes the word into its hit registers in every cycle in which the clk side is idle and performs the access from them in the next cycle (Register crossing, below). The assertion ``decode_held`` in its register file checks in every bench run that the hit registers still equal the decode of the word in that cycle.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 28 8 16 28

   * - Macro
     - Use
     - Count
     - Size (um)
     - Pins
   * - fakeram_256x128
     - History banks
     - 8
     - 16.72 x 84.0
     - 267 signal pins on the left edge, M4
   * - fakeram7_64x256
     - Coefficients C and differences D, two per channel
     - 4
     - 33.25 x 46.8
     - 521 signal pins on the left edge, M4

Both macros have a typical timing view only (218 ps clock to output, 50 ps setup and hold), so sign-off adds a 10% derate to them and every macro timing figure is an estimate. Each sits behind a wrapper. We write our own simulation models, because the kit's 64x256 model is an empty stub and its 256x128 model ORs writes into the old word.

Size and outline
----------------

The estimate is 48,000 cells at TAPS_PER_CYCLE = 2, mostly in the two resamplers, the sample windows, the read return network and the block tags. For the outline we estimate 8,100 um\ :sup:`2` of placed standard cells (about 14,000 scan flip-flops at 0.36 um\ :sup:`2` and 34,000 other cells at 0.09 um\ :sup:`2`).

The macros take 8 x 16.72 x 84.0 = 11,236 um\ :sup:`2` for the banks and 4 x 33.25 x 46.8 = 6,224 um\ :sup:`2` for the coefficients, 17,460 um\ :sup:`2` in all. Utilization is standard cell area over the core area left after the macros, measured on the placed scan netlist (after the flip-flop swap, before the clock tree and repair). At 51% the core is 17,460 + 8,100 / 0.51, about 33,300 um\ :sup:`2`, or 216 x 154 um at 1.4:1. The final drop adds about 8% of logic, which takes the same core to about 55%.

The outline is frozen at RTL freeze from the area measured after the swap on a trial floorplan, not from the synthesized netlist, whose flip-flops are 0.07 um\ :sup:`2` smaller (R10). At 14,000 flip-flops that difference is about 1,000 um\ :sup:`2`, six points of utilization.

The first full netlist (45,962 cells, 10,414 flip-flops) came in below the estimate. Its swap took the cell area from 6,770 to 7,530 um\ :sup:`2`, which gives a core of 212.54 x 151.20 um (aspect 1.41) at 51.3% (run record, First placement of the full netlist). That outline was frozen with the RTL: the core is 212.544 x 151.200 um inside a die of 216.864 x 155.520 um (33,727 um\ :sup:`2`), with a 2.16 um margin on every side. A trial of the final drop's correction logic put the scan netlist at 56.0% in it, with every region under its budget after a hold repair trial (run record, Correction logic trial in the frozen outline).

Floorplan
---------

The eight banks form a band along the south edge, 84 um tall, in four facing pairs. One bank of each pair is mirrored, so the pair's pins face a shared access channel. Each channel is sized to its own logic (the pair's address, write data and read capture registers and its part of the return merge), about 7.8 um, so the band is 4 x (2 x 16.72 + 7.8), about 165 um wide. The capture unit's port and word registers sit in the first pair channel, below the capture pins, and the 128-bit write bus runs east from there across the band, through the pair channels, to the write data registers of each pair. The north end of each channel is left to the read capture and the read return. The rest of the capture unit (block tags, block search and sample time) sits in the south-east beside the channels' record control, which compares every block tag in every cycle (run record, Capture unit placement). The two read returns leave the pair channels to the north and run west, to the merge and output registers and the channels' word buffers in the north-west (run record, Power recovery, Placed read return).

Every bank is also flipped north to south, so its read data pins, which the macro has on the lower 37 um of its pin edge, come to the north end of the channel. The read returns then leave the channels into the free rows north of the band and run west there. With the banks upright, the returns of the western pairs crossed the band on M6 near the south edge and met the read capture of the third pair at the foot of its channel, where the router could not clear its last shorts (run record, Floorplan with flipped banks). Neighbouring pairs abut, and so do the two coefficient pairs, because their shared edges carry no pins.

The four coefficient macros stand as two facing pairs along the north edge at the east end, one pair for each channel, with each channel's resampler in front of its pair's pins and its output registers near the east pins. Ring, clock and scan logic sits near the north edge, west of the coefficient macros.

Because most logic lies outside the band, the floorplan check holds each region (the band channels, the north strip and the east strip) to its own density budget, below 65% at the final drop, and each channel keeps room for the correction logic of the final drop (R9). Halos, channel widths and exact positions are set by the floorplan script, which places the macros by query from this arrangement.

Spare cells
~~~~~~~~~~~

From release 1.3 both revisions carry spare cells in their base layers, so that a late functional fix can be made on the metal and via masks alone. Spares are sized from metal fix 1 of releases 1.3 to 1.5 (Record misses, below), which took 81 to 85 gates and 4 flip-flops, most of them at the register crossing, and from a typical fix of that kind, which touches one or two register groups. The plan is 21 clusters of 59 cells each, 1,239 cells and 143.6 um\ :sup:`2`, 1.9% of the placed scan netlist's cell area:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Per cluster
     - Use
   * - SDFHx1 (scan flip-flop)
     - 4
     - A new register bit. On the clock tree and on a scan chain (below)
   * - INVx2
     - 6
     - Polarity, and the select of a multiplexer
   * - BUFx4
     - 2
     - A long new net, or a hold delay
   * - NAND2x1, NOR2x1
     - 4 each
     - Decode and gating
   * - NAND3x1, NOR3x1
     - 4 each
     - Address and state decode
   * - AND2x2
     - 4
     - Gating
   * - OR2x2
     - 3
     - Merging two terms
   * - AO21x1
     - 3
     - A term ORed into an existing register input
   * - OA21x2
     - 2
     - Set and clear terms of a register bit
   * - AOI22x1, OAI22x1
     - 2 each
     - Two-term selects
   * - AO22x1
     - 3
     - A multiplexer with one inverter: the kit has no MUX2 cell
   * - XOR2x1, XNOR2x1
     - 1 each
     - Compare and parity
   * - TIELOx1
     - 10
     - Ties for the 113 spare inputs, at most 12 each

The gates are x1 and x2 cells, since the flow bars the weaker xp cells, and each cluster has two BUFx4 for a net that crosses the die. Every spare input is tied low through a TIELOx1 of its own cluster, and every gate output is left open. A tie cell drives at most 12 inputs, all within its cluster, so its net stays a few microns long and a fix frees an input by cutting one short branch.

The clusters follow the data flow. The register groups that a late fix most likely touches are listed: the register crossing, the register file, the ring node, each channel's status and header registers (state, status, header beat and event), the trigger queue, the capture unit and each output FIFO. The flow places one cluster at the register centroid of each listed group and a second one beside the register crossing, which every fix of the register map passes, and then adds clusters one at a time at the listed register that lies farthest from every cluster so far, until there are 21. Every register of a listed group must then lie within 40 um (Manhattan) of a cluster's centre. On the release 1.2 placements the capture unit, which spans the bank band, is the farthest group at about 35 um. Each cluster is laid out as a block of three rows around its site, or of 6 or 12 narrower rows in a macro channel, moved to the nearest place where it fits clear of the macros' halos, and legalized with the rest. Clusters in a bank channel count against the channel's density budget like any other cell.

The spare flip-flops are placed before the clock tree, so the tree balances them with the other flip-flops and a fix that uses one changes no clock net. Every cluster placed for the ring node, at its centroid or at one of its registers, is clocked from ring_clk and the others from clk, so a fix on either side of the register crossing has flip-flops of its clock. That makes four ring_clk clusters in the base revision and two in the final. The flip-flops are stitched into the scan chains by location with the others, the ring_clk ones into the ring_clk chain, with D tied low. A flip-flop that a fix takes into use stays on its chain, so the fix loses no scan coverage and needs no chain change. The spares add four or five flip-flops to each clk chain, and 16 (base) or 8 (final) to the ring_clk chain. The spare gates are kept from repair and sizing (dont_touch). The flip-flops are not, since the tree builder must connect them.

Utilization is given with and without the spares. The region density budgets of R9 count them: 65% for the channels and, in the base revision, 59.6% for the strips, which keeps room for the final revision's logic.

Pins
~~~~

Capture and trigger pins (100) are on the west edge, the replay streams (70) on the east, and the ring, clocks, resets and scan (104) on the north, all on M4 to M7. Signals route on M1 to M7.

The pins stand where release 1.0 placed them, because the chip was built around its abstracts. The floorplan of each revision places every pin from a pin assignment table (``flow/lewisia_zre.pins.csv``), which was generated from the final layout of the base revision at release 1.0, and the hand-off read-back compares every pin of the abstract with that table.

Clock tree
----------

One tree serves clk, with its root at the clk pin on the north edge. The 12 macro clock pins are balanced with the registers. Each macro's clock gate stands at its clock pin and is fed from the net ahead of the nearest free-running leaf buffer, so the gate takes the place of a leaf buffer. Insertion delay is at most 350 ps at every flip-flop and macro clock pin, with at most 80 ps of skew. The neighbours on clk are balanced to the same insertion delay, and port budgets count from the mean arrival at the registers, so the tree must also keep its mean arrival at SS within 270 to 350 ps: a tree that is much faster than the neighbours' would pass block sign-off and still miss setup at the neighbours by the difference. The tree is built with its wires on the upper layers, because the 350 ps cap is tight for this die. ring_clk gets its own small tree.

Power
-----

M1 rails, straps on the middle layers and a mesh on M8 and M9 whose straps are the block's supply pins. Macros get straps over them that reach their M4 supply pins. Static IR drop is at most 3% per rail, with 3 mW per history macro and 2 mW per coefficient macro.

The drop is judged with the block fed from bumps above it, not over every strap of the mesh. Each rail is taken to have a bump every 50 um in both directions, the two rails staggered by 25 um, and each bump's 16 um pad joins every M9 strap of its rail beneath it. A chip bump map that is sparser than this over the block must be checked again.

The block's power is judged on the testbench's workload run at TT, over its sustained part: from the first record's settings to the end of the last record, 41 to 48 us in which capture runs and both channels replay records. The 331 us before it load the coefficients over the ring with capture off, so a figure over the whole run would mostly show an idle block. Sign-off takes each cell's internal, switching and leakage power from Liberty with the run's activity and the extracted wires, and adds the power that the limits state for each macro, 3 mW a bank and 2 mW a coefficient macro, 32 mW in all. That part no design change can move. The macros' Liberty charges their clock pins 1.35 pJ on each edge, rising and falling, so a macro on a free clock draws 3.3 mW whether it is accessed or not. A flip-flop likewise pays for its clock pin on every edge, whether it loads or not, and so does the clock tree that drives it.

The budget below is the one that the sign-off goals hold (power_mw, 56 mW in the base and 57 mW in the final revision). Release 1.1 figures are on the same window (run record, Power recovery).

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Group
     - 1.1, base
     - Budget, base
     - How it is reached
   * - Macros
     - 73.3 mW
     - 36.5 mW
     - The stated 32 mW, plus each macro's clock edges only at its access rate (banks 4.1%, coefficient macros 8.9 to 11.2%)
   * - Sequential
     - 13.0 mW
     - 8.5 mW
     - Clock gates on the register groups that load on few cycles, down to the first group that would save less than 1% of the block
   * - Clock network
     - 5.4 mW
     - 3.5 mW
     - The tree below a closed gate does not toggle
   * - Combinational
     - 7.2 mW
     - 7.5 mW
     - No change planned
   * - Total
     - 98.9 mW
     - 56.0 mW
     - The final revision adds the correction pipelines, about 1 mW, so its goal is 57 mW

Leakage (1.6 mW) is part of each group and needs no work, and the SLVT share stays under its cap without a change.

Final revision
--------------

The final revision adds IQ gain and phase correction with DC removal to each channel's output (interface document, IQ correction). Outline, pins, clocks, macros and every target stay those of the base revision. Its RTL is the base RTL with one patch, which adds one module and changes the register file, the register crossing, the ring node that holds them, the channel and the top. The patch, and the changes to the testbench and reference model, are kept in eco/ and applied by make to a copy, so the base revision still builds byte for byte from the same checkout.

Correction unit
~~~~~~~~~~~~~~~

zre_correction (u_correction, inside each channel) sits between the resampler's output and the stream out, so header beats never pass through it. It is a five-stage pipeline with one clock gate, which stalls as a whole while its output waits for the output FIFO, so no sample is lost or repeated.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - Input register for I, Q and tlast. The resampler's output comes through its buffer's read multiplexer, so the products start from a register of their own.
   * - 2
     - The products a*I and b*Q, 32 bits each
   * - 3
     - Their sum with the rounding constant 8192, shifted right by 14 (19 bits)
   * - 4
     - Saturation of the new Q to 16 bits, and I minus its offset with saturation
   * - 5
     - Q minus its offset with saturation, the output register

While the output FIFO takes every beat, a data beat enters it five cycles after the resampler produces it, and the channel ends a record when its last beat leaves the correction unit, so the next record's header can never overtake the last samples. A header-only record ends when its last header beat enters the FIFO, as in the base revision. The unit's clock gate is enabled while its reset is asserted, like every gate in front of flip-flops, so a stalled beat is cleared by a reset.

The sizing trial formed each product from four 16 x 8 partial products and added all five operands in stage 3, which was the slowest stage at +1.2 ps after placement at SS with ideal clocks (run record, Correction logic trial in the frozen outline). Each product is now formed whole in stage 2, as the resampler forms its 16 x 17 products, so stage 3 is a three-operand sum of 33 bits, like the resampler's accumulator. A sixth stage that split the sum made timing worse in the trial, because synthesis built it as a ripple chain.

Terms
~~~~~

The register file holds the eight terms (two channels of four 16-bit registers) at 0x0028 to 0x002F, reset to a = 0, b = 0x4000 and offsets 0, so the reset state passes samples unchanged. Each channel copies its four terms into its own registers in the cycle in which it takes an event, as it does with OFFSET, STEP and LENGTH, and the correction unit reads only that copy. A term write therefore takes effect at the next record, and a record never mixes old and new terms. The copy also cuts the long wires from the register file in the north to the channels' output logic in the east out of the sample path. Writes to the terms need no channel state, so unlike coefficient writes they are never refused.

The ID register reads 0x5A524522 in the final revision (0x5A524521 in the base), so software can tell the revisions apart.

Size and placement
~~~~~~~~~~~~~~~~~~

The sizing trial added 4,500 cells and 9.4% of cell area, which put the placed scan netlist at 56.0% of the frozen core, a point above the plan's 55%. The final unit is a little smaller, because whole products need 64 bits of stage 2 where the partial products needed 98, and the term copy replaces the trial's own per-cycle copy: 700 flip-flops in all, 128 in the register file and 286 in each channel (222 in the unit and the 64-bit copy of the terms). The east strip alone cannot take the unit: its rows (3,970 um\ :sup:`2`) are at 57% in the base, and another 700 um\ :sup:`2` would take it past its 65% budget. Each unit sits in the data flow between its channel's resampler and output FIFO, so the placer puts its registers beside the channel's output registers near the east pins and spreads its logic from there over the east and north strips. What crowds the bank channels is the higher utilization itself: uncapped, the placer fills them to 57% like every other region, and hold repair then takes them to 65%, the edge of their budget (R9). So in the final revision the bank channels get a density cap of 90% during global placement, which keeps them at the base's 58 to 60% after hold repair (run record, Final revision). Every region is held below 65%, judged on the placement with hold repair, as for the base.

At 678.1 ps the correction unit shares one multiplier over several cycles instead (Fast grade of the final revision, below).

Record misses
-------------

RECORD_MISSES (interface document, Record misses) is part of every revision and grade. Each channel flags the cycle in which the third header beat of an expired or invalid record is written into its FIFO (the same condition that ends its header state). The register file maps RECORD_MISSES at 0x0006 like any other register, clears its bits on a write of 1, and holds them on the free-running clk, because the channels set them in any cycle. ID carries the fix level in [7:4].

Releases 1.3 to 1.5 made RECORD_MISSES as metal fix 1, on the metal and via masks of the released layouts, from their spare cells. The fix stage (flow/metal_fix.tcl and the scripts it calls), its patches (eco/record_misses*.patch) and its sign-off configurations (signoff/lewisia_zre*_eco1.toml) stay in the tree, outside the build and CI, and run at commit 791d295 (doc/build_and_test.rst, Building older releases). Every layout is now built from sources that carry the function, and the spare cells stay in the base layers for a later fix.

Fast grade
----------

The fast grade is the base revision's function at 1.47456 GHz, a clk period of 678.1 ps, in the base's outline, pins and abstract, so that either grade drops into the same place in the chip. The register map, the ID (0x5A524521), the ports and every cycle bound of the interface document are the base's. The port budgets outside the block stay at 325, 405 and 365 ps, because they are the neighbours' own times, so the block keeps 353, 273 and 313 ps of the period on capture, trigger and replay ports. Insertion delay, skew, SLVT share and region density keep the base's targets. The ring, ring_clk and scan shift stay at 100 MHz.

Its RTL is the base RTL with one patch (eco/fast.patch), applied by make to a copy in build/fast, so the released revisions still build byte for byte from the same checkout. The grade has its own constraints, which set the clk period in one file and then read the base's (lewisia_zre_fast.period.sdc), and its own sign-off configuration.

Changes from the base
~~~~~~~~~~~~~~~~~~~~~

The base RTL was first synthesized and placed unchanged at 678.1 ps, on the base floorplan with scan flip-flops, clock gates, on-chip variation and uncertainty. Each change below answers a class of late endpoints in that trial (run record, Fast grade).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Unit
     - Path in the trial at placement
     - Change
   * - Resampler
     - 17x16 sample products, 122 endpoints, worst -32.9 ps, 23 cell stages and 2 ps of wire. 10x16 interpolation products, 35 endpoints, -28.2 ps. Accumulator, 17 endpoints, -17.5 ps.
     - Both products are taken in halves over two stages, and the taps' halves are summed ahead of the accumulator, whose loop keeps one adder. Two stages are added, and the output buffer has four credits.
   * - Bank and channel
     - A channel's read address to a bank's access enable, -49.6 ps, with 47 ps of wire across the band.
     - Each channel decodes its request's bank into a register of its own (rd_bank), so a bank's grant sees its request through one gate. The grant loop stays one cycle.
   * - Trigger queue
     - trig_valid to the queue count and trig_ready, -7.3 ps, with 273 ps of the period inside.
     - Both next values are made from registers, and trig_valid only picks one.

Logic depth limited the resampler and the trigger queue, and wire limited the bank request. The channel's window handshake (-29.9 ps at placement) and the other classes closed in layout without an RTL change.

Resampler pipeline
~~~~~~~~~~~~~~~~~~

A register-to-register path at SS has 678.1 ps less 25 ps of uncertainty, about 110 ps of clock-to-output and setup in the scan flip-flops and the 5% derate, so about 520 ps of logic and wire. Each stage of the resampler holds at most one multiplier half or one carry-propagate adder.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Stage
     - Work
     - Base
   * - select
     - The group's taps from the macro outputs and the window
     - Unchanged
   * - half
     - a*D in two halves, D times the weight's low and high five bits (5x16 each)
     - New
   * - scale
     - The halves summed, bits 25 to 10 kept
     - Was the whole 10x16 product
   * - tap
     - c = C + the scaled difference, 17 bits
     - Unchanged
   * - part
     - c times the sample's signed high byte (17x8) and unsigned low byte (17x9), for I and Q
     - New
   * - product
     - The halves of both taps summed, 37 bits, for I and Q
     - Was the whole 17x16 product of each tap
   * - acc
     - The accumulator, one adder in a one-cycle loop
     - Was a three-input sum
   * - buffer
     - Round, saturate and hold for the stream out
     - Four entries, was two

The arithmetic is exact, as in the base, so every output is bit for bit the base's. An output holds its credit for GROUPS + 8 cycles, from its first tap to its transfer, so at two taps a cycle three outputs overlap, and four entries keep the interval at 8 cycles.

The one-cycle loops stay one cycle: the bank grant, the coefficient address from the phase accumulator and the window handshake between channel and resampler. A granted read reaches its reader in 4 cycles, as in the base.

Latency
~~~~~~~

Every data beat of a normal record leaves the resampler 2 cycles later than in the base, so the first data beat follows the header 2 cycles later and the channel stays busy 2 cycles longer for each normal record. The output interval stays at 8 cycles. Both stay within the interface's bounds (64 cycles from the header to the first data beat, and the interval of 16 / TAPS_PER_CYCLE). trig_ready, the read return, the coefficient access and the reset timing are cycle for cycle the base's. In time, every cycle is 17% shorter.

Layout
~~~~~~

The grade uses the base floorplan and flow. Macros, regions and pins stay where the base has them. Two settings are the grade's own:

* Each scan chain ends at its flip-flop nearest its scan_out pin. The scan ports carry no function in functional operation, but keep 40% of the clock outside in func (271.2 ps), as in the base, so that each chain's end stays near its pin.
* The floorplan check holds the scan netlist to 53% of the core (the base 51%), since the grade adds about 800 flip-flops, and every region to 65% at placement with hold repair. The base's strips are held lower only to leave room for the final revision, which the grade does not carry.

The spare cells are placed by the base's plan.

The final revision's fast grade carries these changes too, with a merged interpolation stage and two buffer entries in place of the scale and tap stages and four entries (Fast grade of the final revision, below).

Power
~~~~~

The budget is the base's, scaled by the clock ratio of 1.2, plus the two added stages' flip-flops and clock pins in the sequential group. The macros' stated power scales with the access rate: 3.6 mW a bank and 2.4 mW a coefficient macro, 38.4 mW in all. The sign-off goal holds the total at 68 mW on the sustained workload at TT.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Group
     - Budget, base
     - Budget, fast grade
     - How it is reached
   * - Macros
     - 36.5 mW
     - 43.8 mW
     - Scaled
   * - Sequential
     - 8.5 mW
     - 11.0 mW
     - Scaled, and 0.8 mW for the added stages
   * - Clock network
     - 3.5 mW
     - 4.2 mW
     - Scaled
   * - Combinational
     - 7.5 mW
     - 9.0 mW
     - Scaled
   * - Total
     - 56.0 mW
     - 68.0 mW
     - The goal of the grade's sign-off configuration

Fast grade of the final revision
--------------------------------

The chip's second stepping carries the final revision, so its fast part needs the final revision's function (IQ correction, ID 0x5A524522, the final register map) at 678.1 ps, in the base's outline, pins and abstract. Configuration lewisia_zre_final_fast is that part. It is judged by the fast grade's limits, and every target of the fast grade holds for it: port budgets, insertion delay and skew, SLVT share, IR drop and one output every 8 cycles per channel. Its source is the final revision's copy with eco/fast.patch and then eco/final_fast.patch applied, in build/final_fast, so the five released configurations build unchanged from the same checkout. Its bench is the final revision's, run at 678.1 ps.

Area first
~~~~~~~~~~

Area is the binding budget. The frozen core's regions run about 7 points above utilization, because spares, taps and hold buffers count in them, so at 65% in every region only about 320 um\ :sup:`2` of cells fit beyond the final revision, and the east strip alone took 115 um\ :sup:`2` of that. The fast grade's stages alone took about 470 um\ :sup:`2`. Stacked as they were, the final revision's and the fast grade's patches gave 7,753 um\ :sup:`2` of synthesized cells, and the strips reached 66.5 to 67.7% at placement. So the configuration takes area out before it adds any, and every register that it adds answers a path at 678.1 ps.

.. list-table:: Synthesized cell area by unit, um\ :sup:`2` (scripts/unit_area.py, a gate counted with the registers that it feeds)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Final revision
     - Fast grade
     - Both patches stacked
     - Final revision, fast grade
   * - Correction units (2)
     - 492.8
     - 0
     - 533.9
     - 241.3
   * - Resamplers (2)
     - 1,776.8
     - 2,147.9
     - 2,145.0
     - 2,034.7
   * - Output FIFOs (2)
     - 332.1
     - 341.5
     - 329.3
     - 369.2
   * - Register crossing
     - 223.6
     - 157.2
     - 223.1
     - 231.4
   * - Everything else
     - 4,513.0
     - 4,456.0
     - 4,521.3
     - 4,542.8
   * - Total
     - 7,338.3
     - 7,102.6
     - 7,752.6
     - 7,419.4

The correction's saturation and offset now feed the output FIFO's registers directly, so their gates count with the FIFO.

Correction unit
~~~~~~~~~~~~~~~

Each channel's correction unit gets one beat every 8 cycles on average, so its two products share one 16 x 9 multiplier, a byte of the sample at a time, instead of taking more pipeline stages at 678.1 ps. The sum builds up in one 33-bit accumulator that starts at the rounding constant. A beat takes 7 cycles:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Step
     - Work
   * - 0
     - Idle, in_ready = 1. The beat's I and Q go into a shift register that feeds the multiplier a byte at a time, low byte of I first. I is also kept whole for its offset.
   * - 1 to 4
     - a times I's unsigned low byte, a times I's signed high byte, then b times Q's low and high bytes, each into the product register
   * - 2 to 5
     - The previous step's product into the accumulator, shifted by 8 for a high byte
   * - 6
     - The result is offered from the accumulator: Q saturated and less its offset, I less its offset, both saturated. The step returns to 0 when the output FIFO takes it.

The arithmetic is exact, so every output equals the final revision's bit for bit. in_ready and the step come from registers alone, so the output FIFO's count reaches only the three step registers and never the data registers. Beats come closer than 8 cycles apart after a stall, when the resampler's buffer hands over the outputs that it holds on consecutive cycles. They wait in that buffer while the unit is busy, and no beat is lost or repeated. A term write still takes effect at the next record, because the unit reads only the channel's copy, and a header still cannot overtake the last samples, because the channel ends a record only when its last beat leaves the unit.

.. list-table:: Stages at 678.1 ps, about 520 ps of logic and wire each (Resampler pipeline, above)
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Logic
   * - Shift register and a term to product
     - A 2-to-1 selection of the term, the 16 x 9 product
   * - Product to accumulator
     - A 2-to-1 selection of the alignment, a 33-bit adder
   * - Accumulator to output FIFO
     - Saturation to 16 bits, a 17-bit subtraction with saturation, the FIFO's input selection

Resampler
~~~~~~~~~

The scale and tap stages of the fast grade become one stage, which sums the base shifted left by 10 with both halves of the interpolation product. The base's low ten bits are zero, so bits 26 to 10 of that sum are exactly the base plus the truncated product, and the coefficient is the fast grade's. An output then holds its buffer credit for GROUPS + 7 cycles, so two entries keep the interval at 8 cycles, as in the base. This takes out 132 registers of the stage and 64 of the buffer in each channel.

Register crossing
~~~~~~~~~~~~~~~~~

The crossing's bound is one clk period, 678.1 ps, with clock latency ignored. The final revision's read multiplexer, which also selects the eight correction terms, has 555.6 ps of cells from the request registers to the answer registers, 87 ps more than the base's. So the register file decodes the access in the cycle in which the clk side sees the request and keeps the hits in registers, and the access is performed from them in the next cycle. The read multiplexer and the write enables are then clk paths, and the crossing holds only the decode and the write data. The ring answers a fixed 8 ring_clk cycles after the request header, about 80 ns, while the clk side needs about 3.4 ns with the added cycle, so the answer time is unchanged.

The hit of RECORD_MISSES is a 17th hit register beside them. They load in every cycle in which the clk side is idle, and Register ring gives why the word is still the same in the cycle that uses them.

Latency
~~~~~~~

A data beat leaves the resampler 1 cycle later than in the base and passes the correction unit in 6 cycles, so it enters the output FIFO 2 cycles later than in the final revision. The first data beat follows the header 2 cycles later, and a channel stays busy 2 cycles longer for each normal record, than in the final revision. A beat that arrives while the unit holds the one before waits up to 6 cycles in the resampler's buffer. The interval stays at 8 cycles, and every bound of the interface document holds. A register access reaches the register file 1 clk cycle later, which the ring does not see.

Layout
~~~~~~

The configuration uses the base floorplan and flow with the fast grade's chain ends. The floorplan check holds the scan netlist to 57% of the core and every region to 65% at placement with hold repair. The bank channels keep the cap of 90%. One setting is its own: the trigger's 64 input registers are kept in a box of 6.4 x 8 um beside their pins. The placer had strung them along the 140 um between the pins and the queue, so that one of them stood 48.4 um from the nearest spare cluster, against the plan's 40 um, and the port's wire fell inside the block's input budget.


Power
~~~~~

The budget is the fast grade's, plus the correction units and their term copies, which cost the final revision 0.5 mW in the sequential group and 0.3 mW in the clock network at 1.2288 GHz and 1.2 times that here, plus 1 mW that no group holds for the decode registers and the correction unit's multiplexing. The sign-off goal holds the total at 70 mW on the sustained workload at TT. The recording run's figures are in the last column (runs/final_fast_grade.rst).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - Fast grade
     - Correction
     - Budget
     - Recording run
   * - Macros
     - 43.8 mW
     - 0
     - 43.8 mW
     - 42.88 mW
   * - Sequential
     - 11.0 mW
     - 0.6 mW
     - 11.6 mW
     - 11.31 mW
   * - Clock network
     - 4.2 mW
     - 0.4 mW
     - 4.6 mW
     - 4.25 mW
   * - Combinational
     - 9.0 mW
     - 0
     - 9.0 mW
     - 9.89 mW
   * - Not allocated
     -
     -
     - 1.0 mW
     -
   * - Total
     - 68.0 mW
     - 1.0 mW
     - 70.0 mW
     - 68.33 mW

The combinational group runs 0.9 mW over its share, in the correction unit's operand and alignment selections and the saturation that now feeds the output FIFO. The shared multiplier and the resampler's merged stage leave the sequential and clock groups under theirs.

Test
----

Full scan with 16 chains, stitched by placement after the first global placement. Chains 0 to 14 hold clk flip-flops and chain 15 holds ring_clk flip-flops, so no chain mixes clocks and no lockup latch is needed. No chain ends on a synchronizer's first stage. ASAP7's scan flip-flop has only an inverted output, so chains invert. The flip-flops are swapped for scan flip-flops after the floorplan. SLVT is at most 25% of cells.
