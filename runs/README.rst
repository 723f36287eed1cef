Runs
====

One row per run that reached a stage or decided something. Timing is at SS with 5% OCV and 25 ps setup uncertainty, in ps. Hold is at the fast corner before any hold repair unless the row says otherwise. Area is standard cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-taps (TAPS_PER_CYCLE 1, 2, 4)
     - 9e2078e
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 6,247 / 6,770 / 8,066
     - synth_taps.rst
   * - layout, first settings
     - 9e2078e (RTL)
     - detailed placement
     - -160.8
     - not recorded
     - not recorded
     - not recorded
     - none
     - not recorded
     - layout_first_netlist.rst
   * - layout, placer repairs and derived channels
     - 9e2078e (RTL)
     - global route after placement
     - +8.2
     - 0
     - -6.4
     - 0
     - none
     - 7,884
     - layout_first_netlist.rst
   * - layout, scan ports budgeted in func
     - 038f6e4
     - global route after placement
     - +8.6
     - 0
     - -6.4
     - 0
     - none
     - 7,884
     - layout_first_netlist.rst

DRC is counted only after detailed routing, which no run has reached yet.
