Fast grade
==========

The fast grade runs the base revision's function at 1.47456 GHz, a clk period of 678.1 ps, in the base's outline and pins (specification, Fast grade). We first laid out the base RTL unchanged at the new period, on the existing floorplan. The RTL changes came from that trial's list of late endpoints by class. The grade's layout then closed on its first run of the flow, with no setting of its own beyond the chain ends. Figures of the grade are from its recording run (``signoff run signoff/lewisia_zre_fast.toml --record`` at commit d96eaca, build/fast/signoff/full; the working tree then differed from it in documents and CI alone) unless a line names another run. That layout is the one that the release run of 1.4 rebuilt (runs/release_1_4.rst).

Trial on the base RTL
---------------------

The trial used the grade's constraints and flow with eco/fast.patch holding only the clock period in design.json, so the netlist was the base RTL synthesized at 678.1 ps, with scan flip-flops, clock gates, 5% OCV and 25 ps of setup uncertainty. It ran before the chain-end rule was added to the stitching, so its chains end as in the base. Synthesis estimated the clock missed by 42 ps and gave 46,188 cells, 15.4% of them SLVT (base at 813.8 ps: 44,949 and 8.4%).

At placement, with ideal clocks and wires estimated from the placement (``make fast-layout-classes``), 231 endpoints in 16 classes were late. Logic depth limited the resampler, wire the bank request, and the port's share of the period the trigger queue:

.. code-block:: text

   stage detail, margin 0 ps
   failing < margin   worst stages   cells   wires fanout  class (worst start)
         1        1   -49.6     10   502.8    46.6      9  u_history.u_bank3.sram_enable (u_channel0.rd_addr[1])
        61       61   -32.9     23   581.3     2.3      6  u_channel0.u_resampler.product (u_channel0.u_resampler.tap_coef[0][1])
        61       61   -31.4     23   579.0     5.7     25  u_channel1.u_resampler.product (u_channel1.u_resampler.tap_coef[0][20])
         2        2   -30.7     15   499.0    88.0      3  u_channel0.reserved (u_channel0.state[1])
        46       46   -29.9      9   528.2    47.8     24  u_channel0.window (u_channel0.state[1])
        23       23   -28.2     19   574.0     1.9     20  u_channel0.u_resampler.scale_delta (u_channel0.u_resampler.select_weight[2])
        12       12   -19.1     21   567.8     2.2     23  u_channel1.u_resampler.scale_delta (u_channel1.u_resampler.select_weight[2])
         7        7   -17.5     16   553.0    19.0     46  u_channel1.u_resampler.acc (u_channel1.u_resampler.product_first)
        10       10   -15.5     13   476.5     8.7      4  u_channel0.u_resampler.acc (u_channel0.u_resampler.product[1][20])
         1        1    -7.3      6   158.4    28.5      2  u_trigger.queue_count (trig_valid)
   ...
   231 failing endpoints in 16 classes

After the tree and global routing with repair, 22 endpoints in 5 classes were late, the worst a scan_out port at -41.9 ps and the sample products at -6.9 ps. The routed trial ended at -1.0 ps in the flow's own timing. Sign-off's timing checks alone (``signoff run --only timing``) passed on it, with setup +2.8 ps and hold +8.8 ps, the sample products and the trigger inputs at the bottom:

.. code-block:: text

   setup slack by class, 23390 endpoints, margin 10 ps
    below   worst  class (worst start)
       16     2.8  u_trigger.input_data (trig_data[2])
        9     4.4  u_channel1.u_resampler.product (u_channel1.u_resampler.tap_coef[0][18]/QN)
        9     6.7  u_capture.sample_q (cap_tdata[26])
        1     8.7  u_channel0.u_stream_out.count (rep0_tready)

The layout closed the trial, but only by sizing and SLVT across the resampler, and with no margin for the rest of the grade. The design review's F rows give what would fail next.

RTL changes
-----------

