First synthesis: TAPS_PER_CYCLE
===============================

Run ``synth-taps`` at commit 9e2078e, the first commit with every unit of the RTL at full size. Synthesis at the SS corner with the LVT, RVT and SLVT libraries, the macros as black boxes, registers kept as written. The three settings ran side by side (``make synth-taps``, 13 s).

.. list-table::
   :header-rows: 1

   * - TAPS_PER_CYCLE
     - Cells
     - Flip-flops
     - Buffers
     - SLVT cells
     - Standard cell area (um2)
     - Output interval (cycles)
   * - 1
     - 42,807
     - 9,930
     - 9,698
     - 2,355 (5.5%)
     - 6,247
     - 16
   * - 2
     - 45,962
     - 10,414
     - 10,286
     - 4,123 (9.0%)
     - 6,770
     - 8
   * - 4
     - 55,600
     - 11,524
     - 12,573
     - 6,523 (11.7%)
     - 8,066
     - 4

The plan sets TAPS_PER_CYCLE to the allowed value whose count comes nearest 48,000 cells. That is 2 (2,038 cells away, against 5,193 for 1 and 7,600 for 4), which is also the planned value, so the output interval stays at 8 cycles and the throughput goal at 16 tap-cycles per output.

The count includes about 10,300 buffers that synthesis adds for fan-out. There are fewer flip-flops than the plan's estimate of 14,000 (10,414), mostly because the sample windows and the read returns came out narrower than estimated, so the outline sized from the swapped area will be smaller than the plan's 33,500 um2 estimate.

The locked sign-off limit gives a planned size of 96,000 cells, twice the specification's 48,000. The size check allows 1.5 times that figure, so it cannot catch a netlist that has grown to twice the specification. We judge the size against the specification's 48,000 here.
