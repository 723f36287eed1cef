Lewisia-ZRE build and test
==========================

Every configuration of Lewisia-ZRE builds from one checkout. The base revision's RTL was frozen at 94b6a4c and changed after freeze twice, for the packed arrays of 1.1 and for the clock gates of 1.2. The other configurations are made from it by patches in eco/, which make applies to copies under build/. A make target of another configuration is reached through its prefix (``make final-layout-check``, ``make fast-layout-final`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 18 10 11 33 28

   * - Configuration
     - clk
     - ID
     - Source and make prefix
     - Sign-off configuration
   * - Base
     - 1.2288 GHz
     - 0x5A524521
     - the checkout itself, no prefix
     - signoff/lewisia_zre.toml
   * - Final
     - 1.2288 GHz
     - 0x5A524522
     - the base with eco/final.patch in build/final, ``final-``
     - signoff/lewisia_zre_final.toml
   * - Fast grade
     - 1.47456 GHz
     - 0x5A524521
     - the base with eco/fast.patch in build/fast, ``fast-``. The patch leaves the testbench as it is.
     - signoff/lewisia_zre_fast.toml
   * - Final revision, fast grade
     - 1.47456 GHz
     - 0x5A524522
     - the final revision with eco/fast.patch and then eco/final_fast.patch in build/final_fast, ``final-fast-``
     - signoff/lewisia_zre_final_fast.toml

Note that the block does not tell the two grades apart, so the chip must know which one it carries (doc/integration.rst, Fast grade). ``make final-source`` builds the final revision's copy and ``make final-patch`` writes the copy's changes back into the patch. The fast grades have the same pair (``fast-source``, ``fast-patch``, ``final-fast-source``, ``final-fast-patch``). The final revision's fast grade stacks two patches, and ``make final-fast-patch`` writes its copy's changes against the final revision's copy with eco/fast.patch applied.

Metal fix 1 of releases 1.3 to 1.5 and the fast grades' fixes are no longer built, since every configuration's sources now carry RECORD_MISSES. Their fix stage (flow/metal_fix.tcl, flow/fix_route.tcl, flow/fix_finish.tcl, flow/fix_report.tcl, flow/fix_nets_slack.tcl, flow/fix_picture.py, scripts/splice_nets.py, scripts/layer_diff.py), patches (eco/record_misses*.patch) and sign-off configurations (signoff/lewisia_zre*_eco1.toml) stay in the tree, and run at commit 791d295 (Building older releases, below).

Building
--------

The project needs the installed sign-off command ``signoff``, which judges every result, and the tools listed in tools/README.rst, which says which tool runs each step. The ASAP7 platform is read from ``$FLOW_HOME/platforms/asap7``. Every generated file goes to build/, which is not committed.

The main steps of a configuration have targets of their own:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - What it does
   * - ``make synth``, ``make synth-timing``
     - synthesis, and timing of the synthesized netlist
   * - ``make synth-taps``
     - the trial syntheses of runs/synth_taps.rst
   * - ``make early``
     - the early sign-off on the synthesized netlist
   * - ``make layout``
     - placement with its reports and the floorplan check
   * - ``make layout-route``, ``make layout-final``
     - the clock tree and routing, then the final DEF, GDS and the clock check; a revision's placement and class reports are renewed with it
   * - ``make layout-paths``, ``make layout-capture``
     - the worst-path and capture reports
   * - ``make layout-port-compare``
     - port slack in the router's timer beside sign-off's
   * - ``make fast-layout-classes CLASSES_STAGE=detail``
     - late endpoints by class at a stage (scripts/path_classes.py)
   * - ``make sim-bench``
     - every bench run in the simulator, with the assertions
   * - ``make sim-seeds TEST=NAME SEEDS=...``
     - one bench run over several seeds
   * - ``make handoff``
     - the hand-off views of all four configurations in build/handoff
   * - ``make pin-table PIN_TABLE_DEF=...``
     - the pin assignment table from a final DEF
   * - ``make model``
     - the protocol models, outside CI

scripts/slack_classes.py lists sign-off's setup or hold slack by register class from a run's timing table.

Pictures
~~~~~~~~

``make layout-picture`` draws the placed layout by unit, ``make layout-routed-picture`` the routed layout (doc/layout_routed.png), and ``make layout-spares-picture`` the spare clusters. The pictures of metal fix 1's nets (doc/layout_fix1*.png) were drawn at 791d295. doc/layout_placed_final.png shows the final revision's registers by unit, doc/layout_placed_fast.png and doc/layout_routed_fast.png show the fast grade placed by unit and routed, and doc/layout_placed_final_fast.png and doc/layout_routed_final_fast.png the final revision's fast grade.

.. image:: layout_spares.png

The placed base revision with its 21 spare clusters in yellow. The bank band of four facing pairs runs along the south edge and the four coefficient macros stand along the north edge at the east end. Replay pins are on the east edge, capture and trigger pins on the west, and ring, clock and scan pins on the north. Two clusters stand at the register crossing in the middle of the east half. The others are placed at the register groups that a late fix most likely touches, where they reach every such register within 40 um.

Testing in CI
-------------

