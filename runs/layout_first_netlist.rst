First placement of the full netlist
===================================

Run ``make layout`` on the synthesized netlist of the RTL at commit 9e2078e (TAPS_PER_CYCLE = 2, 45,962 cells, 10,414 flip-flops). The flow ran on eight threads, from the netlist to the reports in 65 s, and the CI subset (``make layout-ci``, four threads) in 38 s. Both thread counts gave the same placed DEF, byte for byte, and two CI runs gave the same DEF too.

Outline
-------

The flop swap turns 10,414 DFFHQN flops into SDFH, which brings the standard cell area from 6,770 to 7,530 um2. At 51% of the core left by the macros (17,460 um2) the core is 32,137 um2, and at 1.4:1 it comes to 212.54 x 151.20 um on the row and track grid. That is 1,360 um2 less than the plan's estimate, because the netlist has fewer flops than estimated.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 212.54 x 151.20 um, aspect 1.41
   * - Scan netlist utilization
     - 51.3% (7,530 um2)
   * - Utilization after placement and repair
     - 53.7% (7,884 um2)
   * - Bank band
     - 163.28 x 84.00 um, four pair channels of 7.34 um
   * - Coefficient pairs
     - from x = 61.67 um to the east edge, channels of 10.0 um
   * - Strip between band and coefficient pairs
     - 20.40 um

Results
-------

Timing is at SS with the functional SDC (5% OCV, 25 ps setup uncertainty), ideal clocks and wires estimated from placement. Setup WNS is +8.2 ps and TNS 0. Hold WNS is -6.4 ps before any hold repair. Global routing ends with no overflow at 20.3% usage. The static drop with inputs toggling at 0.2 per cycle is 2.78% on VDD and 2.61% on VSS.

.. list-table:: Paths within 50 ps of the clock, by unit
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst slack (ps)
     - Worst endpoint
   * - u_channel0
     - 113
     - 12.8
     - u_resampler.coef_rdata[7]
   * - u_channel1
     - 76
     - 8.2
     - product[28]

The region densities come from the floorplan check, after placement and again after a hold repair trial at both corners (2,247 hold buffers). The final drop adds about 8% logic outside the bank band, so the strips' budget is 65% less that logic spread over their rows.

.. list-table:: Region densities
   :header-rows: 1

   * - Region
     - Placed
     - With hold repair
     - Budget
   * - Bank channels 0 to 3
     - 54.0, 55.1, 53.2, 52.6%
     - 61.3, 63.2, 60.9, 59.9%
     - 65%
   * - Coefficient channels 0 and 1
     - 52.9, 52.1%
     - 53.1, 52.1%
     - 65%
   * - North strip
     - 56.9%
     - 57.0%
     - 59.7%
   * - East strip
     - 57.6%
     - 57.6%
     - 59.7%
   * - North-west
     - 57.5%
     - 57.8%
     - 59.7%

The early sign-off run on the CI subset's DEF passed the taps, constraints and exceptions, and failed ``sdc`` on the scan ports in the functional mode (scan_in and scan_out had delays of 0 ns there and no port budget in the limits), which it judges only once the chains are stitched. The scan ports now keep 40% of their chain's clock outside in func, in the configuration and the functional constraints (commit 038f6e4). The early run then passes lock, placement (taps), sdc (21 of 21), constrained and exceptions, and ``make layout`` at that commit gives setup WNS +8.6 ps, TNS 0, hold WNS -6.4 ps and no overflow.

What changed
------------

The first settings placed without the placer's own repair, used a grid of 10.8 um straps on M5 and M6 and 21.6 um above, 7 um bank channels and halos of 0.54 um and 1.08 um, and let the placer aim at 62% density. Each row below adds one change, all on this netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Static drop VDD
     - Densest bank channel, with hold repair
     - Densest strip, placed
   * - First settings
     - -160.8
     - 17.7%
     - 68.5%
     - 59.1%
   * - Placer repairs late paths
     - +18.2
     - 15.6%
     - 70.8%
     - 58.8%
   * - Straps of 2.7 um on M5, 5.4 um on M6 and M7, 10.8 um on M8 and M9
     - -29.0
     - 2.35%
     - 71.4%
     - 60.4%
   * - Hold room, derived channels, smaller halos, density 55% capped at 57%
     - +8.2
     - 2.78%
     - 63.2%
     - 57.6%

Without its own buffering and sizing the placer left 1,845 late endpoints, most of them in the resamplers and on the register crossing, and the slew and load repair after it does not mend timing. With it, the cell area grows by 4.6% during placement, which the scan netlist utilization does not count.

The drop is set by the single-cut via stacks between the M1 and M2 rails and the M5 straps, not by the upper mesh. Rebuilding only the grid on the final placement, the drop at SS was 15.2% with 10.8 um between M5 straps, 9.3% with 5.4 um and 6.1% with 2.7 um, while M7, M8 and M9 at twice their density brought it only to 12.0%. The worst spot lies in the east strip and under the coefficient pairs, where the resamplers' multipliers sit.

Hold repair puts most of its buffers next to the bank inputs, which need 50 ps at the fast corner, and the placer had already filled the bank channels to its own density by then. A placement blockage down the middle of each pair channel now keeps 10% of it free until the hold step, and the bank channels are derived from the logic one net away from the macro pins (seen through the inverters that drive them) plus five hold buffers an input. The room that the placer makes for crowded routes raises its density there, so a cap holds it at 57%.

Checks
------

The floorplan check passes on the placed DEF and on the hold trial. To show that it fails on a bad input, one bank was turned from MY to R0, the corner coefficient macro moved 0.45 um off the east edge, and a cap_tdata pin moved inside the die:

.. code-block:: text

   FAIL bank pair 0 faces away (R0, R0)
   FAIL coefficient pairs do not reach the east edge
   FAIL 268 cells inside macro keep-outs
   FAIL 1 pins off their edge or layer, such as {cap_tdata[5] (inside, M4)}
   floorplan check: 4 failures

Not checked yet
---------------

The clock tree, routing, the final static drop with the workload's activity at the typical corner, and the scan chains' shift timing. The hold trial runs on ideal clocks, so the hold buffers after the tree may differ in number and place.
