Correction logic trial in the frozen outline
============================================

This record is kept as history. The trial ran at cdba9a0 with the files of trial/correction, which were removed once the final drop landed as eco/final.patch, and can be read at 10a226e. Its unit and register plumbing differ from the final revision's (runs/final_revision.rst).

The final drop adds IQ correction to each channel's output samples: Q becomes a*I + b*Q, and I and Q each lose a programmable offset. Before the drop is written we sized it with a trial unit, which we put through synthesis and placement at full size in the outline frozen at 212.544 x 151.200 um. The trial is a sizing exercise only. The final drop will come as a patch in eco/ with its own tests.

The trial unit
--------------

``trial/correction/zre_correction.sv`` sits in each channel between the resampler and the output FIFO, so header beats never pass through it. a and b are signed Q2.14 (0x4000 is unity). The sum a*I + b*Q is rounded half up and saturated to 16 bits, and each offset is then subtracted with saturation. With the reset values below the unit passes samples unchanged.

The pipeline has five stages: an input register (the resampler's data comes through its buffer's read multiplexer), four 16 x 8 partial products, their sum, scaling with the I offset, and the Q offset. All stages share one clock gate and stall together while the output FIFO is full. The four terms are copied into local registers every cycle, because they come from the register file across the die. The channel now ends a record when its last beat leaves the correction pipeline, so the next record's header cannot reach the FIFO ahead of the last samples.

``trial/correction/make_trial_rtl.py`` copies the RTL of design.json into ``build/correction_trial/rtl``, patches the register file, the crossing, the ring node, the top and the channel, and adds the unit. It stops with an error when any anchor it patches is missing or found more than once. The new registers avoid 0x0020, which the testbench checks as unmapped.

.. list-table:: Trial registers, channel n
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Fields
   * - 0x0028 + 4n
     - CHn_CORR_A
     - 0x0000
     - [15:0] a, Q2.14
   * - 0x0029 + 4n
     - CHn_CORR_B
     - 0x4000
     - [15:0] b, Q2.14
   * - 0x002A + 4n
     - CHn_CORR_OFFSET_I
     - 0
     - [15:0] offset subtracted from I
   * - 0x002B + 4n
     - CHn_CORR_OFFSET_Q
     - 0
     - [15:0] offset subtracted from Q

Results
-------

The base rows come from the base netlist (``build/synth``, whose content stamp matches the current RTL) placed with the same scripts as the trial. The runs are named in the last column and listed under Commands.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Trial
     - Runs
   * - Cells
     - 45,962
     - 50,462 (+4,500, +9.8%)
     - base synthesis, trial synthesis
   * - Standard cell area (um2)
     - 6,770.3
     - 7,403.9 (+633.6, +9.4%)
     - base synthesis, trial synthesis
   * - Flip-flops
     - 10,414
     - 11,184 (+770)
     - base synthesis, trial synthesis
   * - Clock gates
     - 7
     - 9
     - base synthesis, trial synthesis
   * - Scan netlist area, utilization
     - 7,529.5 um2, 51.3%
     - 8,219.3 um2, 56.0% (target 55% +-2)
     - base placement, trial placement
   * - Cell area after placement repair
     - 7,846.7 um2 (53.5%)
     - 8,571.4 um2 (58.4%)
     - base placement, trial placement
   * - Setup WNS, TNS after placement (ps)
     - -71.9, -4,515.3
     - -6.6, -11.0
     - base placement, trial placement
   * - Hold WNS, no repair (ps)
     - -8.3
     - -8.3
     - base placement, trial placement
   * - Global route overflow, usage
     - 0, 19.29%
     - 0, 19.78%
     - base placement, trial placement
   * - Static drop VDD, VSS
     - 2.05%, 2.14%
     - 2.67%, 2.48%
     - base placement, trial placement

The flip-flops added are 128 in the register file (two sets of four 16-bit terms) and 321 in each channel. The area grows by 9.4%, a little more than the specification's estimate of about 8%.

Region densities come from the floorplan check on the detailed placement and on the hold repair trial, in the base placement run (base budgets) and the trial placement run (final budgets).

