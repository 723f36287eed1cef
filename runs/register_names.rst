Register names for the RTL comparison
=====================================

The base revision was first signed off with a ``[[retimed]]`` entry over ``u_channel0.u_resampler.*`` and ``u_channel1.u_resampler.*``. Nothing was retimed there. Synthesis had named the bits of the resampler's unpacked arrays by element (``acc[0][5]``, ``product[1][0][12]``), while the sign-off's RTL read flattens the same arrays (``acc[5]``, ``product[1][12]``), so about 1,000 registers found no partner by name and the entry let what they feed rest on random runs. This record covers the naming fix, what the comparison still cannot pair, and the base layout that the new netlist gives. The RTL did not change.

Cause and fix
-------------

Synthesis now reads the RTL with ``-arrays bits`` (tools/synth.tcl), which names the bits of unpacked arrays as a Yosys read does: memories by first index and bit, other arrays counted over the whole array. The resampler's arrays then carry the RTL read's names, and the entry is gone from the sign-off configuration.

.. list-table:: Points of the RTL comparison not proved (points.txt of the rtl check)
   :header-rows: 1

   * - Netlist
     - Unpaired or only on one side
     - Differ
     - Undecided (random runs)
     - Check
   * - Names by element, with the ``[[retimed]]`` entry (the base layout signed off before this change)
     - 952
     - 0
     - 64
     - pass
   * - Names as the RTL read gives them (``-arrays bits``), no entry
     - 6
     - 30
     - 303
     - open (tool row)

The 303 undecided registers are the outputs of the resampler's multipliers (``product``, 232 bits) and coefficient interpolation (``scale_delta``, 64 bits) and a few bits behind them. The comparison leaves restructured multipliers to its random runs by design, and ``-provable`` in synthesis did not change their number (303 in a trial run).

What still does not pair
------------------------

One array does not pair: ``tag_index`` in zre_channel, sixteen 3-bit rows written and read at constant indexes. Both the sign-off's RTL read and synthesis join its rows into two 24-bit rows, ``tag_index[0]`` and ``tag_index[1]``, but not in the same order. Synthesis warns that another tool may join or add rows of this array, and of three more arrays, which did pair (runs/release_1_1.rst). The rtl check reports:

.. code-block:: text

   fail registers: 30 of 10538 registers' next states differ from the RTL: u_channel0.tag_index[1][0],
     u_channel0.tag_index[1][1], u_channel0.tag_index[1][2], u_channel1.tag_index[1][0], u_channel1.tag_index[1][1] and 25 more
   note: 6 registers of the final netlist have no partner: u_channel0.tag_index[0][3], u_channel0.tag_index[0][4],
     u_channel0.tag_index[0][5], u_channel1.tag_index[0][3], u_channel1.tag_index[0][4] and 1 more

The other 24 differing registers are ``tag_present`` and ``tag_block``, whose inputs come from those rows. A packed vector in the RTL would avoid the join, but the base RTL is frozen. We tried naming the registers after a list from our own plain Yosys read of the RTL (``set_register_policy -like``): the join then came out differently again, and 94 registers differed, with 48 of the RTL and 54 of the netlist unpaired, so the list was dropped. The row joining of the comparison's own read cannot be foretold by synthesis, so the item stands in signoff/pending as a 'tool:' row for both revisions. Our own equivalence run (eqcheck, ``make equiv``) proves the final netlist of each revision equal to its RTL with registers free, and make signoff runs it for both (base: "Verdict: EQUIVALENT" on build/layout/final.v of the layout below).

To see the stand-in fail, we swapped one AND2x2 for an OR2x2 (instance _050579_) in a copy of the base's final netlist. ``make equiv`` on the copy ended with "Verdict: INCONCLUSIVE (exit 2)", 1,608 registers without partner, and failed, since only exit 0 passes.

The new names also moved two register names that a crossing entry used: synthesis now names the answer registers of the register crossing after the crossing's output ports that copy them (``u_ring.u_bridge.result_rdata``, ``result_status``, where the RTL writes ``ack_rdata`` and ``ack_status``). The first sign-off run on the new netlist failed crossings on them, and the qualified entry now names ``result_*``; ``--only crossings`` then passed 5 of 5.

The base layout
---------------

Synthesis with the new names gives 46,484 cells and 6,745.7 um2 (was 45,962 and 6,770.3), with the same 10,414 flip-flops. The pin placer follows the netlist's connections, so 206 of the 274 signal pins moved against the layout signed off at 5d20555. Those pins were never handed off, and the final revision takes its pins from this base layout. The other layout scripts treat the base as before: the settings that the final revision added (the bank channel cap, the pins taken from a floorplan, the constraints of the routed repair) are off in the base revision.

A whole sign-off of the rebuilt base layout, run from the working tree once the names were committed and before the final revision's flow settings were, gave OPEN for rtl and failed crossings and record, with every other check passing: setup +39.5 ps (func SS), hold +2.8 ps (FF), static drop 2.28% (VSS), 464,127 um of wire against the recorded 476,419 um (2.6%, so record failed until the figures were recorded again). The figures of the base revision that stand are those of make signoff (runs/final_revision.rst, Results).

Hold at FF fell from +7.9 to +2.8 ps with the new netlist. The flow's hold margin was not raised, since that would change the base flow for a reason other than the names. A flat top reads block hold a few ps worse, so the integration notes name this margin.
