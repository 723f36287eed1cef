Metal fix 1
===========

Metal fix 1 adds RECORD_MISSES and the fix count in ID (interface document, Record misses) to both revisions on the metal and via masks alone. The stage flow/metal_fix.tcl takes each revision's signed-off routed layout of release 1.3, finds the nets it needs by the names of the registers that drive or load them and the spares by kind and distance, rewires them, removes the wires of every net whose pins changed and routes those nets again. The same script serves both revisions. This record gives the figures of the recording run of release 1.3 (runs/release_1_3.rst) unless a line names another run.

Spares used
-----------

.. list-table:: Spares taken by the fix, of 84 flip-flops and the gates of 21 clusters
   :header-rows: 1

   * - Kind
     - Base fix
     - Final fix
     - Left in each
   * - SDFHx1
     - 4
     - 4
     - 80
   * - INVx2
     - 18
     - 18
     - 108
   * - BUFx4
     - 7
     - 7
     - 35
   * - NAND2x1
     - 8
     - 16
     - 76, 68
   * - NOR2x1
     - 3
     - 3
     - 81
   * - NAND3x1
     - 13
     - 13
     - 71
   * - NOR3x1
     - 14
     - 14
     - 70
   * - AND2x2
     - 7
     - 7
     - 77
   * - OR2x2
     - 2
     - 2
     - 61
   * - AO21x1
     - 4
     - 0
     - 59, 63
   * - AO22x1
     - 5
     - 5
     - 58
   * - OA21x2, AOI22x1, OAI22x1, XOR2x1, XNOR2x1, TIELOx1
     - 0
     - 0
     - all

The base fix takes 85 spares and the final fix 89. They differ only at the answer registers: where an inverter drives the old input alone, the fix puts a NAND2 in its place with the inverted new term (two NAND2), and otherwise an AO21. The final revision's five answer registers all have such an inverter, the base's one.

Nets and layers
---------------

The fix touches 177 nets in the base and 183 in the final revision (new nets, nets that gained or lost a pin, and the tie nets that lost a spare input). It removes the wires of those that had any (96 and 98) and routes them again. Comparing the routed DEFs before and after (``scripts/layer_diff.py``), the wiring of 188 and 262 nets differs: the router also moved some neighbours. Sign-off counts nets_rerouted and holds the rest (frozen, below).

.. list-table:: Wire and via statements that differ, base fix (scripts/layer_diff.py)
   :header-rows: 1

   * - Layers
     - Changed
   * - M1, V1
     - 652, 652
   * - M2, V2
     - 1,978, 899
   * - M3, V3
     - 1,241, 422
   * - M4, V4
     - 591, 203
   * - M5, V5
     - 384, 109
   * - M6, V6
     - 89, 20
   * - M7
     - 10
   * - V7, M8, V8, M9
     - none

The pins of the spares are on M1, so M1 to M3 change at every spare taken. M6 and M7 change because some touched nets had long runs there, which go when their wires are removed. A trial that limited the rerouting to M2 to M5 still changed M6 and M7 (8 and 1 statements in the base) and cost the final revision 14 ps of setup on an existing path, so the fix routes on the flow's layers. V7, M8, V8 and M9 (the supply mesh) are held by sign-off.

What failed first
-----------------

The figures in this section come from fix runs on uncommitted development layouts, with the fix stage's own timing on extracted wires. None was signed off.

* The first gate-level change ORed RECORD_MISSES into the answer registers after the register map, as the first patch wrote it, ahead of coef_done. The design review (E1) found that it differs from that RTL when coef_done and a read of 0x0006 meet, a state that is never reached. The patch now maps RECORD_MISSES like any other register, and the fix decodes coef_done.
* Our equivalence proof of the first fixed base layout ended without a proof (exit 2, no relation between the registers), because the four spare flip-flops keep their layout names. With the spares named as the RTL's registers it passed, so the fix stage writes the map (register_map.txt) and the proof applies it. Sign-off's equivalence paired them unaided.
* Each gate was first taken nearest the mean of its inputs' drivers. The address decode then hopped between clusters 20 to 35 um apart, and the request-to-answer paths missed their one-period limit by up to 446 ps in the final revision. Taking the register file's part nearest the answer registers and the per-bit gates beside their flip-flop, with a second cluster at the crossing, brought every fix path to a positive slack.
* access_valid first entered the address decode early, through the register file gate's enable and the reset register, which arrive late: the paths from clk_reset to the new flip-flops missed by 6.2 ps in the final revision. Both now enter each term at its last gates.
* The merge gate in front of result_rdata[3] and [4] ate the last 40 to 80 ps of existing answer paths (-12.2 ps in the final revision). The merge gates are now taken first, nearest their registers, and an inverter that drives an answer register alone is replaced by a NAND2 with the inverted new term.
* The channel's set term read the state register 95 um away from its header beat and FIFO count in channel 1 of the base, and the FIFO count's wire alone took 251 ps. The state decode is now made beside the state register and buffered by a spare BUFx4.
