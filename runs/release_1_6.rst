Release 1.6
===========

Release 1.6 adds metal fix 1 on both fast grades, lewisia_zre_fast_eco1 and lewisia_zre_final_fast_eco1, at 678.1 ps (runs/metal_fix_1_fast.rst), and the bench's fix of its reset race (runs/bench_resets.rst). Eight configurations are to be signed off: the six of 1.5, which must come out as released, and the two new ones.

This record is written while the release run is still going: it gives what the run had finished when the record was committed, and release 1.6 is not declared until its last configuration has passed.

Runs
----

* Recording runs of both fast fixes: ``signoff run signoff/lewisia_zre_final_fast_eco1.toml --record`` and the same for lewisia_zre_fast_eco1, in the working tree at 01e2397, which added their rows to runs/signoff.csv (b0c74da). The rows of the six 1.5 configurations are unchanged.
* Release run: ``SIGNOFF_RELEASE=1 make signoff`` on a clean clone of b0c74da beside the locked limits, which judges every configuration by the release bars and compares its figures with runs/signoff.csv. It started at 22:16 and builds the configurations one after another in the order of scripts/signoff.sh, the two fast fixes last.
* CI: ``bash .ci/run`` on a fresh clone of 962f6f2 with CI=true and an empty HOME: 54 of 54 steps in 1,126 s, with a sign-off run on 12 cores for most of it.
* The commits after b0c74da change documents only.
* References: the final DEFs of the four 1.2288 GHz configurations were compared with those of 1.3's recording run, kept since then. The files of 1.5's run were not kept, so the fast grade's and the final revision's fast grade's DEFs were rebuilt from a checkout of c264856 (make fast-layout-final, make final-fast-layout-final), and came out byte for byte as in this checkout before the run. Abstracts were compared with the base's abstract of 1.3, which is 1.2's.

Where the run stood
-------------------

When this record was last committed, 89 steps had passed and none had failed, six configurations had finished and the fast fix's sign-off had passed:

.. code-block:: text

   SIGNOFF PASS lewisia_zre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lewisia_zre_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lewisia_zre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lewisia_zre_final_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lewisia_zre_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lewisia_zre_final_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lewisia_zre_fast_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each of the six applied the release bars, and the record check passed on each. Their final DEFs are byte for byte the references above, and so are the abstracts of their hand-off views. Every one of our own checks passed on them, the new check of the layers and rewired nets on both 1.2288 GHz fixes among them (eco1: 71 parent nets rewired, none within 20 ps of setup, 6 within 20 ps of hold).

The fast fix's sign-off applied the release bars and its record check passed (setup +6.1 ps, hold +9.1 ps, 67.20 mW, as its row); its worst-path, capture and hand-off steps were running, and the final fast fix was still to come.

.. list-table:: Sign-off of the six configurations of 1.5 in this run (ps, mW)
   :header-rows: 1

   * - Configuration
     - Setup func
     - Hold
     - Power, row of runs/signoff.csv
   * - Base
     - +26.2
     - +7.0
     - 54.31, 54.14
   * - Final
     - +24.9
     - +9.8
     - 55.18, 54.66
   * - Base, metal fix 1
     - +26.2
     - +6.9
     - 54.31, 54.14
   * - Final, metal fix 1
     - +24.9
     - +9.8
     - 55.19, 54.67
   * - Fast grade
     - +4.7
     - +9.1
     - 67.20, 67.20
   * - Final revision, fast grade
     - +7.2
     - +6.5
     - 68.33, 68.33

Timing equals the rows. The power of the four 1.2288 GHz configurations reads 0.17 to 0.52 mW above their rows, within the record check's 2%, while the fast grades' equals theirs. The layouts are the same, so the difference lies in the activity of the bench's workload run, whose one changed input is the bench's reset timing; its busy window and cycle counts are unchanged, and the cause was not traced further.

Not yet run
-----------

* The rest of lewisia_zre_fast_eco1 (worst paths, capture, hand-off views and their read-back) and all of lewisia_zre_final_fast_eco1. The final fast fix has passed a whole sign-off run of its own (runs/metal_fix_1_fast.rst), without the release bars.
