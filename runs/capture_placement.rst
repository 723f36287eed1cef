Capture unit placement
======================

The specification's Floorplan section says that the 128-bit write bus runs from the capture logic in the north-west along the north side of the band. The placement pictures of release 1.0 show most of u_capture's registers in the south-east corner instead, opposite the capture pins (cap_tvalid, cap_tuser, cap_tdata[31:0]), which sit on the west edge just above the band (y 86.8 to 91.0 um). We measured what that placement costs on both released layouts and tried a guide that puts the unit where the specification has it. The answer is that it costs nothing that limits the block, and the specification should be corrected.

The figures come from ``flow/capture_report.tcl``, which the router runs on a final layout at one corner per session, and ``scripts/capture_summary.py``, which sets the reports side by side. Setup is at SS and hold at FF, in functional mode, on the sign-off's extracted wires. The capture port and write bus figures agree with the sign-off's own tables to within 0.7 ps. For example, cap_tvalid to time_event is +153.0 ps there and +152.3 ps here, and bank 7's write data +235.7 ps in both.

Where the capture unit sits
---------------------------

u_capture has 1,113 registers. They fall into two parts with different partners, and the placer puts each part beside its own.

.. list-table:: u_capture registers in the base layout of release 1.0
   :header-rows: 1

   * - Registers
     - Count
     - Centre (um)
     - Region
     - Register inputs they reach outside u_capture
   * - sample_q, wr_data (port and word registers)
     - 160
     - 22.0, 36.2
     - bank channel 0
     - write data of all eight banks (1,024)
   * - tags, tag_valid (block tags)
     - 640
     - 195.5, 30.1
     - south-east
     - in_range and tag_index of both channels (1,472)
   * - commit_word, committed_word, current_tag, next_tag, time_load_q (sample time)
     - 209
     - 176.6, 46.9
     - south-east
     - time compare of both channels (140)
   * - held_q, select_onehot, reserved and current block (block search)
     - 75
     - 207.0, 5.4
     - south-east
     - none
   * - beat_q, mark_q, time_event, offset, wr_addr, wr_valid and the rest
     - 29
     - 163.5, 12.6
     - south-east, 3 in bank channel 2
     - bank address registers (480), channels and trigger (time_event, 50)

So 950 registers are in the south-east (east of the band and below its top), 160 in bank channel 0 and 3 in bank channel 2. The final revision has the same arrangement (946, 160 and 7 in channels 2 and 3).

The data path is where the specification wants it. The port registers sit in the first pair channel, 55 um from their pins, and the word register right below them. The write bus runs east from there across the band, chained through the pair channels, with repeaters in the channels. Its wires stay in the lower part of the band and never go north of it::

  word registers u_capture.wr_data, 128, centre 22.3 31.5, x 20.0 to 25.6, y 10.1 to 52.8
  bus nets 284, routed 19909 um, wires from y 2.1 to 52.7

This is also the only course the pins leave it. Every bank is flipped north to south, so its read data pins take the upper 37 um of the pin edge (y 49.6 to 86.2 um) and its write data pins the 37 um below them (y 10.4 to 47.0 um). The north end of each channel belongs to the pair's read capture and the read return, and a bus along the north side of the band would have to come down through it into every channel.

The rest of the unit is record bookkeeping. Each channel compares every block tag with its own record in every cycle (16 tags of 39 bits, so 1,440 register inputs from the tags alone), and compares the committed time with its last sample. That compare logic and the registers behind it (in_range, tag_index, hold_mask, high_less) form the channels' record control, which sits in the south-east. It also drives every bank's address register (rd_addr) and feeds the output FIFOs at the east pins. The tag table goes with its readers. The north-west holds the read return instead: the merge registers (centre 50.6, 97.7 um), rd_data_0 and rd_data_1, and both channels' word buffers (1,024 flip-flops at 14.3, 110.3 and 55.0, 103.3 um).

What the placement costs
------------------------

