Metal fix 1 on the fast grades
==============================

Metal fix 1 (RECORD_MISSES at 0x0006, the fix count in ID) is made on both fast grades' released routed layouts at 678.1 ps: lewisia_zre_fast_eco1 on the fast grade of release 1.4 and lewisia_zre_final_fast_eco1 on the final revision's fast grade of release 1.5. Their function, register map and ID (0x5A524511, 0x5A524512) are the 1.2288 GHz fixes' (runs/metal_fix_1.rst). Each is judged by the fast grade's locked limits with its parent's power goal (68 and 70 mW), and holds base layers, pins, pin order, outline and V7 to M9 against its parent's final DEF.

Unless a line names another run, the figures come from each fix's recording run (``signoff run --record`` in the working tree at 01e2397; the commits after it up to the release change documents and runs/signoff.csv only), and from our own reports of the same layouts. The parents' figures come from their sign-off runs of the same released layouts (runs/fast_grade.rst, runs/final_fast_grade.rst).

Review
------

The plan's review gave K1 to K3 and a reader who had not written the fix gave L1 to L5 (doc/design_review.rst). The reader ran a differential bench of the 1.2288 GHz fix's ring node, crossing and register file beside each fast fix's, with the same flits, at clk of 0.678, 1, 4 and 13 ns and ring_clk of 10, 2 and 0.7 ns, random resets of both domains (210 to 247 clk resets during a request in one counted run), late coef_done and 3,000 to 6,000 accesses a run: 17 runs per grade, every answer and every answer register equal in every cycle. On the routed netlists ID read 0x5A524511 and 0x5A524512 and every other register as in the parents, 0x0006 answering OK where the parents answer ERROR. Those benches are not part of the project.

RTL and the paths that asked for it
-----------------------------------

The 1.2288 GHz fixes' own paths from the request registers through the address decode used 697.8 and 753.8 ps of the crossing's one-period bound at 813.8 ps (K1). Each fast fix's RTL is the 1.2288 GHz patch on the parent's copy, then eco/record_misses_fast.patch or eco/record_misses_final_fast.patch:

* hit_misses (0x0006) and, in the fast grade, hit_id_fix (0x0000) sample the access word in every clk cycle. The final revision's fast grade reads ID from its existing hit register.
* The fix's terms are merged at the answer registers, with the parent's read multiplexer, write checks and map unchanged, because a proof with free registers cannot use the exclusiveness of the decode registers and the parent's combinational decode.
* ``decode_held`` asserts in every bench run that each decode register equals the decode of the current word whenever access_valid is high.

Every bench run passes bit-exact at 678.1 ps in our simulator (``make fast-eco1-sim-bench``, ``make final-fast-eco1-sim-bench``, 12 of 12 each, record_misses among them) and in sign-off's bench (16 of 16 items in each recording run), with 16 tap-cycles an output.

Mutants: sign-off drew 51 in the fast fix and 52 in the final fast fix. In each, one fell in the fix's logic, misses_clear[2] inverted, and the record_misses run caught it. None fell in the decode registers or the merge terms, which the bench's bit-exact comparison of every RECORD_MISSES and ID read covers. The three survivors in each are the parents' (two in zre_capture, one in the channel's window).

Gates
-----

The fix stage (flow/metal_fix.tcl) takes the fast grades' branch where the grade is fast:

* the decode flip-flops beside the answer registers, fed by trees of spare NAND and NOR gates;
* each existing signal read from one copy, its own net or an inverter's output inverted again beside that inverter, chosen by the parent's slack on its own extracted wires; the address bits take the copy with the most slack;
* a NAND2 in place of an inverter that drives an answer register alone, otherwise an OR2x2 with the term made ahead of it (on result_rdata[2] of the fast fix the OR2x2 took 40.4 ps with its wires where an AO21x1 had taken 39.2 ps, so it gained nothing there, and it stays);
* the four RECORD_MISSES flip-flops and each channel's set term beside the channels' header beat and status registers, the state decode buffered beside the state registers.

What failed first, from the fix stage's own timing on extracted wires (router's timer, uncommitted development runs of the fast fix):

* The address decode taken near the answer registers loaded request_address[5], whose net runs 45 um with an SDFHx1 driving it: result_rdata[2] went from +52.3 to -85.9 ps.
* Taken near the request registers it still cost the clock-to-output 24 ps and the merge 39 ps (-24.6 ps). Reading the bits through existing inverters with 360 to 500 ps of slack brought it to +10.7 ps.
* In the final revision's fast grade the channel's set term hopped between four clusters 15 to 30 um apart, -57.6 ps. Taking it beside the header beat and status registers, with the flip-flops there, brought it to +14.8 ps.

Spares used
-----------

