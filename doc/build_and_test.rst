Lewisia-ZRE build and test
==========================

Every configuration of Lewisia-ZRE builds from one checkout. The base revision's RTL was frozen at 94b6a4c and changed after freeze twice, for the packed arrays of 1.1 and for the clock gates of 1.2. The other configurations are made from it by patches in eco/, which make applies to copies under build/. A make target of another configuration is reached through its prefix (``make final-layout-check``, ``make eco1-equiv``, ``make fast-layout-final`` and so on).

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
     - 0x5A524501
     - the checkout itself, no prefix
     - signoff/lewisia_zre.toml
   * - Base, metal fix 1
     - 1.2288 GHz
     - 0x5A524511
     - the base with eco/record_misses.patch in build/eco1, ``eco1-``
     - signoff/lewisia_zre_eco1.toml
   * - Final
     - 1.2288 GHz
     - 0x5A524502
     - the base with eco/final.patch in build/final, ``final-``
     - signoff/lewisia_zre_final.toml
   * - Final, metal fix 1
     - 1.2288 GHz
     - 0x5A524512
     - the final revision with eco/record_misses_final.patch in build/final_eco1, ``final-eco1-``
     - signoff/lewisia_zre_final_eco1.toml
   * - Fast grade
     - 1.47456 GHz
     - 0x5A524501
     - the base with eco/fast.patch in build/fast, ``fast-``. The patch leaves the testbench as it is.
     - signoff/lewisia_zre_fast.toml
   * - Final revision, fast grade (release 1.5)
     - 1.47456 GHz
     - 0x5A524502
     - the final revision with eco/fast.patch and then eco/final_fast.patch in build/final_fast, ``final-fast-``
     - signoff/lewisia_zre_final_fast.toml
   * - Fast grade, metal fix 1 (release 1.6)
     - 1.47456 GHz
     - 0x5A524511
     - the fast grade with eco/record_misses.patch and then eco/record_misses_fast.patch in build/fast_eco1, ``fast-eco1-``
     - signoff/lewisia_zre_fast_eco1.toml
   * - Final revision, fast grade, metal fix 1 (release 1.6)
     - 1.47456 GHz
     - 0x5A524512
     - the final revision's fast grade with eco/record_misses_final.patch and then eco/record_misses_final_fast.patch in build/final_fast_eco1, ``final-fast-eco1-``
     - signoff/lewisia_zre_final_fast_eco1.toml

Note that the block does not tell the two grades apart, so the chip must know which one it carries (doc/integration.rst, Fast grade). ``make final-source`` builds the final revision's copy and ``make final-patch`` writes the copy's changes back into the patch. The other configurations have the same pair (``eco1-source``, ``fast-patch``, ``final-fast-patch`` and so on). The final revision's fast grade stacks two patches, and ``make final-fast-patch`` writes its copy's changes against the final revision's copy with eco/fast.patch applied. Each fast grade's metal fix stacks the 1.2288 GHz fix's patch, as released, and a patch of its own, which ``make fast-eco1-patch`` and ``make final-fast-eco1-patch`` write against the parent's copy with the first patch applied.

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
     - the clock tree and routing, then the final DEF, GDS and the clock check; a revision's placement and class reports are renewed with it. For a metal fix, the fix stage on its parent's routed layout, then GDS and the clock check.
   * - ``make fast-eco1-layout-final FIX_HOLD_ABOVE=M5``
     - a metal fix that routes only its own nets, on M2 to the layer named, with every other wire held (the attempt of runs/metal_fix_1_fast.rst)
   * - ``make eco1-layout-fix-nets``
     - a metal fix's wire and via statements changed by layer against its parent (scripts/layer_diff.py), and the parent's setup and hold slack of every net whose wiring changed; it fails where such a net is within 20 ps of its setup limit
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
     - the hand-off views of all eight configurations in build/handoff
   * - ``make pin-table PIN_TABLE_DEF=...``
     - the pin assignment table from a final DEF
   * - ``make model``
     - the protocol models, outside CI

scripts/slack_classes.py lists sign-off's setup or hold slack by register class from a run's timing table.

Pictures
~~~~~~~~

