Fast grade of the final revision
================================

Configuration lewisia_zre_final_fast runs the final revision's function at 1.47456 GHz (678.1 ps) in the base's outline and pins (specification, Fast grade of the final revision). We first stacked the fast grade's patch on the final revision's source as it was and placed it. Area, not timing, was then the binding limit, so the RTL changes took area out before the layout was judged. The layout closed with one setting of its own. Figures of the configuration are from its recording run (``signoff run signoff/lewisia_zre_final_fast.toml --record``, build/final_fast/signoff/full, runs/signoff.csv) unless a line names another run. The run before it on the same layout (build/final_fast/signoff/r6, commit 7976837 with the same source, flow and layout) failed only the record check.

Trial with both patches stacked
-------------------------------

The trial was the final revision's source with eco/fast.patch and an empty eco/final_fast.patch (commit 1ea9527 with that patch emptied), synthesized and placed at 678.1 ps on the existing floorplan with scan flip-flops, clock gates, 5% OCV and 25 ps of setup uncertainty. Synthesis gave 52,569 cells and 7,753.1 um\ :sup:`2`. The scan netlist took 58.7% of the core (59.7% with spares, the check's target 57%). At placement the floorplan check failed on all three strips:

.. code-block:: text

   region                    cells um2   rows um2  density   budget
     bank channel 0              351.2      608.0    57.8%    65.0%
     bank channel 1              340.8      608.0    56.0%    65.0%
     bank channel 2              345.0      608.0    56.7%    65.0%
     bank channel 3              341.5      608.0    56.2%    65.0%
     coefficient channel 0       279.9      442.3    63.3%    65.0%
     coefficient channel 1       274.3      442.3    62.0%    65.0%
     north strip                5182.3     7787.8    66.5%    65.0%
     east strip                 2687.2     3970.1    67.7%    65.0%
     north-west                 2636.2     3946.1    66.8%    65.0%

With ideal clocks and wires estimated from the placement (``make final-fast-layout-classes``), 246 endpoints in 30 classes were late. The correction unit's products and its three-operand sum, which were sized for 813.8 ps, joined the fast grade's trial classes. The register crossing was not late at placement, where the flow's timing leaves out the shift mode:

.. code-block:: text

   stage detail, margin 0 ps
   failing < margin   worst stages   cells   wires fanout  class (worst start)
        16       16   -37.3     22   590.9     2.5     15  u_channel0.u_correction.product_q (u_channel0.copy_b[1])
        21       21   -36.3     21   551.5     5.5      4  u_channel1.u_resampler.product (u_channel1.u_resampler.part_low[0][0])
        38       38   -34.3     15   565.7     2.0     12  u_channel1.u_resampler.part_low (u_channel1.u_resampler.tap_sample[0][51])
         2        2   -33.6     12   466.0    78.3      5  u_channel0.state (u_channel0.in_range[5])
         3        3   -31.5     28   579.3     1.4      6  u_channel1.last_low (u_channel1.calc_step[3])
        24       24   -29.1     16   573.8     2.0     13  u_channel0.u_resampler.part_high (u_channel0.u_resampler.tap_sample[0][26])
        15       15   -26.6     20   586.3     2.1     12  u_channel1.u_correction.product_q (u_channel1.copy_b[2])
        12       12   -21.8     20   574.8     2.2      8  u_channel1.u_correction.product_i (u_channel1.u_correction.sample_i[2])
         2        2   -21.6     15   537.4     1.4      3  u_channel0.u_correction.gained_q (u_channel0.u_correction.product_i[5])
        15       15    -8.4      9   260.2     4.9     33  u_channel1.u_stream_out.rep_tdata (rep1_tready)
         1        1    -5.9      5   137.5    67.8      4  trig_ready (u_trigger.trig_ready)
   ...
   246 failing endpoints in 30 classes

Area recovery
-------------

