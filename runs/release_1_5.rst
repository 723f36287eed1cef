Release 1.5
===========

Release 1.5 adds the final revision's fast grade, the final revision's function at 1.47456 GHz in the base's outline and pins (runs/final_fast_grade.rst). Six configurations are signed off: the five of 1.4, which come out as released, and the new one.

Runs
----

* Recording run of the final revision's fast grade: ``signoff run signoff/lewisia_zre_final_fast.toml --record`` at 9442d41, which added its rows to runs/signoff.csv (c264856). The rows of the five 1.4 configurations are unchanged.
* Release run: ``SIGNOFF_RELEASE=1 make signoff`` on a clean clone of c264856 beside the locked limits, which judges every configuration by the release bars and compares its figures with runs/signoff.csv.
* CI: ``bash .ci/run`` on fresh clones with CI=true and an empty HOME, each alone on the machine (doc/build_and_test.rst, Testing in CI).
* The commits after c264856 change documents, CI and one check of our own outside the layout flow (checks/correction_hold.sv with its make target), which no stage of make signoff reads. make signoff was not run again on them.

Verdicts of the release run
---------------------------

VERDICTS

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

EXCERPTS

Not run
-------

* make signoff was not run again after c264856 (above).
* The new configuration has no metal fix, and no spare use was planned for it.