``make layout-picture`` draws the placed layout by unit, ``make layout-routed-picture`` the routed layout (doc/layout_routed.png), ``make layout-spares-picture`` the spare clusters and ``make eco1-layout-fix-picture`` the nets that metal fix 1 routed (doc/layout_fix1.png; doc/layout_fix1_final.png, doc/layout_fix1_fast.png and doc/layout_fix1_final_fast.png for the other fixes). doc/layout_placed_final.png shows the final revision's registers by unit, doc/layout_placed_fast.png and doc/layout_routed_fast.png show the fast grade placed by unit and routed, and doc/layout_placed_final_fast.png and doc/layout_routed_final_fast.png the final revision's fast grade.

.. image:: layout_spares.png

The placed base revision with its 21 spare clusters in yellow. The bank band of four facing pairs runs along the south edge and the four coefficient macros stand along the north edge at the east end. Replay pins are on the east edge, capture and trigger pins on the west, and ring, clock and scan pins on the north. Two clusters stand at the register crossing in the middle of the east half. The others are placed at the register groups that a late fix most likely touches, where they reach every such register within 40 um.

Testing in CI
-------------

The test command is ``bash .ci/run``. CI runs it on every landing, in under 20 minutes: 54 of 54 steps in 1,126 s on a fresh clone of 962f6f2 with an empty HOME, while a sign-off run of the fast fix held 12 cores for most of it and the release run of 1.6 had started. Before the fast fixes' steps it took 775 s for 47 steps on a fresh clone of d72688d with no other run on the machine. It runs four blocks side by side, each pinned to cores of its own. The base revision, the final revision and the final revision's fast grade get four cores each. The fast grade and then both metal fixes of the 1.2288 GHz grade share the other three, since the metal fixes' steps take under two minutes together. Metal fix 1 of the final revision's fast grade follows the base revision on its cores, and that of the fast grade follows the final revision.

For the base, the final revision and both fast grades, CI runs:

* the sign-off command's function checks (``--only lock,design,bench,coverage,mutants``)
* every bench run in the four-state simulator, and the resets run over seeds 1 to 20
* synthesis, and the layout through global placement with its checks, the spare clusters among them
* the equivalence proof, the reset check and the scan flush of the placed netlist
* the early sign-off on the placed DEF

For the final revision's fast grade it also counts the beats that its correction units hold back in the stalls run (checks/correction_hold.sv). For metal fix 1 of each revision and of each fast grade it runs every bench run in the simulator, the two RECORD_MISSES runs among them, then synthesis of the patched RTL and its equivalence proof. The log of each block is printed in turn, and the last line counts the passed and failed steps over all blocks. With the fast grade's steps cut to its bench, synthesis and equivalence, the run took 756 s for 40 steps (fresh clone of cd6ae1f), so the full block costs less than a minute.

The layout beyond global placement, the metal fix itself, the whole sign-off of every configuration and the hand-off views are left to make signoff.

Sign-off
--------

The sign-off command ``signoff`` judges every result. The configurations share signoff/lewisia_zre.common.toml, and each includes its grade's locked limits. Each names its own modes, because a grade's constraints hold its clk period (constraints/lewisia_zre.period.sdc and constraints/lewisia_zre_fast.period.sdc).

``make signoff`` (scripts/signoff.sh) rebuilds both revisions from a clean checkout, base first. For each it runs synthesis, the layout to GDS with the spares and the ECO stage, our own checks, the sign-off command, the worst-path, capture and port reports, and the hand-off views with their read-back. It then makes metal fix 1 on each revision's layout and runs the same checks on the fixed layouts, except the placement checks, with the layers that each fix changed and the parent's slack of every net that it rewired (make layout-fix-nets). Then it builds both fast grades as it builds a revision, and last metal fix 1 of each fast grade as of a revision. For those two our own equivalence proof takes the synthesized netlist, because its proof of the final netlist ends without an answer (runs/metal_fix_1_fast.rst), and sign-off's equivalence check proves the final netlist equal to the synthesized one. Every verdict is listed with the commit in build/signoff/summary.txt.

``SIGNOFF_RECORD=1 make signoff`` also records the figures of all six in runs/signoff.csv. ``SIGNOFF_RELEASE=1 make signoff`` judges each by the release bars (``signoff run --release``).

