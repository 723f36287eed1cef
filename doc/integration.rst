Lewisia-ZRE integration notes
=============================

These notes are for the chip team that places ``lewisia_zre`` beside the capture front end, the trigger sources, the zoom FFT engines and the register ring.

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

Budgets count from the mean clock arrival at the registers. The neighbours on clk are balanced to the same insertion delay (at most 350 ps), and this block keeps its mean arrival at SS within 270 to 350 ps, so the difference between the two ends of a port path stays within the skew that the budgets allow. Every input is assumed driven by a BUFx4_ASAP7_75t_R and every output loaded with 5 fF. The minimum input and output delay is 0 ps, so a neighbour's output must hold for the port's hold requirement on its own.

rst_n and ring_rst_n are asynchronous and are synchronized inside. Give rst_n at least 32 clk cycles and ring_rst_n at least 4 ring_clk cycles.

Using the block
---------------

A typical start-up over the ring:

1. Release both resets. Read ID (0x0000) until the answer is OK, since the ring answers RETRY while the clk domain is still in reset.
2. With both channels disabled, load the coefficient and difference memories of each channel (0x1000 onwards), then write OFFSET, STEP and LENGTH of each channel.
3. Write TIME_LOAD and set CTRL to enable capture and the channels. The capture front end then sends a time mark (cap_tuser) with the sample that takes TIME_LOAD, and the trigger sources count from the same mark.
4. Events are accepted on trig_* and records leave on rep0_* and rep1_*.

To change coefficients later, clear the channel's enable bit and poll STATUS until the channel is idle. A coefficient access to an enabled or busy channel is refused with status ERROR.

Accesses to this block must be at least 16 ring_clk cycles apart, and the ring master must leave the two slots 6 and 7 cycles after each request header to this block empty, so that the answer can take the slots 8 and 9 cycles after it.

Supplies
--------

VDD and VSS are the M8 and M9 straps of the block's mesh, 10.8 um apart on each layer. The static drop was signed off with a bump every 50 um on each rail, the rails staggered by 25 um, each bump's 16 um pad joining the M9 straps of its rail beneath it (1.04% on VDD and 2.26% on VSS at 89.5 mW). A sparser bump map over the block needs a new drop analysis.

Hand-off views
--------------

The block is flat, so its timing is signed off on the flat layout with extracted parasitics, and no timing across a hierarchy of hardened partitions applies. The hand-off views are the GDS, the LEF abstract, Liberty timing views for the SS, TT and FF corners (each written in a session with only its own corner loaded), the final netlist, SPEF and the SDC of both modes. ``make layout-views`` writes the abstract and the timing views into build/layout/views, and ``make layout-final`` the rest into build/layout (lewisia_zre.gds, final.v, final.spef).

The timing views are written without the input driving cell of the block's SDC, so the chip's own drivers are counted once, at the top. Clock-to-output in them includes the block's clock tree (about 300 ps of insertion at SS), and the clk port drives a single BUFx2, the first of two delay buffers at the root of the tree. The final netlist holds the fillers and tap cells, which carry no logic.
