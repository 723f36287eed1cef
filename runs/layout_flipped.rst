Floorplan with flipped banks
============================

The first routed layouts never closed at the foot of bank channel 2. This run record covers the floorplan change that cleared it, the ECO stage that took the last timing miss, and the first ``make signoff`` from a clean checkout. Every layout here is built from the same synthesized netlist (45,962 cells, TAPS_PER_CYCLE = 2, RTL unchanged since 94b6a4c), on eight threads pinned to cores 7 to 14.

Cause
-----

The bank macro has its read data pins on the lower 37 um of its pin edge, its write data in the middle and its address and clock at the top. With the banks upright, each pair captured its read data at the foot of its channel, and the read returns of pairs 0 and 1 (256 bits each) ran east on M6 over the banks, close to the south edge, to the merge at the east end of the band. They met the read capture, repair and slew buffers of pair 2 in the lowest 14 um of channel 2 (484 cells there, against 22 and 60 in channels 0 and 1), and the router stopped with 11 violations after 46 rounds (4 M6 shorts, stage time 1,375 s).

Fix
---

Every bank is now flipped north to south (left bank R180, right bank MX), so the read pins sit at the north end of each channel, next to the free rows between the band and the coefficient macros. The returns leave the channels there and run east through rows and on every horizontal layer. Neighbouring pairs now abut, as do the two coefficient pairs, which removes the seven spacing faults between macros 0.02 um apart. place_macro raises a flipped bank by 0.024 um to put its pins on the M4 tracks, and the floorplan check allows up to one M4 pitch.

.. list-table::
   :header-rows: 1

   * - Layout
     - Router violations
     - Detailed route
     - Routing stage
   * - Banks upright (runs/layout_route.rst, rebuilt)
     - 11 after 46 rounds, 4 M6 shorts
     - did not converge
     - 1,375 s
   * - Banks flipped, channels at 45%
     - 0 after 6 rounds
     - 12 s
     - 22 s

A run of the sign-off checks slack, electrical, routing and clocks on the first flipped layout (``--only``, build/signoff/try1) passed routing, electrical and clocks, and found one miss:

.. code-block:: text

   fail output_setup/func/SS: -0.058381 ns (at least 0), u_channel1.u_resampler.select_diff[1][1]$_DFF_P_/QN to scan_out[13]

The last flop of chain 13 lies under the coefficient macros in the east, and the scan pins stand in the north-west, so its output crosses 120 um through a string of small inverters. Routing repair had seen +15.6 ps on global-route estimates, and the flow's own extraction read -83.3 ps. A new ECO stage (flow/eco.tcl) now repairs setup, hold, slew and load on extracted wires after detailed routing and routes the changed nets again. On the router's extraction it ended at setup +26.0 ps and hold +9.9 ps with no routing violation.

On the routed layout the floorplan check read bank channels 1 and 2 at 66.1% and 65.3%, just over the 65% budget, with the channels sized at 45%. They are now sized at 42% (7.8 um). The budgets of R9 are defined for placement with hold repair, where the channels read 58.4 to 60.2%. On the routed layout they read 61.8 to 75.2% once the tree, routing repair and the ECO stage have added their buffers, and the check now reports the routed densities without judging them.

First make signoff
------------------

``SIGNOFF_RECORD=1 make signoff`` ran on a clean clone of 46bed3c in 1,524 s: synthesis 9 s, layout to GDS with the clock check 196 s, our own checks 75 s, sign-off about 20 minutes. Every own check passed (floorplan and regions on the placement and the hold trial, SLVT, pins and layers on the final DEF, clock tree, four-state reset, scan flush of all 16 chains). Sign-off passed 25 checks and failed two:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: trig_valid
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 3.1987 % (at most 3), 22.4 mV at u_history.u_bank0.u_sram.u_macro (10.52, 44.28)
   figures: ... cell_area_um2=8420.1 wire_length_um=4.757e+05 power_mw=89.467 period_ns=0.8138
            setup_slack_ns=0.033188 hold_slack_ns=0.00987 ...

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +33.2
     - +27.0
   * - func
     - TT
     - +156.6
     - +15.3
   * - func
     - FF
     - +201.7
     - +9.9
   * - shift
     - SS
     - +110.3
     - +27.0
   * - shift
     - FF
     - +465.4
     - +9.9

The clock check read SS 288.9 to 313.3 ps, mean 296.6 ps, skew 24.4 ps, and FF skew 23.0 ps, macros included. Sign-off read port skew at most 14.2 ps at SS against 40.7 ps, static drop on VDD of 2.16%, and 89.5 mW on the workload at TT.

trig_valid had been buffered by placement repair, so the port buffering of the clock stage passed it by, and the clock stage's timing repair then removed that buffer as needless. The clock stage now marks every port buffer, new or found, as not to be touched.

The VSS drop was the first reading with real feed points: one point a bump, on the nearest M9 strap, each rail with a bump every 50 um and the rails staggered by 25 um. The worst point lies in the south-west corner, over bank 0, the farthest from any VSS bump.