.. list-table::
   :header-rows: 1

   * - Region
     - Base, placed
     - Base, hold repair
     - Base budget
     - Trial, placed
     - Trial, hold repair
     - Trial budget
   * - Bank channel 0
     - 53.3%
     - 59.3%
     - 65%
     - 57.5%
     - 63.6%
     - 65%
   * - Bank channel 1
     - 52.6%
     - 60.2%
     - 65%
     - 57.2%
     - 64.8%
     - 65%
   * - Bank channel 2
     - 52.3%
     - 59.8%
     - 65%
     - 57.1%
     - 64.6%
     - 65%
   * - Bank channel 3
     - 52.7%
     - 58.4%
     - 65%
     - 57.6%
     - 63.2%
     - 65%
   * - Coefficient channel 0
     - 51.7%
     - 51.7%
     - 65%
     - 56.5%
     - 56.5%
     - 65%
   * - Coefficient channel 1
     - 53.8%
     - 53.8%
     - 65%
     - 58.2%
     - 58.2%
     - 65%
   * - North strip
     - 56.9%
     - 56.9%
     - 59.7% (59.5%)
     - 62.1%
     - 62.1%
     - 65%
   * - East strip
     - 57.4%
     - 57.4%
     - 59.7% (59.5%)
     - 62.6%
     - 62.6%
     - 65%
   * - North-west
     - 57.4%
     - 57.4%
     - 59.7% (59.5%)
     - 62.5%
     - 62.5%
     - 65%

The base strip budget in brackets is the one on the hold repair DEF, since it is derived from the cell area.

The floorplan check passed on both DEFs of the trial placement::

  ok   scan netlist 8219.3 um2, utilization 56.0%
  region                    cells um2   rows um2  density   budget
    bank channel 1              393.7      608.0    64.8%    65.0%
    east strip                 2486.1     3970.1    62.6%    65.0%
  floorplan check: passed

