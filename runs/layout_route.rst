Clock tree and routing
======================

The clock tree, routing and final stages follow detailed placement, on the synthesized netlist of the RTL at commit 9e2078e (45,874 cells, TAPS_PER_CYCLE = 2), with the stages as committed in 4f03f05. The resampler fix of 94b6a4c left the synthesized netlist unchanged, byte for byte (sha256 c4f9a215...), so this is also the layout of the current RTL. The final detailed route was stopped after 34 rounds through its stop file, where the committed rule runs up to 64 rounds, so a rebuild will not give the same layout byte for byte and the placed database of ``make layout``, which was not changed. Every run used eight threads pinned to cores 7 to 14. The new make targets are ``layout-route`` (clock tree and routing), ``layout-final`` (fillers, final DEF, GDS and the clock check) and ``layout-routed-picture`` (``doc/layout_routed.png``). A ``make layout-final`` on the results below reran only the clock check, so every stage stamp matches its inputs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Wall time
     - Output in build/layout
   * - Clock tree, setup and hold repair
     - flow/clock.tcl
     - 14 s
     - clock.odb
   * - Global route, repair, detailed route
     - flow/route.tcl
     - 784 s
     - global_route.odb, route.odb
   * - Fillers, checks, final views
     - flow/finish.tcl
     - 4 s
     - final.def, final.odb, final.v
   * - GDS
     - flow/stream_gds.py
     - 46 s
     - lewisia_zre.gds
   * - Clock check
     - checks/clock_check.tcl
     - 90 s
     - check_clock.log

Clock tree
----------

The tree for clk has 9,946 register sinks and 281 LVT buffers in seven levels, and its wires are estimated on M5 (``set_wire_rc -clock -layer M5``). The tree builder is bounded to 30 ps of skew. Two RVT BUFx2 between the clk port and the root delay every sink alike by about 50 ps, because the tree alone reached a mean of only 248 ps at SS once extracted. An RVT tree was tried instead and came to about 380 ps in eight levels, by the builder's own estimate.

The 12 macro clock pins are taken off the clock net before the tree is built. Afterwards each macro gets its own BUFx12f at its clock pin, fed from the net that feeds the nearest free-running leaf buffer. A macro clock pin loads as much as 40 register pins, so sharing a leaf made the macros the latest sinks. With their own buffers they come a few picoseconds before the registers around them, which cut the hold buffers after the tree from 3,696 to 2,888. ring_clk has 468 sinks, 14 buffers and 86 to 87 ps of insertion. After the tree the constraints are read again with ``::clock_tree_built`` set, so the port budgets count from the mean arrival.

The clock check takes the arrival midway between early and late at every flop and macro clock pin, on wires extracted as sign-off extracts them:

.. list-table::
   :header-rows: 1

   * - Layout
     - Corner
     - Insertion (ps)
     - Mean (ps)
     - Skew (ps)
     - Macros (ps)
   * - Final (root delay)
     - SS
     - 299.0 to 316.5
     - 307.0
     - 17.5
     - 299.0 to 307.1
   * - Final (root delay)
     - FF
     - 167.5 to 185.8
     - 176.8
     - 18.3
     - 167.5 to 180.0
   * - Signed-off (no root delay)
     - SS
     - 236.9 to 267.4
     - 247.6
     - 30.5
     - 240.7 to 258.1
   * - Signed-off (no root delay)
     - FF
     - 139.0 to 166.6
     - 148.3
     - 27.6
     - 139.0 to 160.4

The final layout passes. On the signed-off layout the check failed the mean at SS, and sign-off read the same mean (247.6 ps). Estimates from placement put the mean about 40 ps above the extracted figure. A first version of the check extracted the wires but did not read them back as a SPEF, so the timer saw no wire and reported 146 ps. It now writes the SPEF beside the DEF and reads it.

To show that the check fails on a bad input, the macro clock pins were put straight on the parent nets of the leaves, without their own buffers. Two macros on one BUFx12 net slowed everything behind it (build/layout/check_clock_bad.log):

