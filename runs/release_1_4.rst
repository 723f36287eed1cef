Release 1.4
===========

Release 1.4 adds the fast grade, the base revision's function at 1.47456 GHz in the base's outline and pins (runs/fast_grade.rst). Five configurations are signed off: the four of 1.3, which come out as released, and the fast grade.

Runs
----

* Recording run of the fast grade: ``signoff run signoff/lewisia_zre_fast.toml --record`` at d96eaca, which added the grade's rows to runs/signoff.csv (e8c2753). The rows of the four 1.3 configurations are those of 1.3's recording run, unchanged.
* Release run: ``SIGNOFF_RELEASE=1 make signoff`` on a clean clone of 40db5b2 beside the locked limits, which judges every configuration by the release bars and compares its figures with runs/signoff.csv.
* CI: ``bash .ci/run`` on a fresh clone of da7ea02 with 40db5b2's .ci/run (the two differ in .ci/run alone), CI=true and an empty HOME, with no other run on the machine: 36 of 36 steps in 842 s. The four blocks took 434 to 588 s for sign-off's function checks and ended within the same 14 minutes. Again on a fresh clone of e8508f6, the documents of the release added, alone on the machine: 36 of 36 steps in 743 s.
* After the release: 87e7a33 (the path report scripts share their path accounting) and 4a08068 (one macro for the patched source copies) change no output. The path reports of the release run and the class reports of the fast grade read byte for byte the same with the new scripts, and the four source copies of a clone are byte for byte those of the old rules. make signoff was not run again on them. CI passed 36 of 36 steps in 745 s on a fresh clone of 4a08068 with an empty HOME.
* Lock check of an older release: a clean checkout of f980212 (1.3) beside the current locked limits, before and after copying the fast grade's limits file from this checkout.

Verdicts of the release run
---------------------------

The release run took 131 minutes and passed all 61 steps (build/signoff/summary.txt of the clone):

.. code-block:: text

   signoff/lewisia_zre.toml: SIGNOFF PASS lewisia_zre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff/lewisia_zre_final.toml: SIGNOFF PASS lewisia_zre_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff/lewisia_zre_eco1.toml: SIGNOFF PASS lewisia_zre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff/lewisia_zre_final_eco1.toml: SIGNOFF PASS lewisia_zre_final_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff/lewisia_zre_fast.toml: SIGNOFF PASS lewisia_zre_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   commit 40db5b2
   61 passed, 0 failed

Each run applied the release bars, and the record check passed on all five. The four final DEFs of the 1.3 configurations are byte for byte those of 1.3's recording run, which 1.3's release run also gave, and the fast grade's is byte for byte that of its recording run, so every sign-off figure equals its row in runs/signoff.csv. The constraints now take the clk period from a file for each grade, and flow/stitch.tcl and the make files changed, but none of that changes what the 1.2288 GHz grade's stages read or do. The abstract of every configuration, the fast grade's included, is byte for byte 1.3's, which is 1.1's.

Figures
-------

.. list-table:: Sign-off of the release run of 1.4 (ps, mW, um2)
   :header-rows: 1

   * - Figure
     - Base
     - Base, fix 1
     - Final
     - Final, fix 1
     - Fast grade
   * - Clock period
     - 813.8
     - 813.8
     - 813.8
     - 813.8
     - 678.1
   * - Setup, func SS
     - +26.2
     - +26.2
     - +24.9
     - +24.9
     - +4.7
   * - Setup, shift SS
     - +157.6
     - +116.0
     - +131.8
     - +60.0
     - +59.3
   * - Hold, FF
     - +7.0
     - +6.9
     - +9.8
     - +9.8
     - +9.1
   * - Power
     - 54.14
     - 54.14
     - 54.66
     - 54.67
     - 67.20
   * - IR drop, worst rail
     - 1.56%
     - 1.56%
     - 1.64%
     - 1.64%
     - 1.87%
   * - Synthesized cells
     - 44,949
     - 45,224
     - 50,113
     - 50,320
     - 47,481
   * - Cell area
     - 8,562.1
     - 8,562.1
     - 9,366.2
     - 9,366.2
     - 9,005.4

Our own checks
--------------

Every one of our own checks passed on all five: the floorplan check of each placement and hold trial and of each final layout, the clock check, the equivalence proof, the four-state reset check and the scan flush of each final netlist, and the read-back of each configuration's hand-off views. Excerpts of the fast grade's:

.. code-block:: text

   clock clk: 10824 sinks, 12 of them macro clock pins, wires extracted
   slow  insertion 272.2 to 311.8 ps, mean 287.1 ps, skew 39.5 ps; macros 272.2 to 299.2 ps
   fast  insertion 155.5 to 186.9 ps, mean 166.8 ps, skew 31.4 ps; macros 158.2 to 180.7 ps
   clock check: passed
   ...
   chain 15: 484 flops
   scan flush: passed
   ...
   ok   outline and all 276 pins equal to build/handoff/base/lewisia_zre.lef
   ok   all 274 signal pins of the abstract where flow/lewisia_zre.pins.csv puts them
   views check: passed
   ok   267 of 267 ports within 40 ps of sign-off, largest difference 27.3 ps
   views timing check: passed

The clock check read the base's layout 0.1 ps apart from 1.3's release run on the same DEF (SS 270.4 to 313.9 ps and mean 288.4 ps, against 270.5 and 288.3 ps), and the final revision's skew 42.6 ps against 42.5 ps. The cause was not traced. The README gives this run's figures.

The port report of every configuration sets the router's port slack beside sign-off's. For the fast grade it is the table of runs/fast_grade.rst (Output ports), unchanged.

Lock check of an older release
------------------------------

A clean checkout of release 1.3 fails sign-off's lock check beside the current locked limits, because it lacks the fast grade's limits file, and passes once that file is copied in from this checkout. The older configurations do not read it (README, Building older releases):

.. code-block:: text

   $ git checkout f980212; signoff lock
   fail files: 1 of 5 locked files are missing or changed: signoff/lewisia_zre_fast.limits.toml
   pass pending: 0 pending rows are not on the locked list
   LOCK FAIL
   $ cp <current checkout>/signoff/lewisia_zre_fast.limits.toml signoff/; signoff lock
   pass files: 0 of 5 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

Not run
-------

* make signoff was not run again on a checkout of 1.3 or 1.2 with the copied file. Only the lock check was.
* The fast grade has no metal fix, and no spare use was planned for it.