Our own checks
--------------

Our own scripts cover only what the sign-off command does not measure, and make signoff runs each of them on all eight configurations.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Check
     - Script
     - Target
   * - Scan flush through all 16 chains in shift mode; for a metal fix, every chain's length and polarity equal to its parent's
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
   * - Equivalence of the final netlist with the RTL, a second proof beside the sign-off's RTL comparison. A metal fix's spare flip-flops are paired with their registers through the fix's map. For the fast grades' fixes the proof of the final netlist ends without an answer, so it proves the synthesized netlist (runs/metal_fix_1_fast.rst).
     - the equivalence script in tools/ (tools/README.rst)
     - ``make equiv NETLIST=...``
   * - Read-back of the hand-off views. Every pin of the final DEF is FIXED, the abstract and GDS match the final DEF, every pin matches the pin assignment table, the final pins match the base, and each timing view in a small top is within 40 ps of the flat sign-off.
     - checks/views_check.py, checks/views_timing.py
     - ``make views-check``
   * - A metal fix's wire and via statements changed by layer, and the parent's setup and hold slack of every net whose wiring changed; a rewired net within 20 ps of its setup limit fails
     - flow/fix_nets_slack.tcl, scripts/layer_diff.py
     - ``make eco1-layout-fix-nets`` and the other fixes'
   * - Beats that the correction units of the final revision's fast grade hold back, in the stalls run (CI only)
     - checks/correction_hold.sv
     - ``make final-fast-correction-hold``

Each check was seen to fail once on a bad input:

* the reset check in runs/reset_check.rst and the scan flush in runs/scan_flush.rst
* the clock check in runs/layout_route.rst, and its macro gates in runs/power_recovery.rst
* the floorplan check in runs/layout_first_netlist.rst and runs/layout_flipped.rst, and its spare part in runs/spare_cells.rst
* the read-back in runs/final_revision.rst, runs/release_1_1.rst and runs/release_1_2.rst
* the register map of the equivalence proof in runs/metal_fix_1.rst
* the correction units' hold count on the registers run, which sends no record, in runs/final_fast_grade.rst
* the fix nets check with a floor of 60 ps, and a fix's chain comparison on a netlist with one spare flip-flop bypassed, in runs/metal_fix_1_fast.rst
* the bench's check of reset edges against sampling edges with the old reset timing, in runs/bench_resets.rst

Results of release 1.4
----------------------

