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
* rst_n can still fall exactly on a falling clk edge, where the bench samples the clk outputs. With the base bench this happened in 7 of the 200 seeds, and each time the bench's reset bookkeeping ran before the sampling, so no check was affected. Another simulator could order the two the other way and flag trig_ready or a tvalid falsely, as the ring side did.
