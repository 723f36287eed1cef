Runs
====

One row per run that reached a stage or decided something. Timing is at SS with 5% OCV and 25 ps setup uncertainty, in ps. Hold is at the fast corner before any hold repair unless the row says otherwise. Area is standard cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-taps (TAPS_PER_CYCLE 1, 2, 4)
     - 9e2078e
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 6,247 / 6,770 / 8,066
     - synth_taps.rst
   * - layout, first settings
     - 9e2078e (RTL)
     - detailed placement
     - -160.8
     - not recorded
     - not recorded
     - not recorded
     - none
     - not recorded
     - layout_first_netlist.rst
   * - layout, placer repairs and derived channels
     - 9e2078e (RTL)
     - global route after placement
     - +8.2
     - 0
     - -6.4
     - 0
     - none
     - 7,884
     - layout_first_netlist.rst
   * - layout, scan ports budgeted in func
     - 038f6e4
     - global route after placement
     - +8.6
     - 0
     - -6.4
     - 0
     - none
     - 7,884
     - layout_first_netlist.rst

   * - layout-final, first routed layout, whole sign-off
     - 4f03f05 (stages), 9e2078e (RTL)
     - detailed route, GDS, sign-off
     - +27.3
     - 0
     - +3.4 (FF, after repair)
     - 0
     - 26 router, 20 sign-off routing items
     - 8,365
     - layout_route.rst
   * - layout-final, root delay and port buffers, partial sign-off
     - 4f03f05 (stages), 9e2078e (RTL)
     - detailed route, GDS
     - +27.6
     - 0
     - +4.5 (after repair)
     - 0
     - 13 router, 8 sign-off routing items, DRC deck clean
     - not recorded
     - layout_route.rst
   * - layout with flipped banks, partial sign-off
     - 02a8e07 with channels at 45%, no ECO stage
     - detailed route, GDS
     - -58.4 (scan_out[13], before the ECO stage)
     - -58.4
     - +0.5
     - 0
     - 0 router, routing passes
     - not recorded
     - layout_flipped.rst
   * - correction-logic trial in the frozen outline
     - 5b09ba0 (trial RTL)
     - global route after placement, hold trial
     - -6.6 (placed)
     - -11.0
     - -8.3 (before repair)
     - 0
     - none
     - 7,403.9 synthesized
     - correction_trial.rst
   * - make signoff, clean checkout
     - 46bed3c
     - GDS, whole sign-off
     - +33.2
     - 0
     - +9.9 (FF)
     - 0
     - 0 router, 0 sign-off routing items
     - 8,420.1
     - layout_flipped.rst
   * - make signoff, clean checkout, SIGNOFF PASS
     - 5d20555
     - GDS, whole sign-off
     - +25.9
     - 0
     - +7.9 (FF)
     - 0
     - 0 router, 0 sign-off routing items
     - 8,435.9
     - layout_flipped.rst, signoff.csv
   * - make signoff, clean checkout, repeat, SIGNOFF PASS with the record check
     - 8860ca3
     - GDS, whole sign-off
     - +25.9
     - 0
     - +7.9 (FF)
     - 0
     - 0 router, 0 sign-off routing items
     - 8,435.9
     - layout_flipped.rst
   * - base, register names as the RTL read gives them, whole sign-off
     - working tree after 399b4dd
     - GDS, whole sign-off
     - +39.5
     - 0
     - +2.8 (FF)
     - 0
     - 0 router, 0 sign-off routing items
     - 8,324.9
     - register_names.rst
   * - drop at the base's feed pitch and coarser (55, 60, 70 um), ``--only ir``
     - working tree, same base layout
     - static drop only
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 8,324.9
     - feed_pitch.rst
   * - final revision, bank channel caps of none, 50, 70, 80, 85 and 90%
     - working tree
     - placement and hold repair trial
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - none
     - not recorded
     - final_revision.rst
   * - final revision, first routed layout, ``--only slack``
     - working tree
     - GDS
     - -1.8 (scan_out[11] port budget)
     - -1.8
     - not recorded
     - 0
     - 0 router
     - 9,037.7
     - final_revision.rst
   * - make signoff, clean checkout, both revisions, recorded
     - 10a226e
     - GDS, whole sign-off of each
     - base +39.5, final +24.1
     - 0
     - base +2.8, final +9.4 (FF)
     - 0
     - 0 router, 0 sign-off routing items
     - base 8,324.9, final 9,037.7
     - final_revision.rst, signoff.csv
   * - release 1.0, make signoff, clean checkout, both revisions, recorded
     - c4b957d
     - GDS, whole sign-off of each, hand-off views
     - base +39.5, final +24.1
     - 0
     - base +2.8, final +9.4 (FF)
     - 0
     - 0 router, 0 sign-off routing items
     - base 8,324.9, final 9,037.7
     - final_revision.rst, signoff.csv
   * - resets run, seeds 1 to 200, bench before and after its three fixes
     - fd6b791
     - RTL simulation
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not recorded
     - bench_resets.rst
   * - capture guide in the north-west, release 1.0 netlist, with a control
     - working tree after c0d6ffd
     - GDS, router left 36 violations (guide), 0 (control)
     - guide -66.6 (scan_out[14]), control +11.5, placement estimates
     - not recorded
     - not recorded
     - not recorded
     - 36 / 0 router
     - not recorded
     - capture_placement.rst
   * - 1.1 trial, both revisions, whole sign-off
     - working tree after fae11ae, flow of 5151030
     - GDS, whole sign-off of each
     - base +30.4, final +34.0
     - 0
     - base +7.8, final +7.5 (FF)
     - 0
     - 0 router, 0 sign-off routing items
     - base 8,295.6, final 9,058.1
     - release_1_1.rst
   * - make signoff, clean checkout, both revisions, recorded
     - 0bb7a28
     - GDS, whole sign-off of each, hand-off views
     - base +30.4, final +34.0
     - 0
     - base +7.8, final +7.5 (FF)
     - 0
     - 0 router, 0 sign-off routing items
     - base 8,295.6, final 9,058.1
     - release_1_1.rst, signoff.csv
   * - release 1.1, make signoff, clean checkout beside the locked limits, both revisions
     - 57e384c
     - GDS, whole sign-off of each, hand-off views
     - base +30.4, final +34.0
     - 0
     - base +7.8, final +7.5 (FF)
     - 0
     - 0 router, 0 sign-off routing items
     - base 8,295.6, final 9,058.1
     - release_1_1.rst
   * - release 1.1 layouts, power check alone on the sustained window, both revisions
     - 0bb7a28
     - power
     - not timed
     - not timed
     - not timed
     - none
     - none
     - base 8,295.6, final 9,058.1
     - power_recovery.rst
   * - release 1.2 layouts, power check alone over the whole workload run, both revisions
     - 8d98f16
     - power
     - not timed
     - not timed
     - not timed
     - none
     - none
     - base 8,405.9, final 9,163.1
     - power_recovery.rst
   * - macro clock gates alone, base, power check alone
     - 20fdb6d
     - GDS, power
     - not timed
     - not timed
     - not timed
     - 0
     - not judged
     - not read
     - power_recovery.rst
   * - release 1.2, make signoff, clean checkout, both revisions, recorded
     - 8d98f16
     - GDS, whole sign-off of each, hand-off views
     - base +28.1, final +31.0
     - 0
     - base +8.7, final +8.4 (FF)
     - 0
     - 0 router, 0 sign-off routing items
     - base 8,405.9, final 9,163.1
     - release_1_2.rst, power_recovery.rst, signoff.csv
   * - release 1.2, make signoff, clean checkout beside the locked limits, both revisions
     - ab0ea07
     - GDS, whole sign-off of each, hand-off views
     - base +28.1, final +31.0
     - 0
     - base +8.7, final +8.4 (FF)
     - 0
     - 0 router, 0 sign-off routing items
     - base 8,405.9, final 9,163.1
     - release_1_2.rst
   * - spare cells and metal fix 1, development layouts of both revisions (uncommitted flow states)
     - dd13748 to 7d41a16
     - GDS, flow timing, fix stage
     - fix paths from -446 to +105.7
     - not recorded
     - not recorded
     - 0
     - 0 router
     - not recorded
     - spare_cells.rst, metal_fix_1.rst
   * - release 1.3, make signoff, recorded, all four revisions
     - 7d41a16 with local changes (the path report's timer setting); eco1 and final_eco1 recorded again at 652f30a
     - GDS, metal fix, whole sign-off of each, hand-off views
     - base +26.2, final +24.9, eco1 +26.2, final_eco1 +24.9
     - 0
     - base +7.0, final +9.8, eco1 +6.9, final_eco1 +9.8 (FF)
     - 0
     - 0 router, 0 sign-off routing items
     - base 8,562.1, final 9,366.2 (with spares)
     - release_1_3.rst, spare_cells.rst, metal_fix_1.rst, signoff.csv
   * - release 1.3, make signoff with the release bars, clean checkout beside the locked limits, all four revisions
     - f980212
     - GDS, metal fix, whole sign-off of each with the release bars, hand-off views
     - base +26.2, final +24.9, eco1 +26.2, final_eco1 +24.9
     - 0
     - base +7.0, final +9.8, eco1 +6.9, final_eco1 +9.8 (FF)
     - 0
     - 0 router, 0 sign-off routing items
     - base 8,562.1, final 9,366.2
     - release_1_3.rst
   * - fast grade trial, the base RTL at 678.1 ps on the base floorplan (chain ends of the base)
     - d96eaca's constraints and flow without the chain-end rule, eco/fast.patch with the period only (uncommitted)
     - GDS, sign-off timing checks only
     - -49.6 at placement (231 endpoints), -1.0 flow, +2.8 sign-off
     - -2,737.6 at placement
     - +8.8 (FF, sign-off)
     - 0
     - 0 router
     - 8,047.3 placed
     - fast_grade.rst
   * - fast grade, recorded
     - d96eaca
     - GDS, whole sign-off
     - -68.2 at placement (9 endpoints), +6.5 flow, +4.7 sign-off
     - not recorded
     - +9.1 (FF, sign-off)
     - 0
     - 0 router, 0 sign-off routing items
     - 9,005.4
     - fast_grade.rst, signoff.csv
   * - release 1.4, make signoff with the release bars, clean checkout beside the locked limits, all five configurations
     - 40db5b2
     - GDS, metal fix, whole sign-off of each with the release bars, hand-off views
     - base +26.2, final +24.9, eco1 +26.2, final_eco1 +24.9, fast +4.7
     - 0
     - base +7.0, final +9.8, eco1 +6.9, final_eco1 +9.8, fast +9.1 (FF)
     - 0
     - 0 router, 0 sign-off routing items
     - base 8,562.1, final 9,366.2, fast 9,005.4
     - release_1_4.rst
   * - final revision's fast grade trial, the final revision's source with eco/fast.patch alone
     - 1ea9527 with eco/final_fast.patch empty
     - placement with the floorplan check
     - -37.3 at placement (246 endpoints)
     - -2,871.9 at placement
     - not timed
     - none
     - none
     - 9,103.3 placed
     - final_fast_grade.rst
   * - final revision's fast grade, first draft (shared multiplier, access copied into clk registers)
     - uncommitted draft of eco/final_fast.patch
     - placement with the floorplan check
     - -73.9 at placement (103 endpoints)
     - -2,156.1 at placement
     - not timed
     - none
     - none
     - 8,919.1 placed
     - final_fast_grade.rst
   * - final revision's fast grade, second draft (handshakes from registers), and three layout settings at the hold trial
     - uncommitted draft of eco/final_fast.patch
     - GDS, whole sign-off (power 70.77 mW against 70, record)
     - -54.1 at placement, +8.7 flow, +7.0 sign-off
     - -5,380.4 at placement
     - +6.7 (FF, sign-off)
     - 0
     - 0 router
     - 9,646.4
     - final_fast_grade.rst
   * - final revision's fast grade, recorded
     - 9442d41 (source, flow and layout of 7976837)
     - GDS, whole sign-off
     - -53.9 at placement (21 endpoints), +5.3 flow, +7.2 sign-off
     - -327.3 at placement
     - +6.5 (FF, sign-off)
     - 0
     - 0 router, 0 sign-off routing items
     - 9,427.8
     - final_fast_grade.rst, signoff.csv
   * - release 1.5, make signoff with the release bars, clean checkout beside the locked limits, all six configurations
     - c264856
     - GDS, metal fix, whole sign-off of each with the release bars, hand-off views
     - base +26.2, final +24.9, eco1 +26.2, final_eco1 +24.9, fast +4.7, final_fast +7.2
     - 0
     - base +7.0, final +9.8, eco1 +6.9, final_eco1 +9.8, fast +9.1, final_fast +6.5 (FF)
     - 0
     - 0 router, 0 sign-off routing items
     - base 8,562.1, final 9,366.2, fast 9,005.4, final_fast 9,427.8
     - release_1_5.rst

   * - metal fix 1 of the fast grade, first drafts (decode near the answer registers, then near the request registers, then through inverter copies)
     - uncommitted drafts of flow/metal_fix.tcl on 620dd7c
     - fix routed in place, router's timing
     - -85.9, -24.6, +10.7 (result_rdata[2], router's timer)
     - -168.9, -24.6, 0
     - +9.9 (FF, router)
     - 0
     - 0 router
     - 9,005.4 (parent's)
     - metal_fix_1_fast.rst
   * - metal fix 1 of both fast grades, attempt at holding M6 and M7 (FIX_HOLD_ABOVE=M5)
     - 38b47fc
     - fix routed on M2 to M5 with every other wire held, sign-off timing and frozen
     - fast -4.1, final fast +5.5 (sign-off)
     - fast -4.1
     - +9.1, +6.5 (FF, sign-off)
     - 0
     - fast 0, final fast 6 router markers, sign-off DRC passed
     - 9,005.4, 9,427.8 (parents')
     - metal_fix_1_fast.rst
   * - metal fix 1 of both fast grades, recorded
     - 01e2397 (later commits change documents and runs/signoff.csv only)
     - metal fix, whole sign-off
     - fast +6.1, final fast +5.4
     - 0
     - +9.1, +6.5 (FF, sign-off)
     - 0
     - 0 router, 0 sign-off routing items
     - 9,005.4, 9,427.8 (parents')
     - metal_fix_1_fast.rst, signoff.csv

   * - every configuration from the sources with RECORD_MISSES, first crossing mend
     - 7c5d0ab
     - routed, fast grades' sign-off slack only
     - router base +18.5, final +23.8, fast +6.3, final fast +6.4; fast +6.7 (sign-off)
     - 0
     - router +9.5, +7.4, +7.3, +8.6; fast +7.1 (sign-off)
     - 0
     - 0 router
     - synthesized 6,678.5 (base) to 7,385.5 (final fast)
     - ring_mends.rst
   * - every configuration, third crossing mend
     - 6de74a2
     - base whole sign-off (PASS), fast grades' sign-off slack only
     - router base +9.3, final +25.3, fast +0.3, final fast +1.2; sign-off fast +2.7, final fast +3.4
     - 0
     - router +8.7, +8.8, +8.7, +7.7; sign-off fast +8.4, final fast +7.1
     - 0
     - 0 router
     - not recorded
     - ring_mends.rst
   * - fast grade with the trigger input box, trial
     - 6de74a2 with the box setting, not committed
     - routed
     - router -165.2
     - router -378.3
     - router +9.7
     - 0
     - not recorded
     - not recorded
     - ring_mends.rst
   * - every configuration, final crossing mend, recorded
     - 5952356 to c8c495e (signoff/pending only between)
     - whole sign-off
     - sign-off base, final, fast, final fast: +27.9 +31.6 +3.9 +5.3
     - 0
     - sign-off +10.2 +6.6 +7.7 +8.2 (FF)
     - 0
     - 0 router, 0 sign-off routing items
     - 8,549.7, 9,369.4, 9,096.6, 9,468.0 (placed)
     - ring_mends.rst, signoff.csv

DRC counts are the router's own and the sign-off's routing items after detailed routing; placement rows have none. The routed rows' netlist is byte for byte the one that the current RTL gives.
