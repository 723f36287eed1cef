Power recovery
==============

Release 1.1 spent most of its power on clock edges that did no work. We measured where the power goes, gated the twelve macro clocks on their own accesses, then gated the register groups that load on few cycles, and stopped where the next group would have saved less than 1% of the block. Both revisions got the same RTL change, the final one through eco/final.patch, which applies unchanged.

All figures come from the sign-off command's power check, on the final netlist with its extracted wires at TT, and were summarised by ``scripts/power_summary.py`` from the check's per-instance table (power/instances.tsv) and activity (activity/activity.tcl). The 1.1 figures over the whole run come from the sign-off of the 1.1 recording run (0bb7a28, whose final DEFs equal those of the release commit 57e384c). Its sustained figures come from the same layouts, measured again with ``--only power`` and the window below set in a scratch copy of the common configuration. The 1.2 figures come from the recording run of 1.2 (8d98f16), whose figures the release run at ab0ea07 repeated (runs/release_1_2.rst).

How sign-off composes the figure
--------------------------------

The workload run (``+test=workload``) takes 370 us. Its first 331 us load both channels' coefficients over the ring at 100 MHz with capture off, and only the last 39 to 48 us, depending on the netlist's run, carry the sustained two-channel workload: capture on, four rounds of two records each. The bench prints the two ends as the figures busy_start_ns and busy_end_ns. Over the whole run, 1.1's base read 89.2 mW. Over the sustained part it reads 98.9 mW, because capture and both channels are running there. Since 1.2 the configuration takes power over the sustained part only (``[power] from_ns``, ``to_ns``), so the figure and its goal describe the block at work.

Sign-off's power_mw is the sum of four groups: macros, sequential cells, the clock network and the rest of the logic. Leakage is a part of each. The macro group holds the macros' Liberty power plus the 32 mW that the limits state for the twelve macros (3 mW a bank, 2 mW a coefficient macro), which is added whatever the design does. The macros' Liberty charges 1.345 pJ on each clock edge, rising and falling, at the clock pin, and nearly nothing on the other pins, so a macro on a free clock draws 3.3 mW at 1.2288 GHz whatever its ce_in does. A scan flip-flop on a free clock likewise draws about 1.45 uW for its clock pin alone.

Release 1.1
-----------

.. list-table:: Sign-off power of release 1.1 (mW), TT
   :header-rows: 1

   * - Group
     - Base, whole run
     - Final, whole run
     - Base, sustained
     - Final, sustained
   * - Macros
     - 73.22
     - 73.22
     - 73.32
     - 73.31
   * - Sequential
     - 10.00
     - 10.33
     - 13.03
     - 13.52
   * - Clock network
     - 4.53
     - 4.46
     - 5.37
     - 5.29
   * - Combinational
     - 1.42
     - 1.61
     - 7.20
     - 7.13
   * - Total (power_mw)
     - 89.17
     - 89.62
     - 98.93
     - 99.25
   * - of it leakage
     - 1.63
     - 1.64
     - 1.61
     - 1.62

By unit, in the sustained window of the base (per-instance table, 66.93 mW without the stated 32 mW): each resampler 8.4 to 8.7 mW, 6.9 of them in its two coefficient macros; each bank 3.67 mW, 3.44 of them in its macro; the clock tree 5.4 mW; the flattened logic 4.3 mW and timing repair buffers 2.3 mW; u_history's own registers 2.4 mW, u_capture 1.7, each channel 1.1, u_trigger 0.6, each output FIFO 0.43, the ring 0.15.

Each macro's access rate, the share of cycles with ce_in set:

.. list-table::
   :header-rows: 1

   * - Macros
     - Base, whole run
     - Base, sustained
     - Final, sustained
   * - Banks (each of 8)
     - 0.45%
     - 4.09%
     - 3.94%
   * - Channel 0 coefficient and difference
     - 1.39%
     - 11.17%
     - 9.46%
   * - Channel 1 coefficient and difference
     - 1.16%
     - 8.94%
     - 9.49%

A bank is written once every 32 cycles (3.1%) and read for the rest. So 41.3 mW of the 73.3 mW macro group was clock-pin power, and all but about 4% of it fell on cycles without an access.

The largest register groups of the base in the sustained window, all on free clocks:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flip-flops
     - mW
     - Loads
   * - u_history.pair_data (pair capture)
     - 1,024
     - 1.55
     - a word while a read returns, zero otherwise
   * - u_history bank write data (8 x 128)
     - 1,024
     - 1.67
     - used only after a write hit, one cycle in 32
   * - u_capture.tags
     - 624
     - 0.91
     - on a block entry, once every 512 samples
   * - u_history.merge_data, rd_data_0, rd_data_1
     - 512
     - 0.81
     - a word while a read returns
   * - u_channelN.u_stream_out.memory (2 x 264)
     - 528
     - 0.73
     - on a push, about one cycle in eight
   * - u_trigger.slot_data
     - 256
     - 0.37
     - on an accepted event
   * - u_channelN.u_resampler.product (2 x 132)
     - 264
     - 0.62
     - every cycle of a record, already behind the resampler's gate