Each step was judged at placement by the floorplan check of the placement with hold repair, which the strips pass or fail at placement already (hold repair adds buffers to the bank channels, not to the strips).

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Step
     - Synthesized um\ :sup:`2`
     - Scan netlist
     - Strips at placement (north, east, north-west)
   * - Trial, both patches stacked
     - 7,753.1
     - 58.7%
     - 66.5, 67.7, 66.8%
   * - Correction unit on one shared 16 x 9 multiplier, access copied into clk registers
     - 7,593.7
     - 57.6%
     - 65.1, 66.4, 65.2%
   * - Handshakes from registers, multiplier operands from a shift register (J3, J4)
     - 7,626.4
     - 57.8%
     - 65.4, 66.3, 65.7%
   * - Result offered from the accumulator, 16 decoded hits instead of the 49-bit copy (J2), resampler's scale and tap stages merged, two buffer entries
     - 7,420.0
     - 56.2%
     - 63.7, 64.5, 63.6%

Three layout settings were tried on the third step's netlist before the last RTL step, each judged at the hold trial. None could help, because the strips' total was over budget, and each only moved cells between regions:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting
     - Hold trial
   * - No cap on the bank channels (100% against 90%)
     - Strips 64.4, 65.2, 64.4%, but the bank channels 65.7 to 68.0% after hold repair
   * - Cap of 85 or 80% on the east strip, bank channels at 95 or 93%
     - East strip 58.7 or 56.5%, north strip 67.9 or 68.9%, bank channels 65.3 to 68.1%
   * - Cap of 92 or 96% on the east strip, bank channels at 90%
     - East strip 62.5 or 64.7%, north strip 66.9 or 66.4%

The last RTL step placed every region under budget, but one trigger input register then stood 48.4 um from the nearest spare cluster, against the plan's 40 um. The placer had strung the trigger's 64 input registers along the 140 um between their pins and the queue. A box for them beside the pins, 24 x 32 um, kept other cells out of its rows too, which took the east strip to 66.7%. A box of 6.4 x 8 um, about 1.4 times their area, left the regions as before and the trigger queue's farthest register 21.5 um from a cluster. That box is the configuration's one layout setting of its own (flow/setup.tcl).

The hold trial of the configuration (``make final-fast-layout-check``):

.. code-block:: text

   ok   scan netlist 8244.4 um2, utilization 56.2%
   ok   scan netlist with 143.6 um2 of spares, utilization 57.2%
   region                    cells um2   rows um2  density   budget
     bank channel 0              375.7      608.0    61.8%    65.0%
     bank channel 1              379.7      608.0    62.5%    65.0%
     bank channel 2              368.7      608.0    60.6%    65.0%
     bank channel 3              354.9      608.0    58.4%    65.0%
     coefficient channel 0       259.8      442.3    58.7%    65.0%
     coefficient channel 1       262.4      442.3    59.3%    65.0%
     north strip                4957.4     7787.8    63.7%    65.0%
     east strip                 2562.0     3970.1    64.5%    65.0%
     north-west                 2510.0     3946.1    63.6%    65.0%