.. code-block:: text

   slow  insertion 266.1 to 463.9 ps, mean 298.2 ps, skew 197.8 ps; macros 266.1 to 381.5 ps
   FAIL slow: insertion 463.9 ps at u_channel0.u_resampler.loading$_DFF_P_/CLK, limit 350 ps
   FAIL slow: skew 197.8 ps, limit 80 ps
   FAIL fast: skew 174.6 ps, limit 80 ps
   clock check: 3 failures

Routing
-------

Global routing leaves every gcell edge with free tracks in each run, but the die is tight around the bank band. With 15% of each layer held back, 199 to 254 gcell edges go over the reduced capacity, and the router puts 8 to 11% of the die above what detailed routing can fill, worst at the south end of bank channel 2 (x = 98 to 108 um, y = 4 to 13 um). The band blocks M1 to M4 under the macros, so wires that cross it east to west take M6 over the banks or the 2.16 um strip under them. Both meet in the mouth of channel 2, which also holds the read mux, rebuffer and slew buffer cells of the pair (about 500 cells in its lowest 14 um, against 250 to 290 in channels 0 and 1).

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers (tree, route)
     - Setup WNS after global route (ps)
     - Router violations left
   * - No layer margin, one repair after global route
     - 3,696, 1,254
     - -164.3
     - 63
   * - 15% margin on M2 to M7, a second repair round
     - 3,696, 1,235
     - +14.8
     - 58
   * - Macros on BUFx12f at their pins, hold margin 1 ps on global routes
     - 2,888, 1,116
     - +18.4
     - 37
   * - Setup repair after global route keeps threshold voltages and sizes (signed off)
     - 2,888, 1,104
     - +20.2
     - 26
   * - Signals on M1 as well
     - 2,888, 1,106
     - +18.8
     - about 200, stopped
   * - Port buffers, root delay, 10% slew and load margins (final)
     - 2,888, 1,209
     - +18.7
     - 13, stopped after 34 rounds

A second detailed routing call on the signed-off layout went between 23 and 93 violations and ended at 26 again. Region margins on M6 over the lower end of channel 2, or on every layer in the strip under the band, only moved the crowding, and global routing then went over by 1,000 to 10,000 tracks. In the final run the router came down to 3 or 4 violations several times and went up again on each new start, so it was stopped through its stop file (build/layout/route.stop) after 13 minutes.

The final layout has 13 router violations. Six lie in the mouth of channel 2 on M6 (3 shorts, 3 end-of-line and spacing faults). Seven are spacing faults between macros that stand 0.02 um apart: the right bank of one pair and the left bank of the next (three places, M4), and the two coefficient pairs (x = 138.2 um, M1 to M4). Those seven come from the floorplan, and sign-off did not count them. Besides these, the router's checker lists 1,314 M4 spacing markers between the supply grid and the macros' own M4, which it leaves out of the routing count.

Final stage and timing
----------------------

The final stage places 202,974 fillers in R, L and SL, finds no antenna violations (the kit has no antenna rules) and writes final.def, final.odb and final.v. The extraction then refuses the layout because of its shorts, so the stage's reports fall back on placement estimates, which the first line of each report says. On the router's extraction with the faults allowed, setup WNS is +20.9 ps and hold WNS +5.6 ps over both corners, with no negative slack, in the functional mode.

Sign-off
--------

The whole sign-off ran once, on the layout marked signed-off above (26 router violations, no root delay, no port buffers), in 20 minutes: ``signoff run signoff/lewisia_zre.toml --out build/signoff/full -j 8``, log in build/signoff/full.log. It ends in FAIL. Timing, the clock tree and the static drop pass:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func SS
     - +27.3
     - +19.3
   * - func TT
     - +179.9
     - +9.4
   * - func FF
     - +231.7
     - +3.4
   * - shift SS
     - +128.6
     - +19.3
   * - shift FF
     - +445.2
     - +3.4

clk arrives at 247.6 ps on average at SS, 187.3 ps at TT and 153.4 ps at FF, with 30.5 ps of skew and 32.7 ps of slew at the clock pins. The static drop is 0.64% (4.5 mV) at 88.8 mW, of which the macros take 73.2 mW.

