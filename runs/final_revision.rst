Final revision: the IQ correction drop in the frozen outline
===========================================================

The final RTL drop adds IQ gain and phase correction with DC removal on each channel's output (Lewisia-ZRE interface, IQ correction). It was specified first, reviewed against the requirements and its plan alone (design review, rows D1 to D9), written as one patch (eco/final.patch: the new module zre_correction, the register file, the crossing, the ring node, the channel, the top, the testbench, its model and design.json), and implemented from RTL with the base revision's scripts in the base revision's outline, pins and macro places. This record covers what the layout needed beyond the base and the sign-off of both revisions from one clean checkout.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Final
     - Change
   * - Cells
     - 46,484
     - 50,896
     - +4,412 (+9.5%)
   * - Cell area (um2)
     - 6,745.7
     - 7,388.8
     - +643.1 (+9.5%)
   * - Flip-flops
     - 10,414
     - 11,114
     - +700
   * - Clock gates
     - 7
     - 9
     - +2

The specification expected about 48,000 cells for the base and about 8% more for the drop, 51,840. The drop adds 9.5%, a little over the estimate, and the final netlist stays under that figure. The correction unit's slowest stage after synthesis is its product stage, +23.9 ps at u_channel0.u_correction.product_i[26] with ideal clocks, where the whole design's worst is +6.1 ps in the resampler.

What the layout needed
----------------------

Pins. The pin placer follows the netlist's connections, and on the final netlist it moved 207 of 274 pins. The floorplan script now takes every signal pin's layer and shape from the base revision's floorplan DEF when it is given one (the final revision's make rule gives it), and checks that each macro lands where that DEF has it. On a copy of that DEF with one coefficient macro moved down by 0.56 um, the floorplan stage stopped with "u_channel0.u_resampler.u_coef_mem.u_macro at ( 61668 106560 ) is not where /tmp/fpbad/floorplan.def has it". The sign-off's frozen check then compares outline, pins and pin order with the base's final DEF and passes.

Bank channels. The final netlist places at 55.9% of the core where the base places at 51.1%, and the placer filled the bank channels as densely as the rest: 57.5% before hold repair against the base's 53%, and 63.1 to 64.9% after the hold repair trial, at the edge of the 65% budget (R9). The correction unit itself stays out of them: its registers are placed next to their channel's output registers in the east (means at x = 185 and 192 um). So the final revision caps the bank channels' density during global placement only. We tried six caps on the same netlist, each through the hold repair trial:

.. list-table:: Region densities after the hold repair trial, final netlist
   :header-rows: 1

   * - Cap
     - Bank channels
     - North strip, east strip, north-west
     - Floorplan check
   * - none
     - 63.1 to 64.9%
     - 61.7%, 62.2%, 62.2%
     - passes
   * - 50%
     - 32.1 to 33.4%
     - 66.7%, 67.4%, 67.3%
     - fails (strips)
   * - 70%
     - 42.3 to 43.1%
     - 64.6%, 65.4%, 65.2%
     - fails (strips)
   * - 80%
     - 53.2 to 55.5%
     - 63.7%, 64.3%, 64.3%
     - passes
   * - 85%
     - 56.2 to 57.9%
     - 63.1%, 63.9%, 63.8%
     - passes
   * - 90%
     - 58.4 to 59.9%
     - 62.6%, 63.3%, 63.3%
     - passes

The cap at 90% keeps the bank channels where the base has them after hold repair (58.4 to 60.2%) and leaves the strips the most room, so it is the setting (flow/setup.tcl). The legalizer takes the fixed end caps under a capped region for overlaps, so the cap is removed after global placement.

