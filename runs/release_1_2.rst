Release 1.2
===========

Release 1.2 recovers the block's power on the sustained workload and changes nothing at its pins. Each SRAM macro is clocked only on its own accesses, and the register groups that load on few cycles sit behind clock gates (run record, Power recovery). Both revisions take the change, the final one through eco/final.patch, which applies unchanged. Both give SIGNOFF PASS with a power goal each, and every target, pin and the outline of 1.1 stand.

Runs
----

``SIGNOFF_RECORD=1 make signoff`` ran on a clean clone of 8d98f16 (24 steps) and recorded both revisions' figures in runs/signoff.csv (ab0ea07). Its verdicts:

.. code-block:: text

   signoff/lewisia_zre.toml: SIGNOFF PASS lewisia_zre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff/lewisia_zre_final.toml: SIGNOFF PASS lewisia_zre_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its only failures were our read-back of the views on both revisions, which could not read the FIXED pins of the new DEFs (``unread pin entry``). 66a4c95 taught it to read them and to fail on any pin that is not FIXED. Run on the 1.1 base layout, whose 274 pins are PLACED, it failed as it should, and on the recording run's layouts it passed.

Release run. ``make signoff`` ran on a clean clone of ab0ea07 beside the locked limits (46 min, 24 steps, none failed):

.. code-block:: text

   signoff/lewisia_zre.toml: SIGNOFF PASS lewisia_zre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff/lewisia_zre_final.toml: SIGNOFF PASS lewisia_zre_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both goals of each revision passed, power among them (power_mw 54.017 and 54.307). The final DEFs of both revisions are byte for byte those of the recording run, and the figures equal. ab0ea07 differs from 8d98f16 in the recorded figures and in 66a4c95, which changes only the read-back. Every figure in this record comes from these two runs. The checks that were not applicable: frozen for the base (nothing frozen), antenna (the kit has no antenna rules), rebuilt (no rebuilt view), levels (no hardened block) and faults (no planted fault listed).

What the sign-off runs left out or estimated, from their notes, is the same in both runs:

