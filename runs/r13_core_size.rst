r13: a wider core for the wires across the buffer row
======================================================

With the clock rules gone (r12), global routing of the tree database still
ended with 9,271 units of overflow, most of it over the buffer row's SRAMs.
The row takes six SRAMs of 683 um out of the core's width, so every wire
between the south band and the rest of the die passes through the same
1,000 um of channels and ends whatever the placement. Only a wider core adds
to that width. Three floorplans were built from the same netlist (commit
0d13e00 with the typical corner added), through placement, scan stitching,
the clock trees and hold repair, and each clock-tree database was routed
globally in a scratch session (five extra iterations, the flow's layer
adjustments, clock nets on met3 and met4).

.. list-table::
   :header-rows: 1

   * - Utilization at the floorplan
     - 46%
     - 40%
     - 36%
   * - Core (um)
     - 5,099 x 1,697
     - 5,461 x 1,822
     - 5,758 x 1,920
   * - Free width beside the buffer row (um)
     - 1,001
     - 1,363
     - 1,660
   * - Overflow
     - 9,271
     - 3,546
     - 3,915
   * - Of it over the SRAMs, vertical
     - 4,846
     - 2,574
     - 3,269
   * - Of it outside the SRAMs, horizontal
     - 1,800
     - 118
     - 2
   * - Setup WNS after the tree (placement parasitics)
     - +0.014 ns
     - +0.005 ns
     - +0.012 ns

At 40% the horizontal overflow in the band between the rows is gone, and
what is left lies over the middle four SRAMs of the buffer row, between
x = 1,280 and 3,200 um. It is 41 nets that cross an SRAM from edge to edge
(60 global-routing cells each): buffered long nets, frame buffer read data
and five clk_core tap and branch nets, which may use only met3 and met4.
At 36% the same crossing remains, since the logic still gathers over the
middle of the row, so a larger core buys nothing more there.

Decision. The floorplan utilization is 40%, which gives a die of
5,481 x 1,844 um. The flow's global route now runs up to 30 extra
iterations, and detailed routing up to eight, for the first whole layout.
The crossing over the middle SRAMs is left to those iterations for now.
