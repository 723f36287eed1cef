Resets run over seeds
=====================

The resets run pulls rst_n and ring_rst_n low in mid-traffic, at random times, and checks that the block drops, answers or keeps each access as the interface specification allows. Its listed run (seed 1) has always passed, but over other seeds it failed on the base RTL, for instance at ``+test=resets +seed=8``. All the failures came from three flaws in the stimulus of the bench, not from the RTL. The final revision's bench already carried the fixes, in eco/final.patch only. They are now part of the base bench as well, with the same text, so the patch's testbench hunks hold the correction feature alone.

The runs use the RTL of commit 9312378, which has the packed arrays of the RTL comparison fix (design review, C1), the base RTL for the base bench and the base plus eco/final.patch for the final bench. All runs are in the four-state simulator with simulator seed 1 and ``+period_ns=0.8138``.

Cause and fix
-------------

**Half a packet at a ring reset.** When ring_rst_n fell after a request header had gone onto ring_in, the bench dropped the data flit with the rest of its plan, so ring_in carried a header and then an idle cycle. The node keeps working for a few cycles after the fall, because of its reset synchronizer, and took the random data of the idle cycle as the write data. TIME_LOAD_HI then read back a value that was never written. Every packet is two flits in consecutive cycles, so the stimulus was illegal and the failure false. The bench now keeps the data flit of a header that is already on ring_in.

.. code-block:: text

   test resets, seed 20, clk 0.8138 ns, ring_clk phase 6.98 ns
   ERROR TIME_LOAD_HI after ring_rst_n: 00008840

**Forced slot for the read after rst_n.** The ID read after rst_n rises was placed in the next ring cycle without asking the planner. When a foreign packet had started one cycle earlier, the read's header took the place of that packet's data flit, and the node correctly forwarded it as foreign data. The read now takes the first slot that the planner finds free, a few ring cycles later. This is the failure at seed 8.

.. code-block:: text

   test resets, seed 8, clk 0.8138 ns, ring_clk phase 4.90 ns
   ERROR ring cycle 30: request flit 002a0000 not taken off the ring

**ring_rst_n on a falling ring_clk edge.** The two ring_rst_n pulses with a random delay (ring_rst_n alone in mid-traffic, and ring_rst_n in each ring cycle of a write) were placed 0 to 9.9 ns after a rising edge in steps of 0.1 ns, so 5.0 ns put the fall exactly on the falling edge where the bench samples ring_out. When the sampling ran first, it saw ring_rst_n low with the fall cycle of the previous reset and flagged ring_out_valid, which may stay high for 5 edges after a fall. In the other order the flit planned for that edge was dropped. Both delays now get 0.05 ns more.

.. code-block:: text

   test resets, seed 11, clk 0.8138 ns, ring_clk phase 8.17 ns
   ERROR ring_out_valid high in ring reset

