Spare cells
===========

Release 1.3 puts spare cells into the base layers of both revisions, so that a late functional fix can be made on the metal and via masks alone. The plan is in the specification (Floorplan, Spare cells). Here we record how the flow placed the clusters, what they cost against release 1.2, and what went wrong on the way.

The flow places the clusters in the placement stage (flow/spares.tcl, between global placement and the scan stitching): one cluster at the register centroid of each listed group, a second one beside the register crossing, then clusters at the listed register farthest from every cluster so far, until there are 21. Each cluster holds 59 cells (49 spares and 10 tie cells) in 3 rows, or 6 or 12 narrower rows in a macro channel. The placement figures below come from the floorplan check of the layouts that the recording run of release 1.3 judged (``make layout-check`` on the placement with hold repair), and the sign-off figures from that run's sign-off (runs/release_1_3.rst).

Placement
---------

.. list-table:: Placement with hold repair, floorplan check
   :header-rows: 1

   * - Figure
     - Base 1.2
     - Base 1.3
     - Final 1.2
     - Final 1.3
   * - Spare cells
     - none
     - 1,239 (143.6 um\ :sup:`2`)
     - none
     - 1,239 (143.6 um\ :sup:`2`)
   * - Utilization of the placed scan netlist, without and with spares
     - 50.8%
     - 50.8%, 51.7%
     - 55.5%
     - 55.5%, 56.5%
   * - Bank channels (budget 65%)
     - 54.1 to 56.1%
     - 55.3 to 57.3%
     - 58.1 to 60.0%
     - 60.2 to 61.5%
   * - Strips (budget 59.6% base, 65% final)
     - 57.2 to 57.9%
     - 58.1 to 58.9%
     - 62.3 to 63.0%
     - 62.9 to 64.2%
   * - Largest distance from a listed register to a cluster (plan 40 um)
     - none
     - 37.8 um (capture)
     - none
     - 33.0 um (capture)
   * - Scan chains, clk and ring_clk
     - 663 to 664, 468
     - 667 to 668, 484
     - 709 to 710, 468
     - 714 to 715, 476

The east strip of the final revision is the fullest region, at 64.2% against its 65% budget: the spares took 1.2 points of it. Clusters that fall in a bank channel (the capture unit's port and word registers sit there) take 12 rows of 2.6 um, and added 1 to 2 points to their channel.

The reach from each listed group, in the base revision: register crossing 11.1 um, register file 15.4 um, ring node 21.3 um, channel 0 header 20.8 um, channel 1 header 15.3 um, trigger queue 28.8 um, capture 37.8 um, output FIFOs 19.4 and 17.6 um.

What went wrong first
---------------------

The figures in this section come from layouts built while the plan and the fix were developed, from uncommitted states of the flow, with the flow's own clock check and timing reports. They were not signed off.

* The first plan put 20 clusters of 50 cells on the die, one at each group. The fix of release 1.3 needs about 50 gates at the register crossing alone, so its gates spread over four clusters up to 35 um apart, and its paths from the crossing's request registers missed their one-period limit by up to 446 ps. The second cluster at the crossing and more of the kinds that the fix uses most (inverters, NAND3, NOR3, AND2, AO21 and AO22) brought every fix path to a positive slack (runs/metal_fix_1.rst).
* A cluster at the centroid of the register crossing and the register file together stood between the two groups in the final revision, 20 um from the crossing. The two groups are listed apart since.
* With every spare flip-flop on clk, the clusters in the coefficient channel under the north pins, placed there for the ring node's output registers, held the latest clk sinks of the tree (346.4 ps in the base, 343.5 ps in the final revision, against 337.7 and 340.4 ps in 1.2). Clusters placed for the ring node now run on ring_clk, whose tree has no such limit, and feed the ring_clk chain.
* The spare flip-flops and their clusters added up to 10 ps to the clk tree's mean arrival (317.1 ps in the final revision of 1.2, 327.7 ps with the spares), and the latest sink of the final revision reached 349.6 ps, over the 340.4 ps that 1.2 left it. The tree had two delay buffers ahead of its root since release 1.0, put there to lift the mean above 270 ps. One is enough now: the mean is 288.3 ps (base) and 293.1 ps (final) in the flow's clock check, and the latest sink 313.9 and 316.5 ps.
* The floorplan check failed, as it should, on a layout without spares (the 1.2 placement of 20fdb6d): 0 spare clusters against 21, and no cluster within reach of any listed group.

Not run: a separate layout that placed the clusters in other places than the plan's, and any layout with fewer spares, so the figures above compare 1.2 with the one plan that was built.