.. list-table:: Spares taken by kind, of 84 flip-flops and the gates of 21 clusters, with what is left
   :header-rows: 1

   * - Kind
     - Fast fix
     - Final fast fix
   * - SDFHx1
     - 6 (78 left)
     - 5 (79)
   * - INVx2
     - 20 (106)
     - 27 (99)
   * - BUFx4
     - 5 (37)
     - 5 (37)
   * - NAND2x1
     - 12 (72)
     - 17 (67)
   * - NOR2x1
     - 5 (79)
     - 3 (81)
   * - NAND3x1
     - 8 (76)
     - 6 (78)
   * - NOR3x1
     - 15 (69)
     - 16 (68)
   * - AND2x2
     - 11 (73)
     - 9 (75)
   * - OR2x2
     - 5 (58)
     - 3 (60)
   * - AO22x1
     - 5 (58)
     - 5 (58)
   * - all
     - 92
     - 96

The fast fix drew on 11 clusters and the final fast fix on 10. spare05 beside the channels' status registers gave the fast fix all four of its flip-flops, AO22s, INVx2s, NAND2s and NOR3s, and spare00 beside the answer registers gave every AND2, OR2 and BUFx4 it had; the fix log lists each cluster's kinds used and left.

Nets and layers
---------------

.. list-table:: Nets and statements against the parent (make layout-fix-nets, scripts/layer_diff.py)
   :header-rows: 1

   * - Item
     - Fast fix
     - Final fast fix
   * - Nets touched (new, changed pins, spare ties)
     - 185
     - 192
   * - Nets with changed wiring
     - 226
     - 206
   * - M1, V1
     - 694, 694
     - 675, 675
   * - M2, V2
     - 2,177, 992
     - 2,182, 1,025
   * - M3, V3
     - 1,482, 532
     - 1,496, 519
   * - M4, V4
     - 795, 293
     - 758, 274
   * - M5, V5
     - 704, 214
     - 562, 161
   * - M6, V6, M7
     - 300, 106, 60
     - 185, 64, 33
   * - V7, M8, V8, M9
     - none
     - none
   * - Parent nets rewired, within 20 ps of setup, of hold
     - 104, 0, 10
     - 79, 0, 9

Sign-off holds V7 to M9 and the base layers (frozen, 8 of 8 items in both), and its frozen figures give no cell added, removed, resized or moved, and 226 and 206 nets rerouted, as scripts/layer_diff.py counts. The clock trees are the parents': insertion at SS 272.3 to 311.8 ps, mean 287.2, skew 39.5 ps in the fast fix (parent 272.2 to 311.8, 287.1, 39.5) and 271.7 to 306.8 ps, mean 289.4, skew 35.1 ps in the final fast fix (as its parent), from our clock check of the final layouts.

The attempt at holding M6, V6 and M7
------------------------------------

``make fast-eco1-layout-final FIX_HOLD_ABOVE=M5`` (and ``final-fast-eco1-``) routes only the fix's nets and the spares' ties, on M2 to M5, in a session of its own from the patched DEF, with every other net's wires and vias made fixed shapes of a special net (flow/fix_route.tcl, 61,606 nets and 1,295,421 shapes held), and splices their wiring back (scripts/splice_nets.py). The copies that the fix reads are then those without wiring above M5.

* Fast fix: M6, V6, M7 and V5 unchanged, 179 nets rewired, DRC clean in the router's check. Sign-off (``--only timing,frozen``): setup -4.1 ps at result_rdata from request_address[7], hold +9.1 ps. Address bits 7 to 9 have no copy without wiring above M5 but their registers' own nets, whose paths to result_rdata[2] had 55 to 66 ps, and the new loads there and the merge gate took the rest.
* Final fast fix: sign-off timing passed (setup +5.5 ps, hold +6.5 ps) and so did its DRC check, but 6 M6 and 12 V5 statements changed in 6 nets: the old inputs of four answer registers, which run on M6 in the parent and which the merge must rewire, an inverter output that the NAND2 merge leaves without a load, and a spare tie. The router's own check left 6 end-of-line markers at two spare cells' pins.

Both fixes therefore route in place on the flow's layers, as the 1.2288 GHz fixes do, and hold V7 and above.

Sign-off excerpts
-----------------

.. code-block:: text

   SIGNOFF PASS lewisia_zre_fast_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lewisia_zre_final_fast_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   frozen (both): base_layers, pins, pin_order, outline, layer/V7, layer/M8, layer/V8, layer/M9: 0 changes
   crossings (both): note: listed with a reason, and not verified: other/u_ring.u_bridge.request_address*
   fast fix, rtl: not a full proof: 586 of 35974 compare points rest on 20000 random cycles

Paths before and after
----------------------