The strips keep 2.4 points of room or more, but the bank channels do not. After hold repair bank channel 1 stands at 64.8%, 0.2 points under its budget, although the bank channels hold almost none of the correction logic (21 of the unit's 644 named cells, its flip-flops and clock gates, lie in the band). Their density before hold repair rose from between 52.3 and 53.3% to between 57.1 and 57.6%, because the placer spreads the larger netlist over every free row, and hold repair then adds 5.6 to 7.6 points there, as it does in the base. At the final drop the bank channels, not the strips, set the limit. We will need more hold room in the bank channels for the final revision, from a wider blockage, a lower placement density there or wider channels, and not from a smaller correction unit.

Timing after placement is at SS with ideal clocks. The worst correction endpoint is ``u_channel1.u_correction.sum[18]`` at +1.2 ps, at the end of the five-operand sum. The two failing endpoints (-6.6 ps) are in u_channel0's resampler accumulator, which the trial does not touch. The base netlist placed with the same scripts gives -71.9 ps, so placement timing moves by tens of picoseconds from one netlist to the next. Neither figure shows a cost of the correction, and neither leaves any margin. Global routing ended without overflow in both runs.

Other versions
--------------

A first version had no input register, so the products started behind the resampler's read multiplexer. The path report of its synthesis (ideal clocks, before any repair) put those paths among the twenty worst of the block, at -113 ps, and we added the register. That run's folder was overwritten by the later ones.

We also tried a sixth stage, splitting the sum into two byte sums and a final add, to buy margin on the sum. It added 122 flip-flops (51,228 cells, 7,480.0 um2, scan netlist utilization 56.6%) and made timing worse, not better: synthesis built the 26-bit byte sum as a ripple chain of full adders, and ``low_sum[24]`` came out at -4.0 ps, with setup WNS -17.6 ps. On the hold repair DEF bank channel 1 reached 65.1%, and the floorplan check failed there. We kept the five-stage unit, which is smaller and no slower. These figures come from the trial synthesis and trial placement commands run on that variant, whose folders and RTL were then moved to ``build/correction_trial/six_stage``.

Checks of the trial RTL
-----------------------

The patched file set lints clean with ``verilator --lint-only -Wno-fatal``. With ``-Wall`` it gives only the warnings that the base RTL gives (unused package parameters and the clock gate model's file name).

The testbench ``trial/correction/zre_correction_tb.sv`` drives the unit alone in the simulator and compares every beat with a reference in plain integers. It sends 200 samples at reset terms (full scale included) and checks that they pass unchanged, then eight hand-computed samples, for example a = 0.5, b = 1, offsets 10 and -20, where I = 1000 and Q = -2000 give I = 990 and Q = -1480. The samples cover rounding half up on both signs and saturation of the sum and of each offset. It then sends 3,000 random samples with gaps and tlast at random, with tready at 90% or 50% and held low for 40 of every 300 cycles. The run passed with 3,208 samples and 2,956 stalled cycles, and it checks that a stalled beat holds. A wrong hand value (991 for 990) made it fail, and so did two altered copies of the unit, one that ignores stalls and one without the rounding constant.

All eleven bench runs of design.json passed on the patched RTL at reset terms, so the added pipeline and the new end of record lost, repeated or reordered nothing that the bench checks. The sustained workload still gives an output interval of 8.000 cycles.

What the trial leaves out
-------------------------

* The register addresses, the Q2.14 format and the rounding are placeholders until the calibration format is approved.
* The terms are copied every cycle, so a write during a record takes effect in the middle of it, and a sample can meet the old gain and the new offsets. The final drop should latch the terms at the start of a record, as OFFSET, STEP and LENGTH are.
* No test writes the new registers through the ring, and the top-level bench ran only at reset terms.
* Clock tree, routing, sign-off, equivalence, the reset and scan checks, the bench on a netlist and power were not run. Timing is after placement, with ideal clocks.
* The layout scripts were those of the working tree with the frozen outline, before their commit (HEAD cdba9a0). The ``.sum`` file of each stage in the layout folders holds their checksums.

Commands
--------

From the top of the checkout, on cores 0 to 3::

  # trial RTL (prints the file list, package first, in the order of design.json)
  python3 trial/correction/make_trial_rtl.py

  # base synthesis (existing, build/synth)
  make synth

  # trial synthesis
  make synth RTL="$(python3 trial/correction/make_trial_rtl.py)" \
    SYNTH_DIR=build/correction_trial/synth CPUS=0-3 THREADS=4

  # base placement
  make layout-check LAYOUT_DIR=build/correction_trial/base_layout \
    LAYOUT_NETLIST=build/synth/lewisia_zre.synth.v LAYOUT_CPUS=0-3 LAYOUT_THREADS=4 CHECK_REVISION=base
  make build/correction_trial/base_layout/reports/done LAYOUT_DIR=build/correction_trial/base_layout \
    LAYOUT_NETLIST=build/synth/lewisia_zre.synth.v LAYOUT_CPUS=0-3 LAYOUT_THREADS=4

  # trial placement
  make layout-check LAYOUT_DIR=build/correction_trial/layout \
    LAYOUT_NETLIST=build/correction_trial/synth/lewisia_zre.synth.v LAYOUT_CPUS=0-3 LAYOUT_THREADS=4 \
    CHECK_REVISION=final
  make build/correction_trial/layout/reports/done LAYOUT_DIR=build/correction_trial/layout \
    LAYOUT_NETLIST=build/correction_trial/synth/lewisia_zre.synth.v LAYOUT_CPUS=0-3 LAYOUT_THREADS=4

  # lint of the trial RTL
  verilator --lint-only -Wno-fatal --top-module lewisia_zre -y sim \
    $(cat build/correction_trial/rtl/files.f) sim/asap7_icg.sv

Synthesis figures are in ``reports/cell_counts.txt`` of each synthesis folder. Utilization and region densities are in ``check_detail.log`` and ``check_hold_trial.log`` of each layout folder, and timing, drop and overflow in its ``reports/summary.rpt``, with the router's passes in ``reports/global_route.rpt``. The unit testbench runs in the simulator with ``sim/asap7_icg.sv``, ``rtl/zre_clock_gate.sv``, the unit and the testbench, top ``zre_correction_tb``, and the bench runs use the simulator's usual file set with ``build/correction_trial/rtl`` in place of ``rtl``.