The figures are from ``SIGNOFF_RELEASE=1 make signoff`` on a clean checkout of 40db5b2, the release run of 1.4, unless the row names another run. For the four configurations of 1.3 the sign-off figures equal those of 1.3's release run, and for the fast grade those of its recording run. The four configurations of 1.3 came out with the final DEFs of 1.3, byte for byte, and our clock check reads the base 0.1 ps apart from 1.3 on the same layout (runs/release_1_4.rst). The fast grade has the pins, outline and abstract of the base and meets every target at 678.1 ps. runs/fast_grade.rst sets the grade beside the base. Timing is at SS (0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty, and hold at FF. Power is at TT on the sustained part of the bench's workload run.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 14 14 14 14

   * - Target
     - Specification
     - Base
     - Base, metal fix 1
     - Final
     - Final, metal fix 1
     - Fast grade
   * - Main clock
     - 1.2288 GHz (813.8 ps), fast grade 1.47456 GHz (678.1 ps)
     - setup +26.2 ps func, +157.6 ps shift, hold +7.0 ps
     - setup +26.2 ps func, +116.0 ps shift, hold +6.9 ps
     - setup +24.9 ps func, +131.8 ps shift, hold +9.8 ps
     - setup +24.9 ps func, +60.0 ps shift, hold +9.8 ps
     - setup +4.7 ps func, +59.3 ps shift, hold +9.1 ps
   * - Port budgets outside
     - 325 ps capture, 405 ps trigger, 365 ps replay, in both grades
     - met
     - met
     - met
     - met
     - met, worst port setup +4.7 ps (trig_data)
   * - Power
     - sign-off goals 56 mW base, 57 mW final, 68 mW fast grade
     - 54.1 mW
     - 54.1 mW
     - 54.7 mW
     - 54.7 mW
     - 67.2 mW
   * - Throughput
     - at most 16 tap-cycles per output
     - 16
     - 16
     - 16
     - 16
     - 16 (8 cycles an output at 2 taps a cycle)
   * - Size
     - about 48,000 cells, final about 8% more
     - 44,949 cells synthesized
     - 45,224 cells synthesized from the patched RTL
     - 50,113 cells (+11.5%)
     - 50,320 cells synthesized from the patched RTL
     - 47,481 cells (+5.6%)
   * - Records bit-exact to the reference model
     - the sustained two-channel workload
     - all 11 bench runs pass on the RTL, the synthesized and the final netlists
     - 12 runs, one of them for RECORD_MISSES
     - all 12 runs
     - 12 runs, RECORD_MISSES after the correction run in one of them
     - the base's 11 runs at 678.1 ps
   * - Outline and pins
     - die 33,727 um2, pins of release 1.0
     - abstract equal to 1.2's
     - equal to its parent's (frozen), abstract equal to 1.2's
     - the same
     - the same
     - equal to the base's (frozen), abstract equal to 1.2's
   * - Spare cells
     - 1 to 2% of cell area, a cluster within 40 um of each listed register group
     - 21 clusters, 1,239 cells, 143.6 um2 (1.9%), farthest register 37.8 um
     - 85 spares used
     - the same, farthest 33.0 um
     - 89 spares used
     - the same plan, farthest 36.3 um
   * - Metal-only fix
     - no cell added, removed, moved or resized
     -
     - 0 cells added, removed, resized or moved, 188 nets rerouted
     -
     - 0 cells added, removed, resized or moved, 221 nets rerouted
     -
   * - Utilization of the placed scan netlist
     - base 51%, final about 55%, fast grade 53%
     - 50.8%, 51.7% with spares
     - the parent's
     - 55.5%, 56.5% with spares
     - the parent's
     - 54.0%, 54.9% with spares
   * - Region density (R9)
     - below 65% at placement with hold repair (base strips 59.6%)
     - channels 55.3 to 57.3%, strips 58.1 to 58.9%
     - the parent's
     - channels 60.2 to 61.5%, strips 62.9 to 64.2%
     - the parent's
     - channels 57.3 to 60.6%, strips 61.3 to 62.2%
   * - Insertion delay and skew
     - at most 350 ps and 80 ps at every flip-flop and macro clock pin, mean at SS 270 to 350 ps
     - SS 270.4 to 313.9 ps, mean 288.4 ps, skew 43.5 ps, FF skew 31.3 ps
     - the parent's tree
     - SS 273.9 to 316.5 ps, mean 293.1 ps, skew 42.6 ps, FF skew 40.7 ps
     - the parent's tree
     - SS 272.2 to 311.8 ps, mean 287.1 ps, skew 39.5 ps, FF skew 31.4 ps
   * - SLVT share
     - at most 25% of cells
     - 9.5%
     - the parent's
     - 10.0%
     - the parent's
     - 10.4%
   * - Static IR drop
     - 3% per rail
     - 1.56%
     - 1.56%
     - 1.64%
     - 1.64%
     - 1.87%
   * - Routing, DRC and LVS
     - no violation
     - none
     - none
     - none
     - none
     - none
   * - Sign-off
     - SIGNOFF PASS in both modes at every corner
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS

The fixed revisions keep their parent's cells and clock tree, so their placement figures are the parent's. Insertion delay and skew come from our clock check on the final layouts, which measures every flip-flop and macro clock pin (the release run's logs). The static drop assumes a bump every 50 um on each rail (runs/feed_pitch.rst, not repeated since 1.3).

Building older releases
-----------------------

Sign-off's lock check wants an equal copy of every locked limits file, and release 1.4 added signoff/lewisia_zre_fast.limits.toml. A clean checkout of 1.3 or earlier therefore fails the lock check beside the current locked limits. To rebuild one, copy that file from a checkout of 1.4 or later into the older checkout's signoff/ folder and run ``make signoff`` there. The older configurations do not read the file, so nothing else changes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Release
     - Commit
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