Step 1: macro clocks on access
------------------------------

Each SRAM wrapper now clocks its macro through zre_clock_gate with the macro's own ce_in as the enable (specification, Clocks, modes and resets; design review C2 to C8). In the layout, the clock step feeds each macro's gate from the net ahead of the nearest free-running leaf buffer and places it at the macro's clock pin, where release 1.1 had a BUFx12f. The gate is resized to an SLVT ICGx8DC, which drives the pin in about 31 ps at SS. A first layout kept the RTL's ICGx2 resized to an LVT ICGx5: at the 75 ps slew of that tree net it took about 60 ps, a leaf buffer's delay, and put bank 5's clock pin at 351.5 ps, over the 350 ps cap. Each gate also adds about 6 fF to a net that the tree builder sized without it. On a BUFx4 net two gates raised the slew to 96 ps and made the registers beside the banks 13 ps late (362.7 ps), so the feeding buffer now goes one size up for each gate that it takes.

Measured alone, on a layout of 20fdb6d (macro gates only, the same window), the base read 61.52 mW against 98.93 mW for 1.1. The macro group fell from 73.32 to 36.05 mW, of which 32.0 mW is the stated macro power, and the other groups did not move (sequential 12.96, clock network 5.43, combinational 7.09 mW). The register table was the same as 1.1's to within 0.01 mW, because the macro gates change no register's activity.

Step 2: register clocks
-----------------------

We took the register groups in the order of the table above. The first four went into one layout and the output FIFO rows, the next in the table, into the one after, whose per-instance table then showed the trigger queue's slots as the largest group left. Each group got a gate whose enable is the group's own load condition (specification, Clocks, modes and resets): each bank's write data on its write hit, the pair capture, merge and output registers while a word is in flight and one cycle after (so that they still hold zero when not valid, and hold exactly the values of a free clock), the block tags on a block entry, and each output FIFO's rows on a push. Every new gate's enable includes its unit's reset and its test enable is scan_en. Synthesis inference was not used: these groups have their own load conditions at hand in the RTL, and one gate for each group keeps the gate count at 13 and the enables short.

.. list-table:: Register groups of the base, step 1 (20fdb6d) against release 1.2, flip-flops only (mW)
   :header-rows: 1

   * - Group
     - Flip-flops
     - Before
     - After
     - Saved, share of the block
   * - Bank write data, 8 gates
     - 1,024
     - 1.67
     - 0.15
     - 1.52, 2.8%
   * - Pair capture, 1 gate
     - 1,024
     - 1.55
     - 0.26
     - 1.30, 2.4%
   * - Block tags, 1 gate
     - 624
     - 0.91
     - 0.00
     - 0.91, 1.7%
   * - Output FIFO rows, 2 gates
     - 528
     - 0.73
     - 0.08
     - 0.65, 1.2%
   * - Merge and output data, 1 gate
     - 512
     - 0.81
     - 0.22
     - 0.59, 1.1%
   * - Trigger queue slots (not gated)
     - 256
     - 0.37
     - 0.37
     - would save at most 0.37, 0.7%

The flip-flops saved 5.0 mW, and the clock tree below the closed gates another 2.1 mW. The next group, the trigger queue's 256 slot registers, would save at most 0.37 mW, 0.7% of the block, which is under the 1% at which we stop. The groups after it are smaller, or already sit behind the resampler's gate (product, tap_sample, 0.1 to 0.3 mW each, and loaded in every cycle of a record). Leakage stayed at 1.6 mW and the SLVT share under the cap, so neither was worked on.

Result
------

.. list-table:: Sign-off power on the sustained workload (mW), TT
   :header-rows: 1

   * - Group
     - Base 1.1
     - Base 1.2
     - Final 1.1
     - Final 1.2
     - Budget, base
   * - Macros
     - 73.32
     - 36.05
     - 73.31
     - 35.95
     - 36.5
   * - Sequential
     - 13.03
     - 8.04
     - 13.52
     - 8.51
     - 8.5
   * - Clock network
     - 5.37
     - 3.33
     - 5.29
     - 3.35
     - 3.5
   * - Combinational
     - 7.20
     - 6.61
     - 7.13
     - 6.50
     - 7.5
   * - Total (power_mw)
     - 98.93
     - 54.02
     - 99.25
     - 54.31
     - 56.0 (final 57.0)
   * - of it leakage
     - 1.61
     - 1.61
     - 1.62
     - 1.62
     -

From the recording run's sign-off of the base (8d98f16):

.. code-block:: text

   PASS  power        4 of 4 items passed, 637 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 331401 to 372712 ns of the run's 372712
           note: the power of fakeram7_64x256, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=54.017 ...

and of 1.1's base on the same window:

.. code-block:: text

   PASS  power        4 of 4 items passed, 352 s
   figures: power_mw=98.927

