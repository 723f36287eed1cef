Release 1.3
===========

Release 1.3 puts 21 spare cell clusters into both revisions (runs/spare_cells.rst) and makes metal fix 1, RECORD_MISSES and the fix count in ID, on each revision's signed-off layout from those spares (runs/metal_fix_1.rst). Four layouts are signed off: the base and final revisions with spares, and each with metal fix 1.

Runs
----

* Recording run: ``SIGNOFF_RECORD=1 make signoff`` in the working tree at 7d41a16, with the path report's timer setting not yet committed (143e2e4 and 3fa6690 later), which wrote runs/signoff.csv for the base and final revisions. Its sign-off of the two fixed revisions failed the design check, because their benches had 13 and 14 runs where sign-off allows twelve (the record_misses run then took in the stalls, 652f30a). Those two were recorded again at 652f30a with ``signoff run --record`` on the same layouts: SIGNOFF PASS for both.
* Release run: ``SIGNOFF_RELEASE=1 make signoff`` on a clean clone of f980212 beside the locked limits, which judges every configuration by the release bars. f980212 is 652f30a with the recording run's figures and the release switch, whose runs/signoff.csv holds the four rows of the recording run.
* CI: ``bash .ci/run`` on fresh clones with CI=true and an empty HOME: 26 of 26 steps at 7d41a16 (1,142 s) and at f980212 (1,135 s), each while a sign-off run shared the machine.

Verdicts of the release run
---------------------------

The release run took 103 minutes and passed all 46 steps (build/signoff/summary.txt of the clone):

.. code-block:: text

   signoff/lewisia_zre.toml: SIGNOFF PASS lewisia_zre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff/lewisia_zre_final.toml: SIGNOFF PASS lewisia_zre_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff/lewisia_zre_eco1.toml: SIGNOFF PASS lewisia_zre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff/lewisia_zre_final_eco1.toml: SIGNOFF PASS lewisia_zre_final_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   commit f980212
   46 passed, 0 failed

Each run applied the release bars and compared its figures with runs/signoff.csv (the record check passed). The four final DEFs are byte for byte those of the recording run, and the figures below are the same in both runs. Every abstract of the release run, both fixed revisions included, is byte for byte the abstract of 1.1, which 1.2 kept.

Figures
-------

Sign-off figures of the release run, with release 1.2's from its release run (runs/release_1_2.rst). Timing at SS, hold at FF, power at TT on the sustained workload.

.. list-table:: Sign-off of the release run of 1.3 (equal to its recording run), against the release run of 1.2 (ps, mW, um2)
   :header-rows: 1

   * - Figure
     - Base 1.2
     - Base 1.3
     - Base, fix 1
     - Final 1.2
     - Final 1.3
     - Final, fix 1
   * - Setup, func SS
     - +28.1
     - +26.2
     - +26.2
     - +31.0
     - +24.9
     - +24.9
   * - Setup, shift SS
     - +100.8
     - +157.6
     - +116.0
     - +125.1
     - +131.8
     - +60.0
   * - Hold, FF
     - +8.7
     - +7.0
     - +6.9
     - +8.4
     - +9.8
     - +9.8
   * - Power, sustained, TT (goal 56 base, 57 final)
     - 54.02
     - 54.14
     - 54.14
     - 54.31
     - 54.66
     - 54.67
   * - Static IR drop
     - 1.57%
     - 1.56%
     - 1.56%
     - 1.65%
     - 1.64%
     - 1.64%
   * - Cells synthesized
     - 44,949
     - 44,949
     - 45,224
     - 50,113
     - 50,113
     - 50,320
   * - Cell area of the final layout
     - 8,405.9
     - 8,562.1
     - 8,562.1
     - 9,163.1
     - 9,366.2
     - 9,366.2
   * - Cells added, removed, resized, moved
     -
     -
     - 0, 0, 0, 0
     -
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     -
     - 188
     -
     -
     - 221

The fixed revisions' synthesized netlists are the patched RTL's, which sign-off's equivalence compares with the fixed layout. The spare cells do not count there, because they are added in the layout.

The insertion delay at SS from our clock check: base 270.5 to 313.9 ps (mean 288.3 ps, skew 43.5 ps), final 273.9 to 316.5 ps (mean 293.1 ps, skew 42.5 ps), against 308.6 to 337.7 ps (mean 325.7 ps) and 294.8 to 340.4 ps (mean 317.1 ps) in 1.2. The fixed revisions have their parent's tree.

The worst shift figures of the fixed revisions are fix paths: the request registers of the crossing to the answer registers and to the new flip-flops, under the crossing's one-period delay limit, which the shift constraints keep. In func their worst is still the parent's resampler path.

Metal fix 1 in numbers: both fixed layouts have the same cells, fill and taps in the same places as their parents (frozen base_layers), the same pins, pin order and outline, and the same wires and vias on V7, M8, V8 and M9. Sign-off's equivalence and RTL checks pass against the patched RTL, and so does our own equivalence proof with the fix's register map. The scan flush passes on both fixed netlists with the chains' lengths unchanged, since the four new registers are spare flip-flops that stood on the chains already, so the fix costs no scan coverage. The four-state reset check passes on both.

The mutant check of the fixed revisions kept the three survivors of 1.2 (tb/README.rst, Mutants), at zre_channel.sv:477 in the base fix and :489 in the final fix, since the patch moves that line. None of the 50 mutants that either run drew fell in the new logic (mutants/mutants.csv of each run), so the mutant check says nothing of it. The new logic is covered by the record_misses run with its judge, by the set_wins assertion, and by the equivalence proofs.

Changes from 1.2, with their cause:

* Setup in func went from +28.1 to +26.2 ps in the base and from +31.0 to +24.9 ps in the final revision: the spares moved the placement, and the worst paths are still the resamplers' products. Hold went from +8.7 to +7.0 ps and from +8.4 to +9.8 ps.
* The base's worst shift figure, the register crossing's one-period delay limit, came back from +100.8 to +157.6 ps with the new placement.
* The clock tree lost one of its two delay buffers (runs/spare_cells.rst): the mean arrival at SS went from 325.7 to 288.3 ps (base) and from 317.1 to 293.1 ps (final), still within 270 to 350 ps, and the latest sink from 337.7 to 313.9 ps and from 340.4 to 316.5 ps. The final revision's insertion margin is 33.5 ps, against 9.6 ps in 1.2. Skew rose from 29.1 to 43.5 ps and from 45.7 to 42.5 ps, within 80 ps.
* Power rose by 0.12 mW (base) and 0.35 mW (final). The 84 spare flip-flops draw 0.10 and 0.11 mW of it, for their clock pins, in sign-off's per-instance table of the recording run. The rest of the final revision's rise was not split by group.
* Utilization with spares is 0.9 (base) and 1.0 (final) points above the figure without them, and the fullest region is the final revision's east strip at 64.2% of its 65% budget.

The worst-path reports (``make layout-paths``) now agree with sign-off at every clock gate, the 8.5 ps that 1.2 left at the final revision's coefficient macro gates included: the router's timer charges gates whose inputs share a net as switching together, and sign-off does not (tools/README.rst). Output ports still read 10 to 30 ps apart from sign-off in those reports, not traced.

Hand-off views
--------------

The views of all four revisions were rebuilt from their signed-off layouts (``make handoff``) and read back (``make views-check``). All four abstracts of the release run are byte for byte those of 1.1, which 1.2 kept (cmp against the 1.1 release run's views, whose base and final abstracts are equal). The read-back compares every revision's abstract with the base's.

Not run: the release run of 1.2 again, a fix of another kind on the spares, and the layouts of 1.3 with any other spare plan.