* drc ran its deck on 71 of the die's 352 windows, and leaves 87,018 markers (final 88,367) in 13 rules that stock blocks break too unjudged.
* The RTL comparison rests 296 (base) and 409 (final) compare points on 20,000 random cycles, and compares with scan_en at 0 only, without the scan outputs.
* Paths through the SRAM macros, their power and the IR drop are estimates, because the macros have typical timing views only. One set of RC rules serves the slow and the fast corner. Power leaves out glitches.
* The crossings check does not search shift mode and checks structure only.
* The mutant check set aside mutant 24 of the base draw (13 and 25 of the final's) by rule, without proof, and drew others. The three survivors are those of tb/README.rst.
* Sign-off's bench runs compile the RTL without assertions, so the SRAM wrappers' assertion is checked only in our simulator's bench runs (make sim-bench and CI, where every run passed).

After the release commit, 94ba10b corrected the clock gate lines of the worst-path reports, which the release run had read without the derate. ``make layout-paths`` and ``make final-layout-paths`` were run again with it on the release run's layouts. No design file, layout or sign-off figure changed (run record, Power recovery, Gate enables).

Release bars
------------

``signoff run --release`` ran on each configuration in the same clone, one after the other, with nothing open allowed:

.. code-block:: text

   signoff/lewisia_zre.toml --release: SIGNOFF PASS lewisia_zre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff/lewisia_zre_final.toml --release: SIGNOFF PASS lewisia_zre_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The locked-limit row of signoff/pending (cells = 96000) names no failing item, so it does not hold the release back.

1.1 and 1.2 side by side
------------------------

The 1.1 figures come from the release 1.1 records (runs/release_1_1.rst), with power measured again on the sustained window (run record, Power recovery). The 1.2 figures come from the release run.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 17

   * - Figure
     - Base 1.1
     - Base 1.2
     - Final 1.1
     - Final 1.2
   * - Power, sustained workload (mW)
     - 98.93
     - 54.02
     - 99.25
     - 54.31
   * - of it macros, sequential, clock network, rest
     - 73.3, 13.0, 5.4, 7.2
     - 36.1, 8.0, 3.3, 6.6
     - 73.3, 13.5, 5.3, 7.1
     - 36.0, 8.5, 3.4, 6.5
   * - Setup, func SS (ps)
     - +30.4
     - +28.1
     - +34.0
     - +31.0
   * - Setup, shift SS (ps)
     - +181.0
     - +100.8
     - +125.3
     - +125.1
   * - Hold, FF (ps)
     - +7.8
     - +8.7
     - +7.5
     - +8.4
   * - Port hold, FF (ps)
     - +23.0
     - +23.2
     - +26.9
     - +23.9
   * - Insertion at SS, all sinks (ps)
     - 297.0 to 328.5
     - 308.6 to 337.7
     - 308.9 to 340.0
     - 294.8 to 340.4
   * - Insertion at SS, macro clock pins (ps)
     - 302.2 to 320.6
     - 308.6 to 319.2
     - 308.9 to 330.1
     - 294.8 to 320.1
   * - Mean at SS, skew at SS and FF (ps)
     - 309.5, 31.5, 26.0
     - 325.7, 29.1, 21.7
     - 322.2, 31.1, 21.9
     - 317.1, 45.7, 39.5
   * - SLVT share of the final layout
     - 8.9%
     - 9.2%
     - 10.4%
     - 10.8%
   * - Static IR drop, worst rail
     - 2.26%
     - 1.57%
     - 2.29%
     - 1.65%
   * - Utilization of the placed scan netlist
     - 50.8%
     - 50.8%
     - 55.8%
     - 55.5%
   * - Cells, synthesized
     - 45,040
     - 44,949
     - 50,635
     - 50,113
   * - Clock gates
     - 7
     - 32
     - 9
     - 34
   * - Signal wire length (um)
     - 459,156
     - 468,466
     - 490,225
     - 486,899

Causes:

* Power: the macro clock gates took 37 mW and the register gates another 8 mW in each revision (run record, Power recovery). The IR drop fell with the power.
* Setup, func: the base lost 2.3 ps and the final revision 3.0 ps, within what a new placement gives. Both worst paths are resampler products, as in 1.1.
* Setup, shift: the base's worst shift figure is not a shift path but the register crossing's one-period delay limit (set_max_delay with -ignore_clock_latency, the same in both modes), from u_ring.u_bridge.request_address to the register file's offset1. Its route now passes 11 cells (565 ps), and its slack fell from +181.0 to +100.8 ps. The crossing's timing does not depend on the clock tree, so the loss is the placement's. It keeps 100 ps and was not worked on. The final revision's worst shift figure is the same limit, on the read path to result_rdata, and moved by 0.2 ps.
* Hold: about 1 ps better in both revisions. Port hold stays above 23 ps in both (integration notes, Changes from release 1.1).
* Clock tree: the macro pins stayed where 1.1 had them, because each gate took the place of the macro buffer. The register gates' subtrees moved the base's mean 16 ps later and its latest sink 9.2 ps closer to the cap, still 12.3 ps under it. The final revision's latest sink moved 0.4 ps, and its skew rose by 15 ps at SS and 18 ps at FF, because the coefficient macros' pins, behind feeding buffers that were sized up for their gates, are now its earliest sinks. Every figure stays within the specification.
* SLVT: the twelve SLVT macro gates and the repair of a new placement, 0.3 and 0.4 points.
* Synthesis log of the base: the barred clock gate cell is now instantiated 32 times (7 in 1.1), as expected. The note that from power-up, before reset, the cells give x at some outputs where the RTL has a value now names rep0_tvalid and 22 more outputs (3 more in 1.1). We take this to come from the registers behind the new gates, which keep their power-up value until reset opens the gates, and did not trace it further. The four-state reset check and sign-off's netlist simulations start from reset and pass.
* Cells: synthesis gave 91 (base) and 522 (final) fewer cells. The gates add 25 cells to each revision. The rest was not traced.

Pins and views
--------------

The LEF of each revision is byte for byte that of release 1.1 (cmp against the views of the 1.1 recording run), and the read-back compared every pin of each with the pin table and the final's with the base's (make views-check in the release run). Each timing view in a small top read every port within 40 ps of the flat sign-off, with largest differences of 31.6, 22.0 and 17.2 ps in the base and 30.3, 21.7 and 16.1 ps in the final revision (SS, TT, FF). The hand-off views were rebuilt from the release run and read back.

Not run
-------

* The drop check at other bump pitches (runs/feed_pitch.rst was run at 1.0's power).
* A second workload for power.