The base fell by 44.9 mW (45%) and the final revision by 44.9 mW as well. Both meet their goals in sign-off (power_mw at most 56 and 57 mW). Of the 54.0 mW of the base, 32.0 mW is the stated macro power, which no design change can move. The final revision's sustained part is longer in sign-off's netlist run of the workload (48.4 us against 41.3 us), and its mean reads 0.3 mW above the base's. Its sequential group (8.51 mW) sits at the base's budget for that group, and its total is 2.7 mW under its goal.

Over the whole workload run, coefficient loading included, the base read 42.25 mW and the final revision 42.70 mW (1.1: 89.17 and 89.62 mW), of which the macros took 33.86 and 33.89 mW, the sequential cells 4.60 and 4.91 mW and the clock network 2.36 and 2.34 mW. These come from runs of the power check alone on the recording run's layouts with the window taken out of a scratch copy of the common configuration.

Gate enables
------------

Every gate's enable must meet setup at the gate, whose clock arrives ahead of the registers or the macro pin behind it. Sign-off's timing tables (timing/MODE/CORNER/sta.tsv of the recording run) give the worst check at the gates:

.. list-table:: Worst enable checks at the clock gates (ps)
   :header-rows: 1

   * - Check
     - Base, 12 macro gates
     - Base, 20 register gates
     - Final, 12 macro gates
     - Final, 22 register gates
   * - Setup, func, SS
     - +167.0
     - +136.7
     - +178.1
     - +124.4
   * - Setup, shift, SS
     - +9,353.2
     - +9,322.9
     - +9,364.3
     - +9,310.6
   * - Hold, func and shift, FF
     - +86.9
     - +127.5
     - +93.5
     - +121.3

The worst macro gate in func is a coefficient gate, whose ce_in comes through up to 8 cells from the fetch logic: u_channel1.u_resampler.u_coef_mem.u_clock_gate in the base and u_diff_mem in the final revision. The bank gates' enables come straight from the bank's access register and have more than 300 ps to spare. The register gates' worst are a channel's word gate (base) and the history's pair gate (final), whose enable ORs the owner bits of all eight banks. The worst-path reports of make signoff (``make layout-paths``) list the same checks from the router's own timer on sign-off's wires. In the release run they read 30 to 40 ps more slack than sign-off, because flow/paths.tcl read them after it had taken the derate out for its derate comparison. 94ba10b reads them first. Rerun on the release run's layouts, the report gives sign-off's figures to 0.1 ps at every gate of the base, at the final's register gates and at the final's macro gates at FF. At SS it reads the final's worst macro gate 8.5 ps lower than sign-off in both modes (+169.6 against +178.1 ps in func, at the channel 1 difference macro's gate), which we did not trace.

Clock tree
----------

.. list-table:: Insertion delay at SS (ps), from our clock check on the final layouts
   :header-rows: 1

   * - Sinks
     - Base 1.1
     - Base 1.2
     - Final 1.1
     - Final 1.2
   * - All flip-flops and macro pins
     - 297.0 to 328.5
     - 308.6 to 337.7
     - 308.9 to 340.0
     - 294.8 to 340.4
   * - The 12 macro clock pins
     - 302.2 to 320.6
     - 308.6 to 319.2
     - 308.9 to 330.1
     - 294.8 to 320.1
   * - Mean, skew
     - 309.5, 31.5
     - 325.7, 29.1
     - 322.2, 31.1
     - 317.1, 45.7
   * - Skew at FF
     - 26.0
     - 21.7
     - 21.9
     - 39.5

The macro pins stayed where 1.1 had them, because each gate took the place of the macro buffer. The register gates moved the base's mean 16 ps later: their subtrees are a level deeper than a free leaf, and the tree builder balanced the rest to them, so the base's insertion margin fell from 21.5 to 12.3 ps. The layout of the macro gates alone (20fdb6d) had its mean at 300.4 ps. In the final revision the latest sink is 9.6 ps under the cap (10.0 ps in 1.1), and its skew rose to 45.7 ps at SS and 39.5 ps at FF, with the coefficient macros' pins now the earliest sinks. Both stay within 80 ps.

Placed read return
------------------

The specification's floorplan had the read returns run east from the pair channels. In the base layout of the recording run the banks' read pins face the north end of each pair channel (y up to 86 um), and the registers of the return sit north and west of them. The pair capture registers lie between the channels and the middle of the band, each pair's centre at y 69 to 86 um (pair 0 at x 35.5, pair 3 at x 85.3, about 60 um west of its own channel). The merge registers (centre 62.7, 103.3 um), rd_data_0 (55.9, 117.4) and rd_data_1 (58.6, 97.7) sit above the west half of the band, beside the channels' word buffers (46.8, 123.8 and 43.5, 99.7). The returns therefore leave the channels to the north and run west, and the specification now says so. These centres were read from the placed registers of the DEF, not from the routed wires.

Not run
-------

* No other workload than the bench's workload run was measured. Power rests on its activity, and the macros' power on the typical-only views and the stated figures, so every power figure here is an estimate.
* The power of each register step was not measured in a layout of its own. The per-group savings come from the per-instance tables of two layouts (macro gates alone, and all gates).
* Synthesis-inferred gating was not tried, and no gate was placed on the trigger queue's slots, which would save at most 0.7%.