.. list-table:: Worst slack by class at SS (setup) and FF (hold) in ps, parent against fix, from sign-off's timing tables
   :header-rows: 1

   * - Class
     - Fast, func setup
     - Fast, shift setup
     - Final fast, func setup
     - Final fast, shift setup
   * - result_rdata[4:0]
     - +59.3, +18.9
     - +59.3, +18.9
     - +64.7, +30.7
     - +73.0, +43.6
   * - result_status[1]
     - +162.4, +107.1
     - +162.4, +107.1
     - +175.4, +134.2
     - +278.3, +240.9
   * - other endpoints of the crossing
     - +86.2, +73.3
     - +93.2, +73.3
     - +59.5, +55.6
     - +67.1, +67.1
   * - RECORD_MISSES flip-flops
     - fix +113.3
     - fix +256.2
     - fix +114.7
     - fix +216.0
   * - decode flip-flops
     - fix +150.4
     - fix +150.4
     - fix +225.7
     - fix +225.7
   * - whole block, setup / hold
     - +4.7 / +9.1, +6.1 / +9.1
     - +59.3, +18.9
     - +7.2 / +6.5, +5.4 / +6.5
     - +67.1, +43.6

The fix's worst path is result_rdata[2] from request_address[5] in the fast fix, and result_rdata from channel 0's state register in the final fast fix. Hold of the fix's classes is at least +18.2 ps at FF. The ports moved by at most 1.8 ps (scripts/port_slack.py): the fast fix's trigger inputs from +4.7 to +6.1 ps and the final fast fix's from +7.2 to +5.4 ps, with no wire of theirs rewired (make layout-fix-nets), through the clock nets' coupling to rerouted neighbours.

Each fix against its parent and its sibling
-------------------------------------------

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Configuration
     - Setup func (ps)
     - Hold (ps)
     - Power (mW), goal
     - Synthesized cells
     - Spares used
     - Nets rewired
   * - Fast grade (parent)
     - +4.7
     - +9.1
     - 67.2, 68
     - 47,481
     - 0
     -
   * - Fast grade, metal fix 1
     - +6.1
     - +9.1
     - 67.2, 68
     - 47,284
     - 92
     - 226
   * - Base, metal fix 1 (1.2288 GHz sibling, release 1.5)
     - +26.2
     - +6.9
     - 54.1, 56
     - 45,224
     - 85
     - 188
   * - Final revision's fast grade (parent)
     - +7.2
     - +6.5
     - 68.3, 70
     - 50,557
     - 0
     -
   * - Final revision's fast grade, metal fix 1
     - +5.4
     - +6.5
     - 68.3, 70
     - 50,937
     - 96
     - 206
   * - Final, metal fix 1 (1.2288 GHz sibling, release 1.5)
     - +24.9
     - +9.8
     - 54.7, 57
     - 50,320
     - 89
     - 221

The synthesized cell counts are of each configuration's own synthesis, which files.synth names; the layouts keep the parents' cells. The fast fix's RTL synthesizes to 197 cells fewer than its parent's, which was not traced.

Equivalence
-----------

Sign-off's equivalence check proves each fix's final netlist equal to its synthesized netlist, and its RTL check compares it with the patched RTL (631 of 36,261 compare points of the final fast fix rest on 20,000 random cycles). Our own proof of the synthesized netlists against the patched RTL passes (``make fast-eco1-equiv``, ``make final-fast-eco1-equiv``). Our own proof of the final netlists against the patched RTL ends without an answer (exit 2, "no relation between the registers was found", 2,512 registers without a partner) with the fix's synthesis stages as hints, with the parent's and with none, where the parents' final netlists prove against their own RTL in 15 s. It is listed as a miss: make signoff proves the synthesized netlist for these two fixes, and the final netlist rests on sign-off's equivalence check.

Own checks seen to fail
-----------------------

* make layout-fix-nets with ``FIX_SLACK_FLOOR=60`` on the fast fix: "2 within 60 ps of the setup limit", FAIL.
* The fix's scan flush on the review's netlist with spare00_sdfhx1_3 bypassed in chain 10: "chain 10: 719 flops, inverting" against the parent's 720, "scan chains: FAIL, not the parent's".

Pictures
--------

.. image:: ../doc/layout_fix1_fast.png

The nets of the fast fix (make fast-eco1-layout-fix-picture), in the channel between the bank band and the coefficient macros and down the east strip to the channels' status registers.

.. image:: ../doc/layout_fix1_final_fast.png

The nets of the final fast fix.

Not run
-------

* No netlist simulation of the whole bench on the fixed layouts; the review's gate-level ID and register runs were short.
* The attempt's layouts were not signed off in full: timing, frozen and, for the final fast fix, DRC.
* No second seed of sign-off's mutants.