Correction placement. We also tried placing each correction unit's 223 registers in a region beside its channel's replay pins (35 um wide on the east edge, the pins' span and 12 um on each side tall, the bank channel cap kept). The placer took the region for a fence: the east strip emptied to 50.4%, and the cells that it turned out went north, so the north strip reached 67.4% and the north-west 70.4% after the hold repair trial, over their budget, and the floorplan check failed. Without the region the units sit where the data flow puts them, between each resampler and its output FIFO: in the make signoff layout u_channel1's correction registers average (197, 87) um, beside its FIFO at (206, 61), and u_channel0's average (175, 113), between its resampler in the north and its FIFO at (206, 78). Three of the 446 correction registers lie in bank channel 3: the tlast bits of the pipelines (limited_last and out_last of u_channel0, product_last of u_channel1), which follow the channel's record control.

Scan output budget. The first routed final layout missed one port budget at sign-off:

.. code-block:: text

   fail output_setup/func/SS: -0.00181 ns (at least 0), u_channel0.u_correction.gained_q[17]$_DFF_P_/QN to scan_out[11]

Chain 11 ends in u_channel0's correction unit, 200 um from its pin in the north-west, and the routed repair did not see the miss. It works on the layout SDC, which leaves scan_en free and gives the scan outputs a shift budget of 6 ns by set_max_delay, and that limit hides their functional budget of 40% of the clock outside. Pricing every net in the repair's extraction changed nothing (its worst stayed +18.5 ps), which showed that the constraints, not the wires, were the cause. The final revision's routed repair now works on the functional constraints. It then saw the path at -36.8 ps, repaired it, and the flow's own report after the fillers read setup +18.6 ps. The base revision's repair keeps the layout SDC, since its layout met the budget with it and changing it would change the base layout.

Results
-------

``make signoff`` with ``SIGNOFF_RECORD=1`` on a clean checkout of 10a226e built both revisions, base first, and recorded their figures in runs/signoff.csv. The layouts came out byte for byte those of the working runs above (the final DEFs' checksums are equal). Each revision's sign-off gave OPEN: every check passed except the register pairing of the RTL comparison, which is the 'tool:' row of runs/register_names.rst. Our own checks all passed on both revisions. The hand-off step failed on both, because the manifest script's layout list swallowed its folder argument; that is mended, and the release run below builds the views.

.. list-table:: make signoff, clean checkout of 10a226e
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Sign-off
     - OPEN (26 passed, rtl open)
     - OPEN (27 passed, rtl open)
   * - Setup, func SS / shift SS
     - +39.5 / +207.8 ps
     - +24.1 / +110.3 ps
   * - Hold, FF
     - +2.8 ps
     - +9.4 ps
   * - Synthesized cells
     - 46,484
     - 50,896
   * - Placed cells, cell area
     - 55,160, 8,324.9 um2
     - 60,105, 9,037.7 um2
   * - Utilization of the placed scan netlist
     - 51.1%
     - 55.9%
   * - Wire
     - 464,127 um
     - 490,680 um
   * - Clock at SS: insertion, mean, skew
     - 284.9 to 314.0 ps, 297.8 ps, 29.1 ps
     - 290.0 to 322.8 ps, 301.5 ps, 32.8 ps
   * - Clock at FF: insertion, skew
     - 163.3 to 190.2 ps, 26.9 ps
     - 165.8 to 190.2 ps, 24.4 ps
   * - SLVT share of the final layout
     - 9.6%
     - 12.1%
   * - Static drop VDD / VSS, power
     - 1.05% / 2.28%, 89.2 mW
     - 1.03% / 2.29%, 89.7 mW
   * - Coverage, lines / branches
     - 99.6% / 99.2%
     - 99.6% / 99.3%
   * - Mutants, all / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - Frozen outline, pins and pin order against the base
     - not applicable
     - 0 changes

The clock figures are our clock check's, the SLVT share and utilization the floorplan check's, the rest the sign-off's. The mutant draw of the final revision holds two mutants of the drop, both caught: a product bit of u_channel0's correction unit inverted (by trigger_queue) and the take stuck at 1 for the copy of b in u_channel1 (by correction).

.. list-table:: Region densities, floorplan check, make signoff
   :header-rows: 1

   * - Region
     - Base placed
     - Base hold trial
     - Base routed
     - Final placed
     - Final hold trial
     - Final routed
   * - Bank channels 0 to 3
     - 52.5 to 53.0%
     - 58.9 to 60.4%
     - 60.8 to 67.1%
     - 52.1 to 52.8%
     - 58.4 to 59.9%
     - 61.7 to 70.7%
   * - Coefficient channels
     - 52.5, 53.3%
     - 52.5, 53.3%
     - 54.4, 54.4%
     - 57.6, 59.0%
     - 57.6, 59.0%
     - 59.8, 60.8%
   * - North strip, east strip, north-west
     - 56.7, 57.3, 57.2%
     - 56.7, 57.3, 57.3%
     - 59.0, 58.5, 59.4%
     - 62.6, 63.3, 63.3%
     - 62.6, 63.3, 63.3%
     - 64.9, 64.5, 65.2%

The budget of 65% holds at placement with hold repair, as R9 defines it, in both revisions. The routed figures include the clock tree, routing repair and the ECO stage's buffers and are reported, not judged. Bank channel 2 of the final revision reaches 70.7% routed, against 67.1% in the base's worst channel.

Worst paths
-----------

The sign-off's timing tables give the worst endpoints. ``make layout-paths`` (flow/paths.tcl, scripts/path_summary.py) times the same layout on the sign-off's extracted wires and splits each path's time: launch and capture are the clock arrivals at the two registers, clk>out the start register's clock-to-output (or a macro's arc), cells the cell arcs, wires the wire delays, and derate what the 5% on-chip variation costs (the slack with the derates taken off, less the slack). The figures are in ps, from the release run. Our report reads the same slack as sign-off within 4 ps on register paths, and 0.2 ps at FF hold. On port paths it can differ, since the port budgets count from a register picked for its clock arrival nearest the mean, and our session picks another one (scan_out[13] below).

Base revision, func at SS:

.. code-block:: text

   sign-off slack  endpoint (start)
      39.5  u_channel0.u_resampler.product[0][57] (u_channel0.u_resampler.tap_coef[0][10])
      40.0  scan_out[13] (u_channel1.u_resampler.select_diff[0][2])
      40.1  u_channel1.u_resampler.product[1][55] (u_channel1.u_resampler.tap_coef[0][18])
      40.8  u_channel1.u_resampler.product[1][58] (u_channel1.u_resampler.tap_coef[0][18])
      41.1  u_channel1.u_resampler.product[1][65] (u_channel1.u_resampler.tap_coef[0][19])

     slack  launch capture clk>out   cells   wires stages  derate
      35.6   324.5   278.2    66.1   634.0     7.2     23    42.5  product[0][57]
      14.5   315.3   274.9    90.4   304.8    33.1      6    36.6  scan_out[13] (our reference register)

The worst register path is the resampler's 16 x 17 product, from the interpolated coefficient tap_coef through the partial product rows and a chain of full adders (FAx1, MAJx2) to the 33-bit product register. Cells take 634 ps of the 813.8 ps period and wires 7 ps, so the path is limited by its logic depth (23 stages). The derate costs 42.5 ps, more than the slack. Both clocks come through the resampler's clock gate, and the launch arrives 46 ps later than the capture's early, derated arrival. scan_out[13] is the last flop of chain 13 under the coefficient macros, whose output runs 200 um to its pin in the north-west: wires and the repair's inverter string (70.9 and 78.8 ps on two INVx1 and INVx2 stages) limit it.

Base revision, hold at FF and shift at SS:

.. code-block:: text

     slack  launch capture clk>out   cells   wires stages  derate
       2.6     0.0   196.1     0.7    36.2    11.8      2    20.6  u_trigger.input_data[32] (trig_data[32])   hold, sign-off +2.8
     207.0     0.0     0.0    98.2   468.7    10.7     13    27.5  u_ring.u_bridge.result_rdata[31] (u_ring.u_bridge.request_address[12])   shift, sign-off +207.8

The worst hold is a port path: trig_data[32] reaches its input register through the input buffer (36 ps of cells, 12 ps of wire) while the register's clock arrives 196 ps after the edge, against a minimum input delay of 0 ps at the mean arrival. The derate costs 20.6 ps of the margin. The worst shift path is the register crossing's answer (ring_clk to clk), timed under its delay limit without clock latency: 469 ps of cells in the register file's read multiplexer.

Final revision, func at SS:

.. code-block:: text

   sign-off slack  endpoint (start)
      24.1  u_channel0.u_resampler.product[1][30] (u_channel0.u_resampler.tap_coef[0][18])

     slack  launch capture clk>out   cells   wires stages  derate
      23.9   320.2   275.8    51.2   668.6     5.5     25    38.3  u_channel0.u_resampler.product[1][30]
      26.6   320.7   275.6    53.6   661.4     6.2     24    38.1  u_channel0.u_resampler.product[0][62]
      26.7   320.2   275.9    51.2   668.0     3.6     25    38.1  u_channel0.u_resampler.product[1][25]
      26.9   338.4   283.6    74.1   613.4     4.0     20    51.1  u_channel0.u_correction.product_q[27] (u_channel0.copy_b[4])
      27.4   320.2   275.9    51.2   666.2     3.6     24    38.1  u_channel0.u_resampler.product[1][26]

The same resampler product limits the final revision, 15 ps closer to the period than in the base, with 669 ps of cells in 25 stages and 5.5 ps of wire. The correction unit's worst is its product stage, b * Q from the channel's copy of b, fourth at +26.9 ps: 613 ps of cells, and the largest derate of the five (51.1 ps), because its clock gate puts the launch 55 ps after the capture.

Final revision, hold at FF and shift at SS:

.. code-block:: text

     slack  launch capture clk>out   cells   wires stages  derate
       9.4   166.8   191.9    29.8     0.0     0.0      0     5.1  u_channel1.event_time[2] (u_channel1.event_time[0])   hold, sign-off +9.4
     104.2     0.0     0.0   111.6   555.6    12.3     15    32.4  u_ring.u_bridge.result_rdata[6] (u_ring.u_bridge.request_address[12])   shift, sign-off +110.3

The worst hold is a scan hop with no cell between QN and SI, limited by 25 ps of clock skew between the two flops against 30 ps of clock-to-output. The trigger inputs of the base's worst hold are not among the five worst here, so they read +10.4 ps or more. The shift path is the same answer path, 87 ps longer than in the base, because the register file's read multiplexer now also selects the eight correction terms.

Release run
-----------

Release 1.0 is commit c4b957d. ``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of it passed 20 of its 22 steps and gave the same figures as the run at 10a226e above, with the same final DEFs, so runs/signoff.csv did not change. The two steps that failed are the two sign-offs, each OPEN on the RTL comparison's tool row alone:

.. code-block:: text

   signoff/lewisia_zre.toml: SIGNOFF OPEN lewisia_zre (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff/lewisia_zre_final.toml: SIGNOFF OPEN lewisia_zre_final (not signed off): 27 passed; open: rtl; not applicable: lock, antenna, rebuilt, levels, faults, record
   commit c4b957d
   20 passed, 2 failed

The hand-off views of both revisions were built into build/handoff/base and build/handoff/final with their manifests, and read back. Lock is not applicable in a checkout outside the project's folder, where no locked copy lies beside it, and record is not applicable in a recording run. The release bars (``signoff run --release``) were run on both configurations after make signoff, on the same build:

.. code-block:: text

   signoff run signoff/lewisia_zre.toml --release --out build/signoff/release
   FAIL  rtl          5 of 6 items passed, 938 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL lewisia_zre (not signed off): 27 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff run signoff/lewisia_zre_final.toml --release --out build/final/signoff/release
   FAIL  rtl          5 of 6 items passed, 1182 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL lewisia_zre_final (not signed off): 28 passed; failed: rtl; not applicable: lock, antenna, rebuilt, levels, faults

At a release nothing may stay open, so the RTL comparison's tool row counts as a failure there, and it is the only one in both runs. The record check passes against the recorded figures. Checks that were not applicable: lock (no locked copy beside the clean checkout), frozen in the base (nothing frozen), antenna (the kit has no antenna rules), rebuilt (no committed view is compared with a rebuilt one, since no view is committed), levels (one flat level) and faults (none listed).

Read-back of the views
----------------------

The read-back (checks/views_check.py, checks/views_timing.py, ``make views-check``) passed on both revisions in that run: the abstract has the die's size and all 274 signal pins of the final DEF (100 west, 70 east, 104 north) with their layer and shape, the GDS top cell spans the die, the final revision's abstract equals the base's, and every port but the two resets times within 40 ps of the flat sign-off at each corner (largest difference 26.9 ps at SS, 17.8 at TT, 13.9 at FF for the base). Each part was seen to fail on a damaged view:

.. code-block:: text

   # the final revision's abstract against the base's of the session before (pins placed on the old netlist)
   FAIL 206 pins differ from build/layout/views/lewisia_zre.lef: clk, rep0_tdata[0], ...
   # one pin shape moved 0.2 um in a copy of the abstract
   FAIL pin cap_tdata[0]: abstract [('M6', (0, 91208, 69, 91240))], final DEF [('M6', (0, 91008, 69, 91040))]
   # a shape outside the die added to a copy of the GDS
   FAIL GDS top cell lewisia_zre spans [0, 0, 220000, 155520] nm, die [0, 0, 216864, 155520] nm
   # 100 ps added to the setup table of trig_data[45] in a copy of the SS view
   FAIL trig_data[45]: 0.0307 ns in the top, 0.0984 ns in sign-off

Not checked
-----------

- The RTL comparison's register pairing (open, 'tool:' row), with our equivalence run standing in.
- The correction unit is not confined to a region (see above), and three of its registers lie in bank channel 3.
- The flow's own timing reports after the fillers (reports/final_*.rpt) read their constraints before the extracted wires, so their port budgets can refer to another register than sign-off's. The worst-path reports and the hand-off SDC now read the wires first. The routed repair of the base revision keeps its order, since changing it would change the base layout.
- The reset inputs are left out of the timing read-back, since the views carry their delay limit as no clock arc.
