Lewisia-ZRE integration notes
=============================

These notes are for the chip team that places ``lewisia_zre`` beside the capture front end, the trigger sources, the zoom FFT engines and the register ring. The block comes in two revisions with one outline and one set of pins. The base revision is the first stepping. The final revision adds IQ gain and phase correction with DC removal on each replay channel (Lewisia-ZRE interface, IQ correction). Each revision also comes as a fast grade, for a clk of 1.47456 GHz, in the same outline and pins (Fast grade and Final revision's fast grade, below). All four layouts carry RECORD_MISSES and drop into the same place.

Neighbours and port timing
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - Interface
     - Edge
     - Budget
     - Notes
   * - Capture (cap_*)
     - west
     - 325 ps in
     - Abutting neighbour, no backpressure. The first beat after reset is ignored until CAPTURE_EN is set and a time mark arrives.
   * - Trigger (trig_*)
     - west
     - 405 ps in and out
     - trig_ready is a register output.
   * - Replay (rep0_*, rep1_*)
     - east
     - 365 ps in and out
     - AXI4-Stream master. Outputs come straight from registers.
   * - Ring (ring_*)
     - north
     - 4.0 ns each way
     - On ring_clk, no backpressure.
   * - Scan (scan_*, test_mode)
     - north
     - 4.0 ns each way
     - Shift mode only. Hold scan_en and test_mode at 0 in functional operation.

Budgets count from the mean clock arrival at the registers. The neighbours on clk are balanced to the same insertion delay (at most 350 ps), and this block keeps its mean arrival at SS within 270 to 350 ps in both revisions, so the difference between the two ends of a port path stays within the skew that the budgets allow. Every input is assumed driven by a BUFx4_ASAP7_75t_R and every output loaded with 5 fF. The minimum input and output delay is 0 ps, so a neighbour's output must hold for the port's hold requirement on its own.

Every port path keeps at least 23 ps of hold at FF in both revisions, because the layout flow repairs the input paths against 15 ps less than the 0 ps minimum delay. Hold inside the block is signed off with about 8.4 ps of margin at FF (run record, Release 1.2). A flat top reads block hold 4 to 6 ps worse than the block alone, which the port paths cover.

Resets
------

rst_n and ring_rst_n are asynchronous and are synchronized inside. Give rst_n at least 32 clk cycles and ring_rst_n at least 4 ring_clk cycles. The lengths are the same in both revisions: the correction pipeline is cleared within the clk reset, since its clock gate is open while its reset is asserted.

Using the block
---------------

A typical start-up over the ring:

1. Release both resets. Read ID (0x0000) until the answer is OK, since the ring answers RETRY while the clk domain is still in reset. ID tells the revisions apart: 0x5A524521 is the base and 0x5A524522 the final revision (Layouts and ID, below).
2. With both channels disabled, load the coefficient and difference memories of each channel (0x1000 onwards), then write OFFSET, STEP and LENGTH of each channel. On the final revision write the four correction terms of each channel too (0x0028 + 4n to 0x002B + 4n), or leave their reset values, which pass samples unchanged.
3. Write TIME_LOAD and set CTRL to enable capture and the channels. The capture front end then sends a time mark (cap_tuser) with the sample that takes TIME_LOAD, and the trigger sources count from the same mark.
4. Events are accepted on trig_* and records leave on rep0_* and rep1_*.

To change coefficients later, clear the channel's enable bit and poll STATUS until the channel is idle. A coefficient access to an enabled or busy channel is refused with status ERROR. Correction terms can be written at any time. A channel latches them when it takes an event, so a new set applies from the next record, and a record never mixes two sets.

Accesses to this block must be at least 16 ring_clk cycles apart, and the ring master must leave the two slots 6 and 7 cycles after each request header to this block empty, so that the answer can take the slots 8 and 9 cycles after it.

The two revisions
-----------------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Base revision
     - Final revision
   * - ID register
     - 0x5A524521
     - 0x5A524522
   * - 0x0028 to 0x002F
     - outside the map, answered ERROR
     - CHn_CORR_A, CHn_CORR_B, CHn_CORR_OFFSET_I, CHn_CORR_OFFSET_Q of each channel
   * - Data beats
     - resampler output
     - corrected as the interface document gives it, header beats unchanged
   * - Data beat to output FIFO
     - at the resampler's output
     - 5 clk cycles later, while the FIFO takes every beat
   * - Busy per normal record
     - until the last beat enters the FIFO
     - 5 cycles longer, so a queued event may go to the other channel
   * - Ports, pins, outline, clocks, port budgets
     - the same
     - the same, checked pin by pin against the base
   * - Latency bounds of the interface document (header within 64 cycles of the take, first data beat within 64 of the header)
     - met
     - met

The chip swaps one revision for the other by replacing the block's views: the GDS, abstract, timing views and netlist come in one folder for each revision, with the same cell name ``lewisia_zre``, and the abstract of the final revision equals the base's in outline and every pin (checked by the sign-off's frozen table and by our own read-back of the views). Nothing at the top changes but the views. Software tells the revision by ID. With the correction terms at their reset values the final revision's records equal the base's bit for bit, only five cycles later.

Layouts and ID
--------------

.. list-table:: Which layout the chip takes
   :header-rows: 1
   :widths: 28 36 36

   * - Stepping
     - 1.2288 GHz
     - 1.47456 GHz
   * - First stepping, base function
     - lewisia_zre, build/handoff/base
     - lewisia_zre_fast, build/handoff/fast
   * - Second stepping, final function
     - lewisia_zre_final, build/handoff/final
     - lewisia_zre_final_fast, build/handoff/final_fast

Each entry is the sign-off configuration and the folder of its hand-off views. Each layout is built from its sources, which carry RECORD_MISSES at 0x0006 (interface document, Record misses), and reads ID 0x5A524521 (base function) or 0x5A524522 (final function). The grade is not in ID, so the chip must know which one it carries, from its own part number or a strap.

ID[7:4] is the fix level. Parts built from the layouts of earlier releases read level 0 (releases 1.0 to 1.5 without metal fix 1, no RECORD_MISSES) or level 1 (metal fix 1 of releases 1.3 to 1.5, made on the metal masks of the released layouts). Both lack two mends of level 2. On them a ring reset that cuts a write packet to this block between its header and its data flit lets the write take whatever the idle cycle carries, and on the final revision's fast grade, or either fast grade with metal fix 1, a ring reset while clk is stopped during an access can let a later write's data land at the earlier write's address. Software for such parts should write the block's registers and coefficients again after a ring reset.

Fast grade
----------

The fast grade is the base revision for a clk of 1.47456 GHz (678.1 ps), built for the chip's next product, which samples at that rate. It drops into the same place as the 1.2288 GHz grade: the abstract is byte for byte the base's, and so are the pins, the outline, the register map and the ID. The block cannot tell the two grades apart, so the chip must know which one it carries, from its own part number or a strap, and software must not read it from ID.

The figures below are from the recording run of runs/ring_mends.rst.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - 1.2288 GHz grade (base)
     - Fast grade
   * - clk
     - 1.2288 GHz, 813.8 ps
     - 1.47456 GHz, 678.1 ps
   * - Port budgets outside the block
     - 325 ps capture, 405 ps trigger, 365 ps replay
     - the same, so the block keeps 353, 273 and 313 ps
   * - ID, register map, records
     - 0x5A524521
     - the same
   * - First data beat after the header, busy per normal record
     - as the interface document gives
     - 2 clk cycles later and longer
   * - Output interval
     - 8 cycles, 153.6 MS/s a channel
     - 8 cycles, 184.32 MS/s a channel
   * - Insertion at SS, mean
     - 286.1 to 317.2 ps, 302.3 ps
     - 281.6 to 317.9 ps, 301.2 ps
   * - Power, sustained workload at TT
     - 54.1 mW
     - 67.8 mW
   * - Static drop, worst rail, bumps every 50 um
     - 1.76%
     - 1.80%
   * - Sign-off configuration, hand-off views
     - lewisia_zre, build/handoff/base
     - lewisia_zre_fast, build/handoff/fast

Worst slack of each port group at 1.47456 GHz, setup at SS and hold at FF, from the grade's sign-off in the recording run of runs/ring_mends.rst (``scripts/port_slack.py``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Setup (ps)
     - Hold (ps)
   * - cap_* in
     - 10.2
     - 50.2
   * - trig_valid, trig_data in
     - 3.9
     - 22.1
   * - trig_ready out
     - 92.6
     - 77.1
   * - rep0_tready, rep1_tready in
     - 7.5
     - 30.6
   * - rep0_*, rep1_* out
     - 157.4
     - 36.2
   * - ring_in_* in
     - 5320.7
     - 29.0
   * - ring_out_* out
     - 5561.7
     - 58.2
   * - scan_in in
     - 18.9
     - 28.2
   * - scan_out out
     - 45.2
     - 51.9

The trigger and replay inputs have the least setup margin, because their neighbours keep the base's budgets in a shorter period. A chip-level check of those ports should use the grade's timing views, not the base's. The timing views of the grade are characterized at 678.1 ps, and the base's must not stand in for them.


Final revision's fast grade
---------------------------

The final revision's fast grade (lewisia_zre_final_fast) is the final revision for a clk of 1.47456 GHz, for the fast part of the chip's second stepping. It has the final revision's register map, ID and IQ correction, and the base's pins, outline and abstract, so it drops into the same place as every other layout. As with the fast grade, the block cannot tell the two grades apart, and the chip must know which one it carries.

The figures below are from the recording run of runs/ring_mends.rst.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Final revision
     - Final revision's fast grade
   * - clk
     - 1.2288 GHz, 813.8 ps
     - 1.47456 GHz, 678.1 ps
   * - Port budgets outside the block
     - 325 ps capture, 405 ps trigger, 365 ps replay
     - the same, so the block keeps 353, 273 and 313 ps
   * - ID, register map, records
     - 0x5A524522
     - the same
   * - First data beat after the header, busy per normal record
     - as the interface document gives
     - 2 clk cycles later and longer
   * - Output interval
     - 8 cycles, 153.6 MS/s a channel
     - 8 cycles, 184.32 MS/s a channel
   * - Insertion at SS, mean
     - 288.0 to 320.2 ps, 303.9 ps
     - 283.1 to 319.6 ps, 296.6 ps
   * - Power, sustained workload at TT
     - 55.3 mW
     - 68.1 mW
   * - Static drop, worst rail, bumps every 50 um
     - 1.54%
     - 1.87%
   * - Sign-off configuration, hand-off views
     - lewisia_zre_final, build/handoff/final
     - lewisia_zre_final_fast, build/handoff/final_fast

Worst slack of each port group at 1.47456 GHz, setup at SS and hold at FF, from the configuration's sign-off in the same run (``scripts/port_slack.py``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Setup (ps)
     - Hold (ps)
   * - cap_* in
     - 36.3
     - 42.0
   * - trig_valid, trig_data in
     - 5.3
     - 28.9
   * - trig_ready out
     - 66.9
     - 84.1
   * - rep0_tready, rep1_tready in
     - 7.5
     - 25.2
   * - rep0_*, rep1_* out
     - 143.5
     - 39.6
   * - ring_in_* in
     - 5414.2
     - 27.7
   * - ring_out_* out
     - 5558.9
     - 62.7
   * - scan_in in
     - 40.1
     - 27.8
   * - scan_out out
     - 42.8
     - 57.1

As in the fast grade, the trigger and replay inputs have the least setup margin, and a chip-level check of those ports should use this configuration's timing views.

Supplies
--------

VDD and VSS are the M8 and M9 straps of the block's mesh, 10.8 um apart on each layer. The static drop was signed off with a bump every 50 um on each rail, the rails staggered by half a pitch, each bump's 16 um pad joining the M9 straps of its rail beneath it. At the power of release 1.2 the base reads 1.57% and the final revision 1.65% there (2.26% and 2.29% at 1.1's power). With the same arrangement and 1.0's power the drop still met 3% at a bump pitch of 55 um and missed at 60 um (3.03% on VSS), in runs of the drop check alone on the base layout of 1.0 (run record, Static drop against the bump pitch). Those runs were not repeated at 1.2's power. The worst point lies at the west edge of the bank band, so VSS bumps near that edge matter most. A sparser map needs a new analysis.

Power
-----

On the sustained two-channel workload at TT, sign-off reads 54.0 mW for the base and 54.3 mW for the final revision (run record, Release 1.2). The figure is the mean over the workload's sustained part, 41 to 48 us in which capture runs and both channels replay records back to back. It holds the 32 mW that the specification states for the twelve macros (3 mW a bank, 2 mW a coefficient macro) and each cell's Liberty power at the workload's activity, with extracted wires. Over the whole workload run, whose first 331 us load coefficients over the ring with capture off, the block reads 42.3 mW (base) and 42.7 mW (final), against 89.2 and 89.6 mW in 1.1, because the macros and the large register groups are then behind closed gates.

Since release 1.2 each macro's clock pin is driven by its own clock gate (an ICGx8DC_ASAP7_75t_SL at the pin), whose enable is the macro's ce_in. A macro therefore gets a clock edge only in the cycles in which it is read or written: a bank in about 4% of the cycles on this workload, a coefficient macro in 9 to 11%. A chip-level power analysis that takes the block's netlist should take the macro clock pins' activity from simulation rather than from the clock. The gates' test enable is tied low, so in scan shift and test mode, too, a macro is clocked only when its access registers set ce_in. The macros are on no scan chain.

Changes from release 1.5
------------------------

Every layout is new, built from sources that carry RECORD_MISSES and two mends of the register ring (interface document, Node behaviour and Where requests meet), so ID reads fix level 2: 0x5A524521 and 0x5A524522 (Layouts and ID, above). The metal-fix layouts of 1.5 (lewisia_zre_eco1, lewisia_zre_final_eco1) are replaced by the revisions' own layouts, and both fast grades now have RECORD_MISSES too. Pins, outline and abstract are unchanged, and every abstract is still 1.2's. Netlists, timing views and port timing are new, so a chip that took the 1.5 views should check its port paths to this block again with the new ones (runs/ring_mends.rst).

Worst slack of each port group at 1.2288 GHz in the recording run, setup at SS and hold at FF in ps (``scripts/port_slack.py``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Base
     - Final
   * - cap_* in
     - 112.7 / 19.4
     - 145.9 / 37.4
   * - trig_valid, trig_data in
     - 80.5 / 37.5
     - 83.3 / 37.1
   * - trig_ready out
     - 115.2 / 118.7
     - 146.3 / 101.3
   * - rep0_tready, rep1_tready in
     - 37.9 / 32.1
     - 31.6 / 35.4
   * - rep0_*, rep1_* out
     - 214.1 / 64.2
     - 265.9 / 45.6
   * - ring_in_* in
     - 5387.5 / 33.3
     - 5423.0 / 37.9
   * - ring_out_* out
     - 5568.9 / 49.3
     - 5622.5 / 63.4
   * - scan_in in
     - 87.6 / 33.5
     - 172.4 / 32.3
   * - scan_out out
     - 55.6 / 67.1
     - 117.4 / 59.6

Changes from release 1.4
------------------------

The final revision's fast grade is new (above). Nothing changes for the five configurations of 1.4: their RTL, netlists, layouts, abstracts and timing views are those of 1.4, built from the same sources (runs/release_1_5.rst compares the final DEFs byte for byte).

Changes from release 1.3
------------------------

The fast grade is new (above). Nothing changes for the four configurations of 1.3: their RTL, netlists, layouts, abstracts and timing views are those of 1.3, built from the same sources (runs/release_1_4.rst compares the final DEFs byte for byte). The constraints now take the clk period from one file for each grade, which reads as the same constraints for the 1.2288 GHz grade.

Changes from release 1.2
------------------------

Nothing changes at the pins: the abstracts of 1.3 are byte for byte those of 1.2 (and 1.1) for every revision, the metal fixes included. The function, the register map, the ID values and the latencies of the base and final revisions are unchanged. Metal fix 1 of each is new (above).

The netlists change. Each revision holds 1,239 spare cells in 21 clusters (instances spareNN_*, specification, Spare cells): 84 scan flip-flops on the clock trees and scan chains, 945 gates with their inputs tied low through 210 TIELOx1 cells, outputs open. The chains are four or five flip-flops longer (clk) and 8 or 16 longer (ring_clk). The clk tree has one delay buffer ahead of its root instead of two, so its mean arrival at SS is 288.3 ps in the base and 293.1 ps in the final revision (325.7 and 317.1 ps in 1.2), still within the 270 to 350 ps window that the neighbours are balanced to. Clock-to-output in the timing views is 25 to 40 ps shorter. A chip that balanced its tree to the 1.2 views should check its port paths to this block again with the 1.3 views.

Worst slack of each port group at SS (setup) and FF (hold), from sign-off of the recording run of 1.3 (``scripts/port_slack.py``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Base 1.2
     - Base 1.3
     - Final 1.2
     - Final 1.3
   * - cap_* in, setup / hold (ps)
     - 135.3 / 35.5
     - 132.0 / 31.0
     - 117.0 / 42.5
     - 151.3 / 35.0
   * - trig_valid, trig_data in
     - 75.3 / 31.3
     - 72.3 / 32.7
     - 64.7 / 38.5
     - 77.1 / 32.9
   * - trig_ready out
     - 139.4 / 117.7
     - 131.1 / 117.9
     - 124.3 / 111.0
     - 126.0 / 116.6
   * - rep0_tready, rep1_tready in
     - 38.1 / 35.0
     - 38.9 / 38.2
     - 34.7 / 40.7
     - 41.2 / 36.5
   * - rep0_*, rep1_* out
     - 198.3 / 69.0
     - 233.6 / 51.6
     - 248.0 / 47.3
     - 255.4 / 50.4
   * - ring_in_* in
     - 5568.5 / 33.0
     - 5596.0 / 35.4
     - 5592.8 / 23.9
     - 5545.4 / 27.8
   * - ring_out_* out
     - 5467.1 / 54.6
     - 5481.2 / 53.6
     - 5497.4 / 60.2
     - 5490.2 / 62.4
   * - scan_in in
     - 89.0 / 23.2
     - 123.2 / 37.5
     - 129.4 / 34.9
     - 104.8 / 29.2
   * - scan_out out
     - 70.4 / 63.9
     - 80.5 / 71.4
     - 111.9 / 60.2
     - 54.2 / 55.1

The largest loss is the final revision's scan outputs (57.7 ps of setup), still at 54.2 ps: the last flip-flop of a chain moved with the new placement. Every port keeps at least 38 ps of setup and 27 ps of hold. The fixed revisions keep their parent's ports within 4.5 ps (same run, same script): their clock tree and port paths are the parent's, and only the rerouted neighbours' wires differ.

.. list-table:: Port slack of the fixed revisions, setup / hold (ps)
   :header-rows: 1
   :widths: 28 36 36

   * - Ports
     - Base, metal fix 1
     - Final, metal fix 1
   * - cap_* in
     - 133.6 / 31.1
     - 149.2 / 34.0
   * - trig_valid, trig_data in
     - 74.2 / 32.8
     - 74.1 / 31.9
   * - trig_ready out
     - 127.9 / 118.6
     - 127.2 / 117.7
   * - rep0_tready, rep1_tready in
     - 40.7 / 38.1
     - 38.5 / 35.5
   * - rep0_*, rep1_* out
     - 231.6 / 51.7
     - 256.8 / 51.4
   * - ring_in_* in
     - 5596.0 / 34.8
     - 5545.5 / 28.0
   * - ring_out_* out
     - 5481.1 / 54.2
     - 5485.7 / 62.2
   * - scan_in in
     - 125.5 / 37.5
     - 103.3 / 28.2
   * - scan_out out
     - 78.2 / 71.4
     - 51.9 / 56.0

Changes from release 1.1
------------------------

Nothing changes at the pins. The abstracts of 1.2 are byte for byte those of 1.1 for both revisions, and every signal pin now stands FIXED in the DEF. The function, the register map, the ID values, the latencies and the reset lengths are unchanged.

The netlists change. Each SRAM wrapper holds a clock gate (u_clock_gate) in front of its macro, and 13 more register clock gates sit in the history (u_bankN.u_write_gate, u_pair_gate, u_return_gate), the capture unit (u_tag_gate) and each output FIFO (u_stream_out.u_memory_gate). Register names are those of 1.1. The registers behind the new gates take the same values in every cycle as before, but for the bank write data registers, which now hold the last written word instead of following the write bus.

The clock's mean arrival at SS is 325.7 ps in the base and 317.1 ps in the final revision (309.5 and 322.2 ps in 1.1), still within the 270 to 350 ps window. The port budgets count from the register nearest the mean, which in the base now sits behind a resampler's gate, so input paths read less setup slack than in 1.1. Worst slack of each port group at SS (setup) and FF (hold), from sign-off:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Base 1.1
     - Base 1.2
     - Final 1.1
     - Final 1.2
   * - cap_* in, setup / hold (ps)
     - 129.6 / 35.2
     - 135.3 / 35.5
     - 140.3 / 35.6
     - 117.0 / 42.5
   * - trig_valid, trig_data in
     - 102.3 / 23.0
     - 75.3 / 31.3
     - 73.9 / 28.7
     - 64.7 / 38.5
   * - trig_ready out
     - 138.9 / 110.8
     - 139.4 / 117.7
     - 156.2 / 112.7
     - 124.3 / 111.0
   * - rep0_tready, rep1_tready in
     - 63.0 / 34.1
     - 38.1 / 35.0
     - 34.0 / 44.6
     - 34.7 / 40.7
   * - rep0_*, rep1_* out
     - 243.4 / 49.0
     - 198.3 / 69.0
     - 247.5 / 47.6
     - 248.0 / 47.3
   * - ring_in_* in
     - 5588.7 / 27.6
     - 5568.5 / 33.0
     - 5631.9 / 26.9
     - 5592.8 / 23.9
   * - ring_out_* out
     - 5557.4 / 73.1
     - 5467.1 / 54.6
     - 5638.9 / 66.8
     - 5497.4 / 60.2
   * - scan_in in
     - 86.7 / 24.5
     - 89.0 / 23.2
     - 150.1 / 28.8
     - 129.4 / 34.9
   * - scan_out out
     - 61.7 / 62.7
     - 70.4 / 63.9
     - 98.6 / 56.8
     - 111.9 / 60.2

The largest losses are at the base's trig_* and rep*_tready inputs (27 and 25 ps) and its replay outputs (45 ps). The reference register arrives 17.6 ps later at SS than 1.1's, which the inputs lose directly, and which tightened the outputs' hold at FF, so the layout's hold repair put a delay buffer on replay output paths (about 40 ps at SS). Every port keeps at least 34 ps of setup and 23 ps of hold.

Changes from release 1.0
------------------------

Nothing changes at the pins. Every pin keeps the layer and shape of release 1.0, because both floorplans place the pins from a table made from the 1.0 layout, and the abstracts of 1.1 are byte for byte those of 1.0 for both revisions. The function, the register map, the ID values and the reset lengths are unchanged.

The netlists change. Four arrays of registers are now packed vectors, and their registers are named by one index over the vector, in which row k holds the bits from W x k up: tag_index in each channel (W = 3, so row 1, bit 2 is u_channel0.tag_index[5]), word_buffer in each channel (W = 128), and u_ring.pending_address and u_ring.pending_data (W = 16 and 32, row 0 for the first stage). In 1.0 they had two indexes. A chip-level ECO or a simulation that names these registers must use the new names. Synthesis and layout were run again, so cell and net names differ throughout.

The timing views and SDC change with the new layouts. Worst slack of each port group at SS (setup) and FF (hold), from sign-off:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Base 1.0
     - Base 1.1
     - Final 1.0
     - Final 1.1
   * - cap_* in, setup / hold (ps)
     - 153.0 / 10.5
     - 129.6 / 35.2
     - 152.5 / 14.0
     - 140.3 / 35.6
   * - trig_valid, trig_data in
     - 91.2 / 2.8
     - 102.3 / 23.0
     - 91.1 / 16.5
     - 73.9 / 28.7
   * - trig_ready out
     - 115.2 / 128.2
     - 138.9 / 110.8
     - 114.6 / 126.0
     - 156.2 / 112.7
   * - rep0_tready, rep1_tready in
     - 83.6 / 8.0
     - 63.0 / 34.1
     - 78.5 / 14.5
     - 34.0 / 44.6
   * - rep0_*, rep1_* out
     - 215.5 / 61.2
     - 243.4 / 49.0
     - 232.2 / 56.0
     - 247.5 / 47.6
   * - ring_in_* in
     - 5624.9 / 11.8
     - 5588.7 / 27.6
     - 5601.2 / 30.3
     - 5631.9 / 26.9
   * - ring_out_* out
     - 5485.2 / 64.0
     - 5557.4 / 73.1
     - 5491.1 / 64.1
     - 5638.9 / 66.8
   * - scan_in in
     - 129.1 / 10.4
     - 86.7 / 24.5
     - 71.4 / 13.3
     - 150.1 / 28.8
   * - scan_out out
     - 40.0 / 64.8
     - 61.7 / 62.7
     - 65.2 / 57.6
     - 98.6 / 56.8

The clock's mean arrival at SS is 309.5 ps in the base and 322.2 ps in the final revision (297.8 and 301.5 ps in 1.0), still within the 270 to 350 ps window that the neighbours are balanced to. A chip that balanced its tree to the 1.0 views should check its port paths to this block again with the 1.1 views.

Hand-off views
--------------

The block is flat, so its timing is signed off on the flat layout with extracted parasitics, and no timing across a hierarchy of hardened partitions applies. ``make handoff`` collects the views of every configuration, each from its signed-off layout, into build/handoff/base, build/handoff/final, build/handoff/fast and build/handoff/final_fast. make signoff builds them too. Both fast grades' constraints and timing views are at their own period of 678.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - lewisia_zre.gds
     - Layout, cells as instances of the kit's cells
   * - lewisia_zre.lef
     - Abstract: outline, pins, obstructions
   * - lewisia_zre_SS.lib, _TT.lib, _FF.lib
     - Timing views, each written in a session with only its own corner loaded
   * - lewisia_zre.v
     - Final netlist without the physical-only cells (fillers and tap cells), for timing and simulation
   * - lewisia_zre_physical.v
     - Final netlist with the physical-only cells and supply connections, for the chip's LVS
   * - lewisia_zre_SS.spef, _TT.spef, _FF.spef
     - Extracted parasitics of each corner that sign-off timed
   * - lewisia_zre.func.sdc, lewisia_zre.shift.sdc
     - Constraints of each mode, written flat from the built tree: port delays refer to the clock pin of the register whose arrival is nearest the mean (``-reference_pin``)
   * - manifest.txt
     - Revision, commit, the sign-off verdict of the layout and the checksum of every file. It is written only if the final DEF and GDS are the ones that sign-off judged

The timing views are written without the input driving cell of the block's SDC, so the chip's own drivers are counted once, at the top. Clock-to-output in them includes the block's clock tree (about 290 ps of mean insertion at SS since release 1.3), and the clk port drives a single BUFx2, the delay buffer at the root of the tree.

make signoff reads the views back. The abstract must have the die's size and every pin of the final DEF on the same edge, layer and shape, every pin must stand where the pin assignment table puts it, and every other configuration's abstract must equal the base's in outline and pins. The GDS top cell must span the die. Each timing view is then read with the abstract into a small top that holds the block alone, with the sign-off's own port delays, loads and driving cells, and each port's worst setup slack there must lie within 40 ps of the flat sign-off's at the same corner. The views carry no on-chip variation, while sign-off derates the block's part of each port path by 5%: up to about 450 ps of logic from or to the port and up to 350 ps of clock latency, so a view may read up to 0.05 x (450 + 350) = 40 ps more slack than the flat layout. The two reset inputs are under a delay limit rather than a clock arc, so the small top cannot time them as sign-off does, and the read-back names and skips them.