What failed on the layout:

.. code-block:: text

   routing     rules/Short/M6: 16, Lef58EolKeepOut/M6: 3, Lef58SpacingEndOfLine/M6: 1, all at x = 100.3 to 100.7 um
   drc         rule/M6.S.2: 2 at (100.69, 8.85) and (100.72, 8.85)
   lvs         shorts: 16 shorts, the same M6 pairs
   electrical  slew/func/SS: 6 pins over; worst _064390_/D 0.333 ns (at most 0.32)
   electrical  port_buffers: 11 ports meet logic with no buffer, such as cap_tuser, cap_tvalid, ring_in_data[13]

The final layout answers the port buffers and the clock mean: clock.tcl now buffers every port (152 inputs, 118 outputs), and route.tcl repairs slew and load with 10% of each limit in hand. A run of the checks slack, clocks, electrical, routing and drc on it (``--only``, build/signoff/final_partial.log) gives:

.. code-block:: text

   figures: setup_slack_ns=0.027586 hold_slack_ns=0.004507
   clocks      passes (fails only on its pending row)
   electrical  slew/func/SS: 3 pins over; worst rebuffer575/A 0.3604 ns (at most 0.32), u_history.pair_data[670]$_DFF_P_/SI 0.356 ns
   routing     rules/Short/M6: 4, Lef58EolKeepOut/M6: 3, Lef58SpacingEndOfLine/M6: 1, all at x = 100.2 to 100.7 um
   routing     shorts: 3 shorts on M6 at x = 100.2 to 100.3 um

Port buffers now pass. That run also found 372 M4 spacing markers in the GDS, because the stream script had begun to draw the macros' LEF pins into it, and their pins stand closer than the deck allows. The macros are empty cells again, as in the full run, which sign-off takes as black boxes with their LEF pins, and ``drc`` on the GDS streamed that way passes (build/signoff/final_drc.log).

The check ``rtl`` found 128 registers of u_channel0.u_resampler.buffer_data whose next states differ from the RTL. Every difference comes through 412 registers of the resamplers' product and accumulator arrays that synthesis named apart from the RTL, so this concerns register names in the netlist and not the layout. The checks antenna, placement, structure, grid, crossings, parasitics, equiv, slack, corners, clocks, macros, coverage, power, gatesim, ir and mutants fail only on their rows in signoff/pending, which have nothing left to hold back. ``record`` fails because runs/signoff.csv has no row yet.

Not checked
-----------

The final layout has been through the checks named above only, not through a whole sign-off, so lvs, ir and power were not repeated on it. The routed netlist has not been simulated or proved equal to the RTL here, and the floorplan check was not repeated on the final DEF.

RTL comparison again
--------------------

With the resampler's array registers listed under [[retimed]], ``signoff run --only rtl`` was run again on the final layout. Its netlist reader stopped at once: the clock stage had named a root delay buffer and its output net both ``clk_delay_1``. The nets are now ``clk_delay_net_1`` and ``clk_delay_net_2`` (commit of the clock stage after 4f03f05), and the comparison has to be run again on a rebuilt layout.

The layout was then rebuilt by the committed stages (``make layout-final``), whose detailed route runs unattended. The router stopped with 11 violations after 46 rounds. The clock check passes on it with the same figures (SS 299.1 to 316.6 ps, mean 307.1 ps, skew 17.5 ps; FF skew 18.3 ps). ``signoff run --only rtl,routing`` on it gives:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed   (only the stale pending row; the comparison itself passes)
         note: not a full proof: 3715 of 28683 compare points rest on 20000 random cycles
   OPEN  routing      3 of 5 items passed
         fail rules/Short/M6: 4, at x 100.5 to 108.6 um, y 0.4 to 11.3 um
         fail shorts: 4 shorts on M6

So the RTL comparison passes with the resampler registers under [[retimed]], and the M6 shorts at the mouth of bank channel 2 stay the one layout fault.
