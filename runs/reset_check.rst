Four-state reset check
======================

``checks/reset_x_tb.sv`` holds both resets at their minimum lengths (32 clk and 4 ring_clk cycles) from an unknown state, with every input at 0, then samples trig_ready, rep0_tvalid, rep1_tvalid and ring_out_valid at each clk cycle for 200 cycles and fails on any unknown value. ``make reset-check NETLIST=...`` runs it in the four-state simulator on a netlist with the kit's cell models. CI runs it on the placed netlist of the CI subset.

On the RTL the check is weak, because an ``if`` on an unknown condition takes its ``else`` branch in four-state simulation, so an unreset state register can still settle. On a netlist the cell models carry the unknown value through, which is why the check runs there.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Commit
     - Result
   * - Synthesized netlist
     - 94b6a4c (RTL), check at 01281a2
     - passed
   * - Placed netlist of the CI subset
     - same
     - passed
   * - Synthesized netlist of a copy whose channel state register is not reset (bad input)
     - same
     - FAILED, 200 unknown samples (rep0_tvalid and rep1_tvalid unknown in every cycle)

The bad input was made by changing ``state <= IDLE`` in the reset branch of the channel to ``state <= state`` in a copy of the RTL under build/. The same copy passed the check on the RTL, which is what showed that the RTL run is too optimistic.