Each change answers a class of the trial (specification, Fast grade). The patch is eco/fast.patch.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Class in the trial
     - Change
     - Effect
   * - Resampler products and accumulator, 174 endpoints, logic depth (19 to 23 cell stages, 2 to 19 ps of wire)
     - Both products in halves over two stages, the taps' halves summed ahead of the accumulator, four output credits
     - Two cycles more latency per output, the interval unchanged (8.000 cycles in the workload run)
   * - Bank request, -49.6 ps with 47 ps of wire across the band
     - The bank of each reader's request decoded into a register of its own (rd_bank)
     - No cycle added
   * - Trigger queue from trig_valid, -7.3 ps in 273 ps of period
     - Both next values of count and ready made from registers, trig_valid only picks one
     - No cycle added

The channel's window and read state (-29.9 and -30.7 ps at placement) were left to the layout, since they are one-cycle loops and the routed trial had closed them. Every bench run passes on the patched RTL at 678.1 ps, in our simulator and in sign-off's bench.

The grade's layout
------------------

The grade laid out with the base's flow and floorplan. Its own settings are the chain ends at the scan_out pins and the floorplan check's targets (53% of the core for the scan netlist, every region under 65%). At placement 9 endpoints in 4 classes were late (the channel's read state at -68.2 ps with 109 ps of wire, now the worst, then the interpolated coefficient at -27.0 ps), and after global routing one, scan_out[14] at -20.2 ps. The flow ended at +6.5 ps setup and +9.9 ps hold in its own timing. The three closure attempts that the issue allows were not needed.

Sign-off passed on every check but the record, which the recording run then wrote. Its setup figure is set by the trigger's input registers, whose inputs carry hold buffers against the port's 0 ps minimum delay:

.. code-block:: text

   setup slack by class, 24986 endpoints, margin 15 ps
    below   worst  class (worst start)
       24     4.7  u_trigger.input_data (trig_data[44])
        2     9.4  u_trigger.queue_count (trig_valid)
        5     9.5  u_channel0.u_stream_out.rep_tdata (rep0_tready)
        8    10.1  u_channel1.u_stream_out.rep_tdata (rep1_tready)
        1    11.0  u_trigger.input_valid (trig_valid)
        1    12.2  u_channel1.u_stream_out.count (rep1_tready)

The resampler's stages at SS, worst setup slack of each (sign-off, both channels):

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Slack (ps)
   * - select
     - select_base, select_diff, select_sample
     - 39.6
   * - half
     - half_low, half_high
     - 22.8
   * - scale
     - scale_delta
     - 45.8
   * - tap
     - tap_coef
     - 47.3
   * - part
     - part_low, part_high
     - 16.2
   * - product
     - product
     - 28.5
   * - acc
     - acc
     - 26.1
   * - buffer
     - buffer_data
     - 116.6

The one-cycle loops that the grade keeps, at SS in sign-off (worst of both channels and all banks, scripts/slack_classes.py):

.. list-table::
   :header-rows: 1

   * - Loop
     - Registers
     - Slack (ps)
   * - Bank grant, request half
     - banks' sram_enable, sram_address
     - 90.9
   * - Bank grant, return half
     - channels' rd_req, rd_bank, rd_addr, read_word, read_left
     - 62.5
   * - Window handshake
     - channels' window, words_held, lane, reserved
     - 75.4
   * - Phase accumulator
     - resampler's frac
     - 60.5

Sign-off's mutant check drew 30 mutants over the grade's RTL and caught 27 (all 20 in control logic). The three survivors are the base's, at zre_capture.sv:224, zre_channel.sv:480 (line 475 in the base) and zre_capture.sv:59, which the ports cannot show (tb/README.rst, Mutants). None of the 30 fell in the changed logic, so the mutant check says nothing of it. Every output of every bench run is compared bit for bit with the reference model, which covers the split products and the credits, and the bank request and the trigger's ready are covered by the runs that stall and fill the queue (``held_blocks``, ``trigger_queue``, ``stalls``).

.. image:: ../doc/layout_routed_fast.png
   :alt: Routed layout of the fast grade

The routed fast grade (flow/picture.tcl): the bank band along the south edge and the coefficient macros along the north edge at the east end, the floorplan of the base. doc/layout_placed_fast.png shows its placement by unit (flow/placement_picture.py).

Grade against base
------------------

Base figures are release 1.3's (runs/release_1_3.rst). Clock figures are from our clock check, regions from the floorplan check of the hold trial, power by group from scripts/power_summary.py.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 813.8 ps
     - Fast grade, 678.1 ps
   * - Setup, func, SS (ps)
     - +26.2
     - +4.7
   * - Setup, shift, SS (ps)
     - +157.6
     - +59.3, the register crossing's one-period bound
   * - Hold, FF (ps)
     - +7.0
     - +9.1
   * - Insertion at SS, flip-flops and macros (ps)
     - 270.5 to 313.9
     - 272.2 to 311.8
   * - Mean arrival at SS (ps)
     - 288.3
     - 287.1
   * - Skew at SS (ps)
     - 43.5
     - 39.5
   * - Insertion at FF (ps)
     - not listed
     - 155.5 to 186.9
   * - SLVT share (final layout)
     - 9.5%
     - 10.4%
   * - Synthesized cells
     - 44,949
     - 47,481
   * - Scan flip-flops
     - 10,498
     - 11,296
   * - Utilization, scan netlist without and with spares
     - 50.8%, 51.7%
     - 54.0%, 54.9%
   * - Fullest region at the hold trial
     - east strip, 58.9%
     - east strip, 62.2%
   * - Power, sustained workload at TT (mW)
     - 54.14
     - 67.20
   * - Macros, sequential, clock, combinational (mW)
     - 36.05, 8.14, 3.28, 6.67
     - 42.83, 11.37, 4.25, 8.75
   * - Static drop, worst rail
     - 1.56%
     - 1.87%
   * - Die area (um2)
     - 33,727
     - 33,727

Power is 1.24 times the base's, against the clock ratio of 1.2. The macros stay under their scaled budget, and the sequential group is 0.4 mW over its budget of 11.0 mW (specification, Fast grade), with the added stages' 800 flip-flops and their clock. The total is 0.8 mW under the goal of 68 mW.

Output ports in the router's timer and in sign-off
--------------------------------------------------

Our worst-path report read output ports 10 to 30 ps worse than sign-off. ``make fast-layout-port-compare`` times every port in the router's timer on sign-off's extracted wires and sets it beside sign-off's table:

.. code-block:: text

   ports, setup / hold (ps): router, signoff
   cap_* in                       50.8 / 33.8   50.9 / 33.0
   trig_valid, trig_data in       4.7 / 19.4   4.7 / 18.6
   trig_ready out                 44.1 / 64.4   76.1 / 81.8
   rep0_tready, rep1_tready in    9.5 / 28.3   9.5 / 27.5
   rep0_*, rep1_* out             57.1 / 48.8   89.2 / 59.0
   ring_in_* in                   5602.4 / 34.9   5602.3 / 34.9
   ring_out_* out                 5539.5 / 65.0   5549.3 / 71.8
   scan_in in                     19.4 / 34.2   19.3 / 33.5
   scan_out out                   8.7 / 38.9   41.0 / 56.2

Inputs agree within 1 ps, and every output reads worse in the router's timer. Both sessions pick the same register as the reference of the output delay, at the mean arrival (287.1 ps at SS). The difference lies in that register's clock on the capture side. The router derates it early for setup and late for hold from the point where it leaves the launching register's branch, and credits only the shared part back. In sign-off's reports the reference's clock path carries the same delays as the launch path's, with no reconvergence credit. On ring_out_data[15], whose reference shares the tree down to the first level, the gap is 9.8 ps. On rep0_tdata[5], trig_ready and the scan outputs, whose references share only the root, it is 32 ps. So the router's report, and the repair that uses the same timer, are pessimistic on output ports by 5% each way on the reference's own branch, and no output that our report passes fails in sign-off.

Not done
--------

* The trial's floorplan figures come from its placement rerun with the chain-end rule, which changes the scan order alone.
* No closure setting was tried beyond the first run, because sign-off passed on it.
* The trigger's input paths keep four hold buffers each, which set the grade's setup figure. Moving the trigger's input registers to an earlier branch of the tree was not tried.