.. list-table:: Capture interface, release 1.0 (router's timer on the sign-off's wires)
   :header-rows: 1

   * - Figure
     - Base
     - Final revision
   * - cap_* setup, worst (ps)
     - +152.3 (cap_tvalid to time_event)
     - +151.9 (cap_tuser to time_event)
   * - cap_tdata setup, worst / median (ps)
     - +252.4 / +257.3
     - +245.0 / +250.1
   * - cap_* hold at FF, worst (ps)
     - +10.2 (cap_tdata[2])
     - +14.2 (cap_tdata[19])
   * - cap_tdata to sample_q, median distance / routed wire (um)
     - 55.2 / 57.8
     - 55.3 / 60.0
   * - cap_tvalid, cap_tuser to the farthest register, distance / wire (um)
     - 246.2 / 359.0
     - 245.3 / 284.1
   * - Write data setup, westmost bank (ps, distance um)
     - +431.6 (bank 0, 23.8)
     - +452.3 (bank 0, 19.1)
   * - Write data setup, eastmost bank (ps, distance um)
     - +235.7 (bank 7, 140.2)
     - +236.8 (bank 7, 140.0)
   * - Write data hold at FF, worst (ps)
     - +28.9
     - +30.4
   * - Write address and enable setup, worst (ps)
     - +141.6
     - +115.3
   * - u_capture to the channels, setup worst (ps)
     - +68.0 (committed_word to high_less)
     - +63.1
   * - Sign-off WNS, hold (ps)
     - +39.5, +2.8
     - +24.1, +9.4

Only cap_tvalid and cap_tuser pay for the split. Their registers (beat_q, mark_q, time_event) are with the block search in the south-east, up to 246 um from the pins, so these two pins keep about 100 ps less than the data pins. They still keep +152 ps, 113 ps more than the block's worst path at sign-off. The write bus keeps +235.7 ps at its far end (bank 7, 140 um). The tightest paths of the unit are the time compares into the channels (+68.0 ps here, +75.6 ps in the sign-off's table), and they are short because both ends sit in the south-east.

