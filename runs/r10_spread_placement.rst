r10: placement at a target density of 0.30
============================================

Placement at a target density of 0.30 (commit 3130a5c, built from a clean
checkout) spreads the logic over the whole core outside the SRAM rows, with
the south band, the band between the rows and both ends of the die filled.
The flow then stitched the chains on a Hilbert curve and built the clock trees
as in r07.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (density 0.50)
     - r10 (density 0.30)
   * - Quick global route of the placed design, overflow
     - 19,091
     - 2,430
   * - Chain links, total
     - 969 mm (rows)
     - 467 mm (Hilbert curve)
   * - Functional setup WNS after the tree, placement parasitics
     - -0.091 ns
     - -0.031 ns
   * - Functional hold buffers
     - 1,429
     - 1,220
   * - Shift hold, before repair
     - -3.242 ns
     - -3.501 ns
   * - Shift hold buffers
     - 3,516
     - 3,729

The flow's own global routing, with pin access, the clock nets on met3 and
met4 and the hold buffers, still reported 40,074 units of overflow at its
fifth iteration, against 43,602 for the r07 tree on this placement with
chains in rows. The overflow now lies mostly in the band between the SRAM
rows (21,221 units in the horizontal direction outside the SRAMs) and over the
middle four buffer SRAMs (11,122 units in the vertical direction).

A variant with the buffer row mirrored (MX), so that the SRAMs' data pins face
the logic above them, reached 69,627 units at the fifth iteration, with
26,341 units in the horizontal direction over the SRAMs, and was dropped.
A variant with routability-driven placement was started and stopped for
want of cores.
