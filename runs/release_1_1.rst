Release 1.1
===========

Release 1.0 left both revisions SIGNOFF OPEN on one item of the RTL comparison: the comparison's own RTL read joined the sixteen 3-bit rows of zre_channel's tag_index into two 24-bit rows in its own order, so 30 registers of each revision differed and 6 had no partner (runs/register_names.rst). Release 1.1 fixes that in the RTL, keeps every pin where 1.0 put it, runs both revisions through one flow, and raises the base's port hold margin. Both revisions now give SIGNOFF PASS.

Runs
----

``SIGNOFF_RECORD=1 make signoff`` ran on a clean clone of 0bb7a28 (45 min, 24 steps, none failed) and recorded both revisions' figures in runs/signoff.csv (57e384c). Its verdicts:

.. code-block:: text

   signoff/lewisia_zre.toml: SIGNOFF PASS lewisia_zre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff/lewisia_zre_final.toml: SIGNOFF PASS lewisia_zre_final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

In a recording run, record writes the figures and compares nothing, and lock had no locked limits beside that clone to compare with. The release run then judged both.

Release run. ``make signoff`` ran on a clean clone of 57e384c beside the locked limits (45 min, 24 steps, none failed):

.. code-block:: text

   signoff/lewisia_zre.toml: SIGNOFF PASS lewisia_zre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff/lewisia_zre_final.toml: SIGNOFF PASS lewisia_zre_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of the recording run, but for the bench's simulation time. The final DEFs are byte for byte the same, and the GDS files differ only in their time stamps (BGNLIB and BGNSTR records). The design files of 0bb7a28 and 57e384c are the same, since 57e384c only adds the recorded figures. Every figure in this record comes from these two runs. The checks that were not applicable: frozen for the base (nothing frozen), antenna (the kit has no antenna rules), rebuilt (no rebuilt view), levels (no hardened block) and faults (no planted fault listed).

Release bars. ``signoff run --release`` ran on each configuration in the same clone, one after the other, with nothing open allowed:

.. code-block:: text

   signoff/lewisia_zre.toml: SIGNOFF PASS lewisia_zre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff/lewisia_zre_final.toml: SIGNOFF PASS lewisia_zre_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The locked-limit row of signoff/pending (cells = 96000) names no failing item, so it does not hold the release back. What the sign-off runs left out or estimated, from their notes, is the same in every run of this record:

* drc ran its deck on 71 of the die's 352 windows, and leaves 87,436 markers in 12 rules that stock blocks break too (87,800 in the final revision) unjudged.
* The RTL comparison rests 296 (base) and 411 (final) compare points on 20,000 random cycles, and compares with scan_en at 0 only, without the scan outputs.
* Paths through the SRAM macros, their power and the IR drop are estimates, because the macros have typical timing views only. One set of RC rules serves the slow and the fast corner.
* The crossings check does not search shift mode and checks structure only. Power leaves out glitches.
* The mutant check set aside mutant 24 of the base draw (9 and 25 of the final's) by rule, without proof, each changing only a RAM's idle pins, unused reads, the order of words or scan mode, and drew others. The three survivors are those of tb/README.rst.

RTL comparison
--------------

Synthesis warned that another reader may join the rows of four arrays written at constant indexes: tag_index and word_buffer in zre_channel, and pending_address and pending_data in zre_ring_node. Only tag_index failed to pair, but each of them could fail for the next reader or a later netlist ECO, so all four became packed vectors, in the base RTL and in eco/final.patch alike (9312378, design review row C1). The function is unchanged. The synthesis logs of both revisions hold no such warning now. What they do show:

* base: the clock gates' cell is barred in the synthesis setup but instantiated by zre_clock_gate (7 gates, expected), and a note that from power-up, before reset, the cells give x at rep0_tvalid and 3 more outputs where the RTL has a value, because both arms of a choice agree while what chooses is still unknown. The four-state reset check and sign-off's netlist simulations start from reset and pass.
* final: the same note on the clock gates (9 gates).

Compare points that sign-off could not prove, from each run's points.txt:

.. list-table::
   :header-rows: 1

   * - Revision
     - Release 1.0 (c4b957d)
     - Release 1.1 (0bb7a28)
   * - base
     - 6 differ, 6 without a partner, 24 unmatched, 303 on random cycles
     - 296 on random cycles
   * - final
     - 6 differ, 6 without a partner, 24 unmatched, 415 on random cycles
     - 411 on random cycles

The points left to random cycles are multiplier outputs (the resamplers' products, and the correction units' in the final revision), which the comparison leaves to 20,000 random cycles by its own design, and which our own equivalence run proves. The 'tool:' row of signoff/pending is gone (fae11ae), and no exception stands in for the fix.

Cells, bench, coverage and mutants on the changed RTL, from the sign-off's checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Synthesized cells
     - 45,040 (1.0: 46,484)
     - 50,635 (1.0: 50,896)
   * - Bench runs, RTL in Verilator
     - 11 of 11
     - 12 of 12
   * - Lines, branches covered
     - 99.6%, 99.2%
     - 99.6%, 99.3%
   * - Mutants caught, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Bench on the synthesized and final netlists
     - passed
     - passed

The mutant survivors are the same three as in 1.0 (tb/README.rst). The resets run also passes seeds 1 to 20 on both revisions (runs/bench_resets.rst).

1.0 against 1.1
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base 1.0
     - Base 1.1
     - Final 1.0
     - Final 1.1
   * - Setup, func SS (ps)
     - +39.5
     - +30.4
     - +24.1
     - +34.0
   * - Setup, shift SS (ps)
     - +207.8
     - +181.0
     - +110.3
     - +125.3
   * - Hold, FF (ps), whole block
     - +2.8
     - +7.8
     - +9.4
     - +7.5
   * - Hold, FF (ps), worst port path
     - +2.8 (trig_data)
     - +23.0 (trig_data)
     - +13.3 (scan_in)
     - +26.9 (ring_in_data)
   * - Synthesized cells
     - 46,484
     - 45,040
     - 50,896
     - 50,635
   * - Placed cells, cell area (um2)
     - 55,160, 8,324.9
     - 54,339, 8,295.6
     - 60,105, 9,037.7
     - 59,459, 9,058.1
   * - Utilization of the placed scan netlist
     - 51.1%
     - 50.8%
     - 55.9%
     - 55.8%
   * - Clock at SS: insertion, mean, skew (ps)
     - 284.9 to 314.0, 297.8, 29.1
     - 297.0 to 328.5, 309.5, 31.5
     - 290.0 to 322.8, 301.5, 32.8
     - 308.9 to 340.0, 322.2, 31.1
   * - Clock skew at FF (ps)
     - 26.9
     - 26.0
     - 24.4
     - 21.9
   * - SLVT share
     - 9.6%
     - 8.9%
     - 12.1%
     - 10.4%
   * - Static IR drop, worst rail
     - 2.28%
     - 2.26%
     - 2.29%
     - 2.29%
   * - Power (mW)
     - 89.2
     - 89.2
     - 89.7
     - 89.6
   * - Wire length (mm)
     - 464.1
     - 459.2
     - 490.7
     - 490.2
   * - Bank channels, strips at the hold trial
     - 58.9 to 60.4%, 56.7 to 57.3%
     - 54.3 to 56.1%, 57.2 to 57.8%
     - 58.4 to 59.9%, 62.6 to 63.3%
     - 58.3 to 60.0%, 62.6 to 63.2%

Insertion and skew come from our clock check (every flip-flop and macro clock pin), the rest from sign-off and the floorplan check.

Causes:

* Cells. Synthesis of the changed RTL used 779 fewer buffers in the base and 261 fewer cells in the final revision. The registers are the same in number and function, only four arrays are named differently, and the synthesis of the same logic under other names buffered differently.
* Port hold. The flow's constraints now repair every input path against 15 ps below the 0 ps minimum delay (constraints/lewisia_zre.layout.sdc), and the routed repair works on the same constraints in functional mode. The base's port paths rose from +2.8 to at least +23.0 ps, and the final's from +13.3 to at least +26.9 ps. The hold buffers on rep0_tready and rep1_tready cost the final revision 44 ps of setup on those inputs (+78.5 to +34.0 ps), which is now its worst path. Internal hold stays at +7.5 to +7.8 ps, the routed repair's 1 ps margin plus the difference to sign-off's extraction.
* Setup of the base. The worst path is now u_channel1's resampler multiply (tap_coef to product, 654 ps of cells against 634 ps for the 1.0 worst of the same kind), launched from a gated branch of the clock 47 ps later than the capturing register. The new synthesis mapped that multiplier a little slower, and the deeper tree below (next item) moved the launch later.
* Setup of the final revision. The 1.0 worst was u_channel0's multiply at +24.1 ps. In 1.1 the multipliers have +34 ps or more, and the port paths of the replay tready inputs bind.
* Clock. The tree builder made the clk tree one level deeper (7 against 6) for both revisions on the new placement, so the mean arrival at SS rose by 12 ps in the base and 21 ps in the final. Both stay within the 270 to 350 ps window, and the largest insertion (340.0 ps in the final) under the 350 ps cap. Skew changed by less than 3 ps.
* Bank channels. The base now takes the final revision's 90% cap on the bank channels in global placement, which took them from 58.9 to 60.4% down to 54.3 to 56.1%. After routing they read 56.0 to 71.1% (channel 1), which the floorplan check reports and does not judge.
* SLVT, power, drop and wire length follow the new netlists and placements, each within a few percent.

Pins and views
--------------

Both floorplans placed every pin from the pin assignment table, made by scripts/pin_table.py from the base revision's final DEF at c4b957d. The read-back compared every pin of each revision's 1.1 abstract with the table and passed. It failed on a copy of the table with cap_tdata[5] moved down 10.4 um (``build/views_bad/moved_pin.log``)::

   FAIL 1 pins differ from build/views_bad/moved_pin.csv: cap_tdata[5] (abstract [('M6', (0, 90368, 69, 90400))], table [('M6', (0, 80000, 69, 80032))])
   views check: 1 failures

The 1.1 abstracts of both revisions are byte for byte those of 1.0, obstructions included. The final revision's frozen check (pins, pin order and outline against the base's final DEF) passed. The timing views' read-back came within 28.5, 18.6 and 14.4 ps of the flat sign-off for the base (SS, TT, FF) and 28.3, 21.1 and 17.4 ps for the final, against the 40 ps tolerance.

Not run or not judged
---------------------

* The capture trial of runs/capture_placement.rst was not repeated on the 1.1 netlists. ``make layout-capture`` reports the 1.1 layouts in each make signoff run.
