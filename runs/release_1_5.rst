Release 1.5
===========

Release 1.5 adds the final revision's fast grade, the final revision's function at 1.47456 GHz in the base's outline and pins (runs/final_fast_grade.rst). Six configurations are signed off: the five of 1.4, which come out as released, and the new one.

Runs
----

* Recording run of the final revision's fast grade: ``signoff run signoff/lewisia_zre_final_fast.toml --record`` at 9442d41, which added its rows to runs/signoff.csv (c264856). The rows of the five 1.4 configurations are unchanged.
* Release run: ``SIGNOFF_RELEASE=1 make signoff`` on a clean clone of c264856 beside the locked limits, which judges every configuration by the release bars and compares its figures with runs/signoff.csv.
* CI: ``bash .ci/run`` on fresh clones with CI=true and an empty HOME, each alone on the machine: 46 of 46 steps in 802 s on 5b722f9, and 47 of 47 in 775 s on d72688d, the record of the release included. A run on 0688986 was cut short when the machine's disk filled with build folders of earlier sessions, and is not counted.
* The commits after c264856 change documents, CI and one check of our own outside the layout flow (checks/correction_hold.sv with its make target), which no stage of make signoff reads. make signoff was not run again on them.

Verdicts of the release run
---------------------------

The release run took 152 minutes and passed all 74 steps (build/signoff/summary.txt of the clone):

.. code-block:: text

   signoff/lewisia_zre.toml: SIGNOFF PASS lewisia_zre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff/lewisia_zre_final.toml: SIGNOFF PASS lewisia_zre_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff/lewisia_zre_eco1.toml: SIGNOFF PASS lewisia_zre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff/lewisia_zre_final_eco1.toml: SIGNOFF PASS lewisia_zre_final_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff/lewisia_zre_fast.toml: SIGNOFF PASS lewisia_zre_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff/lewisia_zre_final_fast.toml: SIGNOFF PASS lewisia_zre_final_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   commit c264856
   74 passed, 0 failed

Each run applied the release bars, and the record check passed on all six. The final DEFs of the four 1.3 configurations are byte for byte those of 1.3's recording run, as in the release run of 1.4, and the fast grade's and the new configuration's are byte for byte those of their recording runs, so every sign-off figure equals its row in runs/signoff.csv. The placement stage changed for the new configuration's trigger input box, and the base, the final revision and the fast grade were placed again with it before the release run: their placements were byte for byte the old ones. The abstract of every configuration is byte for byte 1.3's, which is 1.1's.

Figures
-------

The five configurations of 1.4 read as in runs/release_1_4.rst. The new configuration, from this run:

.. list-table:: Sign-off of the final revision's fast grade in the release run of 1.5 (ps, mW, um2)
   :header-rows: 1

   * - Figure
     - Value
   * - Clock period
     - 678.1
   * - Setup, func SS
     - +7.2
   * - Setup, shift SS
     - +67.1
   * - Hold, FF
     - +6.5
   * - Power, goal 70
     - 68.33
   * - IR drop, worst rail
     - 1.84%
   * - Synthesized cells
     - 50,557
   * - Cell area
     - 9,427.8

Our own checks
--------------

Every one of our own checks passed on all six. Excerpts of the new configuration's:

.. code-block:: text

   clock clk: 10932 sinks, 12 of them macro clock pins, wires extracted
   slow  insertion 271.7 to 306.8 ps, mean 289.4 ps, skew 35.1 ps; macros 271.7 to 296.9 ps
   fast  insertion 157.7 to 181.8 ps, mean 166.6 ps, skew 24.1 ps; macros 162.9 to 176.9 ps
   clock check: passed
   ...
   chain 15: 472 flops
   scan flush: passed
   ...
   ok   outline and all 276 pins equal to build/handoff/base/lewisia_zre.lef
   ok   all 274 signal pins of the abstract where flow/lewisia_zre.pins.csv puts them
   views check: passed
   ok   267 of 267 ports within 40 ps of sign-off, largest difference 23.6 ps
   views timing check: passed

Not run
-------

* make signoff was not run again after c264856 (above).
* The new configuration has no metal fix, and no spare use was planned for it.