Synthesized area by unit (scripts/unit_area.py, um\ :sup:`2`; the trial's column is from its own netlist):

.. list-table::
   :header-rows: 1

   * - Unit
     - Final revision
     - Fast grade
     - Trial
     - Configuration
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

The output FIFOs grow by the correction's saturation and offset, whose gates now feed the FIFOs' registers directly.

Changes and the paths that asked for them
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Path or limit
     - Change
     - Effect
   * - Correction products, -37.3 ps, and three-operand sum, -21.6 ps, in the trial; the east strip's area
     - One 16 x 9 multiplier takes a times I and b times Q a byte at a time, into one accumulator that starts at the rounding constant
     - 7 cycles a beat, 125 um\ :sup:`2` a unit against 247 in the final revision, the arithmetic bit for bit the final revision's
   * - The output FIFO's count to 33 register enables, -25.7 ps in the first draft (J3)
     - in_ready is the idle step, and the result is offered from the accumulator without an output register
     - out_ready reaches three step registers
   * - The step's operand decode ahead of the multiplier, -19.4 ps in the first draft (J4)
     - The sample's bytes leave a shift register, and a register bit picks the term
     - One 2-to-1 selection ahead of the product
   * - The crossing's one-period bound with the final revision's read multiplexer (H2), and a clk path into it (J2)
     - The register file decodes the access as the request is seen and performs it from 16 hit registers in the next cycle
     - The multiplexer is a clk path, the crossing holds the decode and the write data
   * - Area of the resampler's pipeline
     - The scale and tap stages become one sum, with the base shifted left by 10 bits
     - 132 registers fewer in each channel, and two buffer entries instead of four, 64 registers fewer

Every bench run passes at 678.1 ps, in our simulator and in sign-off's bench, with an output interval of 8.000 cycles in the workload run. Beats do come closer together than the unit takes them: in the stalls run the units held an offered beat back for 833 and 1,014 cycles while they took 816 and 860 beats, and no beat was lost or repeated (``make final-fast-correction-hold``, checks/correction_hold.sv, which fails on the registers run, where no beat comes).

Layout and sign-off
-------------------

The configuration uses the base's flow and floorplan with the fast grade's chain ends and the trigger's input register box. At placement 21 endpoints in 5 classes were late, the worst the resampler's product sum at -53.9 ps (13 endpoints) and trig_valid into the queue count at -30.2 ps with 66.6 ps of wire. Global routing had no overflow. The flow ended at +5.3 ps setup and +6.6 ps hold in its own timing, with no DRC violation. Sign-off passed every check. Its setup figure is now set by trig_valid into the queue:

.. code-block:: text

   setup slack by class, 25316 endpoints, margin 25 ps
    below   worst  class (worst start)
        1     7.2  u_trigger.trig_ready (trig_valid)
        2     7.3  u_trigger.queue_count (trig_valid)
       63     9.8  u_trigger.input_data (trig_data[36])
       20    10.4  u_channel1.u_stream_out.rep_tdata (rep1_tready)
        9    12.8  u_channel1.u_resampler.part_low (u_channel1.u_resampler.tap_coef[0][0]/QN)
       23    14.5  u_channel0.u_resampler.part_low (u_channel0.u_resampler.tap_sample[0][51]/QN)

The trigger's input registers, which set the fast grade's figure at +4.7 ps behind their hold buffers, came to +9.8 ps in their box beside the pins (+7.0 ps without the box, on the routed layout of the draft before the last RTL step). Their hold buffers stay, since the port's minimum delay is 0 ps against a clock that reaches them about 290 ps after the pin. An earlier branch of the tree for them was not tried.

The register crossing by class (``scripts/slack_classes.py --match u_ring.u_bridge``). In func the worst are clk paths into the crossing's state and answer registers from the channels' busy state, and the register file's decoded writes follow:

.. code-block:: text

   func, setup slack by class, 25316 endpoints, margin 1000 ps
    below   worst  class (worst start)
        4    59.5  u_ring.u_bridge.clk_state (u_channel0.state[2]/QN)
       96    59.7  u_ring.u_bridge.result_rdata (u_channel0.state[2]/QN)
        2    79.5  u_ring.u_bridge.ack (u_channel0.state[2]/QN)
       96    89.0  u_ring.u_bridge.u_regs.offset0 (u_ring.u_bridge.u_regs.decode[7]/QN)
       36    98.8  u_ring.u_bridge.u_regs.length1 (u_ring.u_bridge.u_regs.decode[8]/QN)

In shift the crossing's one-period bound sets the configuration's worst setup, from the request's write data to the answer registers (the final revision: +131.8 ps at 813.8 ps, the fast grade +59.3 ps):

.. code-block:: text

   shift, setup slack by class, 25314 endpoints, margin 1000 ps
    below   worst  class (worst start)
       32    67.1  u_ring.u_bridge.result_rdata (u_ring.u_bridge.request_wdata[1]/QN)
       32   102.4  u_ring.u_bridge.u_regs.offset0 (u_ring.u_bridge.request_wdata[1]/QN)
       12   103.9  u_ring.u_bridge.u_regs.length1 (u_ring.u_bridge.request_wdata[1]/QN)

Sign-off drew 32 mutants over all modules and caught 27. The three survivors are the base's, at zre_capture.sv:224, zre_channel.sv:492 and zre_capture.sv:59 (tb/README.rst, Mutants). One was equivalent (a clock gate's test enable, which the functional runs hold low) and one set aside by sign-off. Of the 20 drawn in control logic 19 were caught and one hung the bench. One mutant fell in the correction unit (its I offset subtraction), and the trigger_queue run caught it. None fell in the shared multiplier, the accumulator, the merged resampler stage or the decode registers, so the mutant check says nothing of them. The bench compares every output bit for bit with the reference model, which covers the multiplier's byte order, the accumulator's alignment and rounding and the merged stage, and the registers run writes and reads back the register map through the decode registers.

