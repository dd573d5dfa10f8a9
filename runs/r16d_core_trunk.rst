r16d: a clk_core trunk for the SRAMs against the north edge
===========================================================

With every SRAM against the north edge, the ``clk_core`` pin in the middle of
the north edge is about 4,244 um (Manhattan) from the farthest register. The
floorplan review (F-6) found that the plan's stage table did not reach it and
broke its own 800 um rule. The trunk was derived again from chains of equal
stages measured in OpenSTA with the ss library and the flow's met3 wire
model: a ``clkbuf_16`` stage costs 0.20 ns with no wire, 0.36 ns at 400 um,
0.51 ns at 800 um and 0.70 ns at 1,300 um, with slews of 0.17, 0.29 and
0.45 ns, so a stage is about 0.2 ns plus 0.38 ns a millimetre. Three long
stages to the slice centres (2.0 ns) are faster than five 800 um stages
(2.35 ns).

``flow/core_trunk.tcl`` (kept on its own line of history, not in the flow of
r17, whose SRAMs still stand in two rows across the die) builds a root under
the pin with a drop down the channel, west and east half buffers, fork
buffers at the quarter points through both slice centres, slice taps
driving clusters directly (no region level) and the leaves as before, six
cells to every register.

Scratch sessions on the placements of both candidates (r16a, r16b), with
placement parasitics, in ns:

.. list-table::
   :header-rows: 1

   * - Placement
     - Latest at ss
     - Skew at ss, full and 1st to 99th percentile
     - Latest at tt
     - Latest at ff
   * - two rows (r16a)
     - 4.17
     - 1.18 and 0.57
     - 2.47
     - 1.72
   * - one row (r16b)
     - 3.95
     - 1.07 and 0.51
     - 2.31
     - 1.59

Taking the region level out moved the latest sink from 4.64 to 4.17 ns on the
two-row placement. Every slice tap's input sees 2.15 to 2.18 ns, and the
spread after it comes from taps (0.48 to 0.81 ns), clusters (0.35 to 0.65)
and leaves (up to 0.68). The specification's 3.5 ns is not met by this
trunk; it would need about 0.15 ns out of every level. A global route of the
two-row placement with this tree overflowed (21,622 units) and its routed
clock figures were not read.