The data pins' margin is set by hold, not by wire. The capture registers' clock arrives about 70 ps ahead of the mean arrival that the port budget counts from, so hold repair put three buffers on every one of the 32 data pins. For example, cap_tdata[4] in the base layout (placement estimates)::

   350.3  350.3   clock network delay (propagated)
   325.0  675.3 v input external delay
     2.2  677.5 v cap_tdata[4] (in)
     0.1  677.6 v input5573/A (BUFx3_ASAP7_75t_SL)
    28.0  705.6 v input5573/Y (BUFx3_ASAP7_75t_SL)
     8.4  714.0 v hold7851/A (BUFx4_ASAP7_75t_R)
    50.1  764.1 v hold7851/Y (BUFx4_ASAP7_75t_R)
     0.0  764.1 v hold10651/A (BUFx4_ASAP7_75t_R)
    41.0  805.1 v hold10651/Y (BUFx4_ASAP7_75t_R)
     0.0  805.1 v hold11562/A (BUFx2_ASAP7_75t_R)
    30.6  835.8 v hold11562/Y (BUFx2_ASAP7_75t_R)
     0.1  835.8 v u_capture.sample_q[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   279.3 1093.1   clock network delay (propagated)
         215.1   slack (MET)

Guide trial
-----------

We tried the guide in a copy of the checkout at c0d6ffd, with the netlist of release 1.0, on four threads. A control run of the same copy without the guide gave a final DEF and SPEF byte for byte equal to the release's, so the differences below come from the guide alone. The guide is a placement region of type SUGGESTED, 33.0 x 21.6 um at the west end of the band's top edge beside the capture pins, holding every u_capture instance. It is set in ``flow/setup.tcl`` (``capture_region_size {33.0 21.6}``, ``capture_region_type SUGGESTED``) and created in ``flow/place.tcl`` before global placement. The placer kept every one of the 1,113 registers inside it, and the floorplan check passed on the placement and the hold trial (north-west 57.9% against 57.3% in the control).

Routing failed to close. The router left 36 violations (28 shorts on M6, the rest end-of-line rules on M6) at x 18.3 to 26.5 um and y 72.5 to 85.2 um, the top of bank channel 0. That is where the write bus now comes down into the band, beside the pair's read capture and the wires of the capture and trigger pins. Routing and routed repair took 511 s against 28 s. Extraction refuses a layout with shorts, so both runs are timed on placement estimates here.

.. list-table:: Guide trial, base netlist, placement estimates
   :header-rows: 1

   * - Figure
     - Control
     - Guide
   * - u_capture registers, centre (um)
     - 166.9, 32.0
     - 20.3, 97.7
   * - cap_tvalid, cap_tuser setup, worst (ps)
     - +140.7
     - +207.5
   * - cap_tdata setup, worst (ps)
     - +212.9
     - +168.2
   * - cap_* setup, worst (ps)
     - +140.7
     - +168.2
   * - cap_* hold at FF, worst (ps)
     - +16.5
     - +18.9
   * - Write data setup, westmost / eastmost bank (ps)
     - +431.9 / +175.9
     - +359.0 / +196.1
   * - Write data, distance to bank 0 / bank 7 (um)
     - 23.8 / 140.2
     - 58.7 / 194.3
   * - Write address and enable setup, worst (ps)
     - +146.1
     - +123.6
   * - u_capture to the channels, setup worst (ps)
     - +55.9
     - +46.9
   * - Within u_capture, setup worst (ps)
     - +107.4
     - +79.0
   * - Block setup, worst (ps)
     - +11.5 (scan_out[13])
     - -66.6 (scan_out[14])
   * - Router violations after routing
     - 0
     - 36

The guide gains 67 ps on cap_tvalid and cap_tuser, which did not need it, and loses 45 ps on the data pins. Their registers now sit next to the pins, so hold repair put three to six buffers on each (four or more on 24 of the 32) where the control has three. It loses 23 ps on the write address, 9 ps on the time compares into the channels and 28 ps inside the unit. Because the scan chains are stitched by location, chain 14 came to end in u_channel0's resampler, and scan_out[14] misses its port budget by 66.6 ps. No figure that limits the block gets better.

Decision
--------

We keep the placement, add no guide and correct the specification. In its Floorplan section, the sentence

  The 128-bit write bus runs from the capture logic in the north-west along the north side of the band.

now reads

  The capture unit's port and word registers sit in the first pair channel, below the capture pins, and the 128-bit write bus runs east from there across the band, through the pair channels, to the write data registers of each pair. The north end of each channel is left to the read capture and the read return. The rest of the capture unit (block tags, block search and sample time) sits in the south-east beside the channels' record control, which compares every block tag in every cycle (run record, Capture unit placement).

The next sentence of that paragraph, "The two read returns leave the pair channels and run east", does not match the layout either. The returns leave the channels to the north and run west to the word buffers in the north-west (merge registers at 50.6, 97.7 um). That was read off the released DEF and is outside this question.

What was not checked
--------------------

* Only one guide was tried: one size and place of the region, type SUGGESTED. A fence (INCLUSIVE) was not tried, since the guide already held every register in the box.
* The trial was not run through sign-off and was timed on placement estimates, because extraction refused its shorts. The final revision was measured but not trialled.
* The read return's course in the north-west was read from the placed registers, not from a report of the script.

Commands
--------

The report runs in the router once per corner and writes ``capture_SS.rpt`` or ``capture_FF.rpt`` into CAPTURE_REPORTS, by default the layout's reports folder. It takes the layout flow's variables (``layout_env`` in the layout rules) and CAPTURE_CORNER and CAPTURE_SPEF, and without CAPTURE_SPEF it times the layout on placement estimates. The release figures were taken in the release checkout with this checkout's two scripts, each revision at slow with its SS.spef and at fast with its FF.spef from ``signoff/full/parasitics``, then::

  python3 scripts/capture_summary.py base=BASE_REPORTS final=FINAL_REPORTS

The ``layout-capture`` target of the layout rules does the same for the checkout's own layouts (``make layout-capture``, ``make final-layout-capture``).

The trial and its control ran in the copy on cores 6 to 9, with the guide applied to the copy's ``flow/setup.tcl`` and ``flow/place.tcl`` for the trial only::

  make layout-check LAYOUT_NETLIST=build/netlist/lewisia_zre.synth.v LAYOUT_DIR=build/guide_soft \
    LAYOUT_THREADS=4 LAYOUT_CPUS=6-9
  make build/guide_soft/final.def LAYOUT_NETLIST=build/netlist/lewisia_zre.synth.v LAYOUT_DIR=build/guide_soft \
    LAYOUT_THREADS=4 LAYOUT_CPUS=6-9

The trial's copy and layouts were scratch folders and are not kept in the repository.