None of the three could let a wrong block pass, but a seed that hit one ended there, so the rest of the run went unchecked for that seed. Only the resets run pulls a reset low after power-on, so no other run was affected. The changed files are tb/lewisia_zre_tb.sv and tb/README.rst (a part on the three flaws, and the ring master's rule for packets at a ring reset), with the same README part in the final revision's tree. ``make sim-seeds`` is new and runs one test over a list of seeds.

To see which flaw causes which failure, we ran seeds 1 to 200 on the base RTL with each flaw left in alone (the other two fixed):

.. list-table::
   :header-rows: 1

   * - Bench
     - Seeds failing of 200
     - Error
   * - All three flaws (the base bench before this change)
     - 66
     - all three kinds below
   * - Half a packet only
     - 34
     - TIME_LOAD_HI after ring_rst_n
   * - Forced slot only
     - 31
     - request flit 002a0000 not taken off the ring
   * - Falling edge only
     - 11
     - ring_out_valid high in ring reset
   * - None (base and final)
     - 0
     -

Results
-------

``+test=resets`` with ``+seed`` 1 to 20, each a separate simulator run:

.. list-table::
   :header-rows: 1

   * - Seed
     - Base, bench before the fixes
     - Base
     - Final
   * - 1 to 7
     - pass
     - pass
     - pass
   * - 8
     - FAIL, request flit not taken off the ring
     - pass
     - pass
   * - 9, 10
     - pass
     - pass
     - pass
   * - 11
     - FAIL, ring_out_valid high in ring reset
     - pass
     - pass
   * - 12
     - pass
     - pass
     - pass
   * - 13, 14
     - FAIL, request flit not taken off the ring
     - pass
     - pass
   * - 15 to 19
     - pass
     - pass
     - pass
   * - 20
     - FAIL, TIME_LOAD_HI after ring_rst_n
     - pass
     - pass

Seeds 21 to 200 also pass on both revisions with the fixed benches.

The full benches at seed 1, each revision's bench on its own RTL, with clk cycles:

.. list-table::
   :header-rows: 1

   * - Run
     - Base (11 runs)
     - Final (12 runs)
   * - workload
     - pass, 457,877
     - pass, 468,153
   * - registers
     - pass, 59,890
     - pass, 89,375
   * - resets
     - pass, 75,382
     - pass, 95,603
   * - trigger_queue
     - pass, 18,252
     - pass, 19,883
   * - time_marks
     - pass, 120,932
     - pass, 122,549
   * - held_blocks
     - pass, 186,795
     - pass, 188,343
   * - coefficients
     - pass, 41,727
     - pass, 43,464
   * - stalls
     - pass, 53,111
     - pass, 61,256
   * - records
     - pass, 49,088
     - pass, 51,521
   * - random, seeds 1 and 2
     - pass, 87,572 and 90,629
     - pass, 97,857 and 95,101
   * - correction
     - not in this bench
     - pass, 70,438

The base cycle counts equal those in the bench's README (for stalls, its four-state figure), so the fixes did not move the listed resets run.

``make sim-seeds`` was seen to fail three ways. On a copy of the tree with the bench before the fixes, seeds 1 to 20 gave "simulator runs of resets over 20 seeds: 5 failed" (8, 11, 13, 14 and 20) and make stopped with an error. ``TEST=no_such_run`` failed both seeds with "ERROR unknown test no_such_run". An empty ``SEEDS`` stops before any run.

Commands
--------

.. code-block:: text

   make sim-bench
   make sim-seeds TEST=resets SEEDS="$(seq 1 20)"
   make final-sim-seeds TEST=resets SEEDS="$(seq 1 20)"
   make final-sim-bench

Every run was pinned to CPUs 0 to 5. With the patch regenerated against the new base bench, ``make sim-seeds TEST=resets SEEDS="$(seq 1 20)"`` and ``make final-sim-seeds TEST=resets SEEDS="$(seq 1 20)"`` pass all 20 seeds in the checkout (7 and 8 s).

Not run
-------

* Verilator, which sign-off uses for the bench, was not run on the fixed benches.
* No random start states and no netlists.
* No run other than resets was swept over seeds.
* rst_n could still fall exactly on a falling clk edge, where the bench samples the clk outputs. With the base bench this happened in 7 of the 200 seeds, and each time the bench's reset bookkeeping ran before the sampling, so no check was affected. Another simulator could order the two the other way and flag trig_ready or a tvalid falsely, as the ring side did. This has since been fixed for both resets against both clocks (Reset edges against sampling edges, below).

Reset edges against sampling edges
----------------------------------

After the fixes above, a reset edge could still come at the same simulation time as a falling clock edge, where the bench samples the outputs and reads the resets. The ring_rst_n delays had been moved off ring_clk, but nothing kept any reset edge off clk, and the two rst_n pulses with a random delay (0 to 9.9 ns and 0.5 to 9.5 ns after a rising ring_clk edge, in steps of 0.1 ns) could still land at 5.0 ns, on the falling ring_clk edge. The other reset edges sit at fixed offsets (0.1 ns after a rising clk edge, 3.3 ns and 2.1 ns between the two resets, a rst_n low time of 32 clk periods and 2 ps), none of which follows from the clk period. At such an edge the outcome depends on the simulator's order of events. Our simulator ran the reset bookkeeping first every time, so no check went wrong, but a simulator that samples first could flag trig_ready or a tvalid falsely, as happened on the ring side.

The fix is the ring side's, moving the reset edges, but with an offset taken from the clock periods instead of a fixed 0.05 ns. The bench now changes rst_n and ring_rst_n through two small tasks that first wait for an instant at least a sixteenth of the shorter clock period away from every edge of clk and ring_clk, rising and falling. That is 50.9 ps at 0.8138 ns and 42.4 ps at 0.6781 ns, and it follows any other ``+period_ns``. The clock generators note the time of their last tick, from which the next edges follow. Every reset edge of the bench now waits for such an instant, the two releases in every run as well as all edges of the resets run. The delays that a run asks for are unchanged, and the wait adds less than a third of a clk cycle. The 0.05 ns of the ring fix stay.

To show the race, the bench now fails a run when a reset edge and a falling edge of clk or ring_clk come at the same simulation time. It reports the edge as an ``ERROR`` line, so the run ends with ``BENCH FAIL`` like any other mismatch. At the end of every run a line gives the number of reset edges and the shortest time between a reset edge and a falling clock edge. The check was first run on a copy of the bench with the old timing, where seed 8 of the resets run on the base revision failed:

.. code-block:: text

   test resets, seed 8, clk 0.8138 ns, ring_clk phase 4.90 ns
   ERROR rst_n fell on a falling clk edge at 47212.000 ns
   reset edges 33, on a sampling edge 1, nearest sampling edge 0.000 ns
   FIGURE cycles 58000
   BENCH FAIL (1 errors)

With the old timing, seeds 1 to 50 of the resets run failed the check on 20 seeds on the base revision, 17 on the fast grade and 18 on the final revision's fast grade. A run stops at its first error, so the edges were counted on a second copy that goes on after an error, as ``+keep_going`` does. Each resets run has 80 reset edges, 4,000 over the 50 seeds:

.. list-table::
   :header-rows: 1

   * - Reset edges on a falling clock edge, seeds 1 to 50
     - Base, 0.8138 ns
     - Fast grade, 0.6781 ns
     - Final fast grade, 0.6781 ns
   * - rst_n on a falling clk edge (fell, rose), old timing
     - 7 (1, 6)
     - 4 (4, 0)
     - 4 (4, 0)
   * - ring_rst_n on a falling clk edge (fell, rose), old timing
     - 2 (0, 2)
     - 7 (3, 4)
     - 8 (6, 2)
   * - rst_n on a falling ring_clk edge, old timing
     - 15
     - 8
     - 13
   * - Total, old timing
     - 24
     - 19
     - 25
   * - Total, new timing
     - 0
     - 0
     - 0
   * - Nearest reset edge to a falling clock edge, new timing
     - 51 ps
     - 43 ps
     - 43 ps

With the old timing, the listed runs at seed 1 of the base, fast and final fast benches met the check only in the base revision's resets run, where rst_n fell twice on a falling ring_clk edge. The other runs have only the two releases.

Runs with the fixed bench, pinned to CPUs 0 to 3:

.. list-table::
   :header-rows: 1

   * - Command
     - Runs
     - Result
     - Reset edges
     - On a falling clock edge
     - Nearest
   * - ``make sim-bench``
     - 11
     - pass
     - 100
     - 0
     - 51 ps
   * - ``make final-sim-bench``
     - 12
     - pass
     - 102
     - 0
     - 52 ps
   * - ``make eco1-sim-bench``
     - 12
     - pass
     - 112
     - 0
     - 24 ps
   * - ``make final-eco1-sim-bench``
     - 12
     - pass
     - 116
     - 0
     - 52 ps
   * - ``make fast-sim-bench``
     - 11
     - pass
     - 100
     - 0
     - 43 ps
   * - ``make final-fast-sim-bench``
     - 12
     - pass
     - 102
     - 0
     - 44 ps
   * - ``make sim-seeds TEST=resets SEEDS="$(seq 1 50)"``
     - 50
     - pass
     - 4,000
     - 0
     - 51 ps
   * - ``make fast-sim-seeds TEST=resets SEEDS="$(seq 1 50)"``
     - 50
     - pass
     - 4,000
     - 0
     - 43 ps
   * - ``make final-fast-sim-seeds TEST=resets SEEDS="$(seq 1 50)"``
     - 50
     - pass
     - 4,000
     - 0
     - 43 ps

Each command was given a ``SIM_DIR`` of its own. Every run at seed 1 takes as many clk cycles as with the old timing (compared on the base, fast and final fast benches), and the base and final counts equal those in the tables above. The old-timing copies ran through the same targets with ``SOURCE`` and ``DESIGN`` pointing at the copy. A temporary probe that also watched the rising edges found no reset edge closer than 51 ps at 0.8138 ns and 43 ps at 0.6781 ns to any clock edge in seeds 1 to 3 of the resets run on the base RTL, and 82 ps at ``+period_ns=1.3``, where the margin is 81 ps.

The eco1 figure of 24 ps comes from the record_misses run of metal fix 1. That run drives its own resets, with delays written in eco/record_misses.patch and eco/record_misses_final.patch, and both patches still apply to the changed bench as they are, so they were left unchanged and those edges keep their old timing. The check covers them all the same. Seeds 1 to 20 of that run on eco1 (``make eco1-sim-seeds TEST=record_misses``) passed, with 240 reset edges, none on a falling clock edge, the nearest 4 ps away.

Not run:

* Sign-off's bench in Verilator was not run on its own on the changed bench. It ran in every sign-off after it: both fast fixes' recording runs and the six configurations of 1.5 in the release run of 1.6 passed their bench check, all items each (15 or 16, runs/release_1_6.rst). A lint pass in Verilator gave no errors and one more warning of a kind that the bench already has (a delay not known at compile time).
* No random start states and no netlists.
* The final, eco1 and final_eco1 revisions were not swept over seeds of the resets run, and no run other than resets and record_misses was swept over seeds.

Cut packets at a ring reset
---------------------------

A ring reset may cut a packet. A node in reset sends nothing and ring_rst_n may be asserted at any time (interface specification, Resets), so a ring can hand the next node a header without its data flit, and such a write has no effect whatever the idle cycle carries (Register ring, Node behaviour, and Where requests meet). The first flaw above was therefore legal stimulus, and its failure at seed 20 came from the RTL, which commit 7c5d0ab mended. The bench of commit 8d8e6cd cuts packets again: when ring_rst_n falls after a request header has been driven, the data flit is dropped and the cycle is idle with random non-zero data. A write cut that way must leave TIME_LOAD_HI as it was.

Two things differ from the old stimulus. No foreign flit is placed in the cut packet's data cycle, because one there completes the packet. Without that rule seeds 7, 14, 24, 26, 29 and 35 failed on the mended RTL, the node rightly taking a foreign flit as the write data:

.. code-block:: text

   test resets, seed 14, clk 0.8138 ns, ring_clk phase 9.32 ns
   ERROR TIME_LOAD_HI after ring_rst_n: 0000e8c2

(the flit after the header was the foreign response header d013e8c2). And the loop that starts ring_rst_n in each ring cycle of a write now waits on the ring cycle count itself. It used to wait on the rising edge and could read the count before it stepped, so in the four-state simulator every fall came one cycle later than planned and none of them cut a packet. The listed run (seed 1) now takes 75,296 clk cycles instead of 75,382 and cuts nothing.

Seeds 1 to 50 of ``+test=resets`` in the four-state simulator, simulator seed 1, with the bench of ded52af (its resets run is that of 8d8e6cd):

.. list-table::
   :header-rows: 1

   * - RTL
     - Seeds passing
     - Seeds with a cut write
     - Failures
   * - Base, 7c5d0ab
     - 50
     - 23 (20 with one, 3 with two)
     - none
   * - Final fast grade, 7c5d0ab
     - 50
     - 30 (27 with one, 3 with two)
     - none
   * - Base, 7c5d0ab with the ring node and crossing before that commit
     - 27
     - not printed, the run stops at its failure
     - 23, all ``TIME_LOAD_HI after ring_rst_n``

The older RTL fails on exactly the seeds that cut a write on the mended base, and on no other. Commands, each with a ``SIM_DIR`` of its own: ``make sim-seeds TEST=resets SEEDS="$(seq 1 50)"`` and ``make final-fast-sim-seeds TEST=resets SEEDS="$(seq 1 50)"``, and the same target with ``DESIGN`` and ``SOURCE`` on a copy of the tree with the older RTL.

The bench also has two new runs on the same subject, ring_reset_cut and clk_stop_ring_reset (Lewisia-ZRE testbench, Runs), which fail on the older RTL of all four configurations and pass on 7c5d0ab. All twelve listed runs of each configuration's bench pass at seed 1 in both simulators, and sign-off's design and bench checks (``--only design,bench``) pass on the base and the final fast grade, 16 of 16 bench items each.

Not run:

* The final and fast configurations were not swept over seeds, and Verilator ran seed 1 only.
* No random start states and no netlists.
