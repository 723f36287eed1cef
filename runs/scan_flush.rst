Scan flush
==========

``checks/scan_flush_tb.sv`` puts the block in shift mode (scan_en and test_mode at 1, both clocks at 10 ns), drives a random stream into each of the 16 scan inputs for 2,200 cycles and finds, for each chain, the delay and polarity at which scan_out repeats that stream. A chain passes when one delay up to 1,000 cycles fits every bit after the first pass, so a broken, short-circuited or merged chain fails. ``make scan-flush NETLIST=...`` runs it in the four-state simulator with the kit's cell models.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Commit
     - Result
   * - Placed netlist of the CI subset
     - 4f03f05 (flow), 94b6a4c (RTL)
     - passed: chains 0 to 13 of 663 flops, inverting; chain 14 of 664; chain 15 (ring_clk) of 468
   * - Routed netlist (build/layout/final.v, the layout of runs/layout_route.rst)
     - 4f03f05
     - passed, the same lengths
   * - Placed netlist with the SI pin of one flop of chain 15 tied to 0 (bad input)
     - same
     - FAILED, chain 15 shows no flush of any length

The lengths equal the floorplan check's count of the stitched chains. Chains of odd length invert, since each scan flop passes its inverted output to the next one. The flush runs from an unknown state, so it also shows that every chain clears itself within its length.