Configuration against the final revision and the fast grade
-----------------------------------------------------------

Final revision and fast grade figures are from the release run of 1.4 (runs/release_1_4.rst) and the fast grade's recording run (runs/fast_grade.rst). Clock figures are from our clock check, regions from the floorplan check of the hold trial, power by group from scripts/power_summary.py.

.. list-table::
   :header-rows: 1

   * - Figure
     - Final revision, 813.8 ps
     - Fast grade, 678.1 ps
     - Configuration, 678.1 ps
   * - Setup, func, SS (ps)
     - +24.9
     - +4.7
     - +7.2
   * - Setup, shift, SS (ps)
     - +131.8
     - +59.3
     - +67.1
   * - Hold, FF (ps)
     - +9.8
     - +9.1
     - +6.5
   * - Insertion at SS, flip-flops and macros (ps)
     - 273.9 to 316.5
     - 272.2 to 311.8
     - 271.7 to 306.8
   * - Mean arrival and skew at SS (ps)
     - 293.1, 42.6
     - 287.1, 39.5
     - 289.4, 35.1
   * - Insertion and skew at FF (ps)
     - not listed
     - 155.5 to 186.9, 31.4
     - 157.7 to 181.8, 24.1
   * - SLVT share (final layout)
     - 10.0%
     - 10.4%
     - 8.3%
   * - Synthesized cells
     - 50,113
     - 47,481
     - 50,557
   * - Scan flip-flops
     - 11,198
     - 11,296
     - 11,392
   * - Utilization, scan netlist without and with spares
     - 55.5%, 56.5%
     - 54.0%, 54.9%
     - 56.2%, 57.2%
   * - Fullest region at the hold trial
     - east strip, 64.2%
     - east strip, 62.2%
     - east strip, 64.5%
   * - Cell area in sign-off (um\ :sup:`2`)
     - 9,366.2
     - 9,005.4
     - 9,427.8
   * - Power, sustained workload at TT (mW)
     - 54.66
     - 67.20
     - 68.33
   * - Macros, sequential, clock, combinational (mW)
     - 35.95, 8.62, 3.59, 6.52
     - 42.83, 11.37, 4.25, 8.75
     - 42.88, 11.31, 4.25, 9.89
   * - Static drop, worst rail
     - 1.64%
     - 1.87%
     - 1.84% (VSS, beside the trigger's input registers)

.. image:: ../doc/layout_routed_final_fast.png
   :alt: Routed layout of the final revision's fast grade

The routed configuration (flow/picture.tcl), in the base's floorplan. doc/layout_placed_final_fast.png shows its placement by unit (flow/placement_picture.py), with the trigger's input registers in their box at the west pins.

Not run or not checked
----------------------

* The trial's classes come from the flow's timing at placement. The trial was not routed or signed off.
* The three layout settings were judged at the hold trial only, on the third step's netlist.
* An earlier branch of the clock tree for the trigger's input registers was not tried.