The test command is ``bash .ci/run``. CI runs it on every landing: 40 of 40 steps in 2,073 s on a fresh clone of c8c495e with an empty HOME, while a sign-off run held eight cores. That is above the 20-minute aim. Each block's sign-off function checks take 25 to 33 minutes of it, most of them in the bench check's Verilator build: the conversion of the bench alone takes 387 s since the runs ring_reset_cut and clk_stop_ring_reset were added, against 54 s before (one thread, outside the run). It runs four blocks side by side, each pinned to cores of its own: the base revision, the final revision and the final revision's fast grade get four cores each, and the fast grade the other three.

For the base, the final revision and both fast grades, CI runs:

* the sign-off command's function checks (``--only lock,design,bench,coverage,mutants``)
* every bench run in the four-state simulator, and the resets run over seeds 1 to 20
* synthesis, and the layout through global placement with its checks, the spare clusters among them
* the equivalence proof, the reset check and the scan flush of the placed netlist
* the early sign-off on the placed DEF

For the final revision's fast grade it also counts the beats that its correction units hold back in the stalls run (checks/correction_hold.sv). The log of each block is printed in turn, and the last line counts the passed and failed steps over all blocks.

The layout beyond global placement, the whole sign-off of every configuration and the hand-off views are left to make signoff.

Sign-off
--------

The sign-off command ``signoff`` judges every result. The configurations share signoff/lewisia_zre.common.toml, and each includes its grade's locked limits. Each names its own modes, because a grade's constraints hold its clk period (constraints/lewisia_zre.period.sdc and constraints/lewisia_zre_fast.period.sdc).

``make signoff`` (scripts/signoff.sh) rebuilds all four configurations from a clean checkout, the base first, then the final revision and both fast grades. For each it runs synthesis, the layout to GDS with the spares and the ECO stage, our own checks, the sign-off command, the worst-path, capture and port reports, and the hand-off views with their read-back. Every verdict is listed with the commit in build/signoff/summary.txt.

``SIGNOFF_RECORD=1 make signoff`` also records the figures of all four in runs/signoff.csv. ``SIGNOFF_RELEASE=1 make signoff`` judges each by the release bars (``signoff run --release``).

Our own checks
--------------

Our own scripts cover only what the sign-off command does not measure, and make signoff runs each of them on all four configurations.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Check
     - Script
     - Target
   * - Scan flush through all 16 chains in shift mode
     - checks/scan_flush_tb.sv
     - ``make scan-flush NETLIST=...``
   * - Four-state reset, in which no control output may be unknown after reset
     - checks/reset_x_tb.sv
     - ``make reset-check NETLIST=...``
   * - Insertion delay, mean arrival and skew at every flip-flop and macro clock pin at each corner, and each macro clock pin behind a gate enabled by its own ce_in
     - checks/clock_check.tcl
     - ``make layout-clock-check``
   * - Utilization of the placed scan netlist with and without spares, region density, SLVT share, pin sides and layers, macro orientation, routing layers, chains, and the spare cells against their plan (count by kind, clusters, ties, reach from each register group, clocks)
     - checks/floorplan_check.tcl
     - ``make layout-check``, ``make layout-final-check``
   * - Equivalence of the final netlist with the RTL, a second proof beside the sign-off's RTL comparison
     - the equivalence script in tools/ (tools/README.rst)
     - ``make equiv NETLIST=...``
   * - Read-back of the hand-off views. Every pin of the final DEF is FIXED, the abstract and GDS match the final DEF, every pin matches the pin assignment table, the final pins match the base, and each timing view in a small top is within 40 ps of the flat sign-off.
     - checks/views_check.py, checks/views_timing.py
     - ``make views-check``
   * - Beats that the correction units of the final revision's fast grade hold back, in the stalls run (CI only)
     - checks/correction_hold.sv
     - ``make final-fast-correction-hold``

Each check was seen to fail once on a bad input:

* the reset check in runs/reset_check.rst and the scan flush in runs/scan_flush.rst
* the clock check in runs/layout_route.rst, and its macro gates in runs/power_recovery.rst
* the floorplan check in runs/layout_first_netlist.rst and runs/layout_flipped.rst, and its spare part in runs/spare_cells.rst
* the read-back in runs/final_revision.rst, runs/release_1_1.rst and runs/release_1_2.rst
* the correction units' hold count on the registers run, which sends no record, in runs/final_fast_grade.rst
* the bench's check of reset edges against sampling edges with the old reset timing, in runs/bench_resets.rst

Results
-------

The README's table gives every configuration's figures against its targets, from the recording run of runs/ring_mends.rst, and runs/signoff.csv holds that run's figures. The figures of earlier releases are in their release records (runs/release_1_1.rst to runs/release_1_5.rst).

Building older releases
-----------------------

Sign-off's lock check wants an equal copy of every locked limits file, and release 1.4 added signoff/lewisia_zre_fast.limits.toml. A clean checkout of 1.3 or earlier therefore fails the lock check beside the current locked limits. To rebuild one, copy that file from a checkout of 1.4 or later into the older checkout's signoff/ folder and run ``make signoff`` there. The older configurations do not read the file, so nothing else changes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Release
     - Commit
   * - Metal fix 1 of every configuration, the fast grades' fixes included (not released)
     - 791d295
   * - 1.5
     - c264856
   * - 1.4
     - 40db5b2
   * - 1.3
     - f980212
   * - 1.2
     - ab0ea07
   * - 1.1
     - 57e384c
   * - 1.0
     - c4b957d

On a clean checkout of 1.3 (f980212) the lock check failed without the file and passed with it (runs/release_1_4.rst). For 1.4 only that lock check was run on an older checkout, not make signoff.
