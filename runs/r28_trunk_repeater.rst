r27 and r28: a repeater on clk_core's root nets
===============================================

r27 was ``make signoff NUM_CORES=12`` in a fresh clone of f08cc6c under the
project's parent folder, so that the sign-off compares the lock. It was
stopped after 38 minutes, in global routing, to take the change below into
one run from one commit (r29); it decided nothing on its own.

r28 is the tree stage alone (``make cts NUM_CORES=3``) on r24's placement,
in a scratch clone with the change of 9dafe07 to flow/clock_trunk.tcl. The
placement is r24's database: the inputs of every stage up to placement are
unchanged by content since a04748b.

Cause
-----

r24's sign-off of its ECO layout read clk_core's trunk at ss as follows
(the clock path of the worst setup endpoint, sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - Stage
     - Load (fF)
     - Output slew (ns)
     - Delay (ns)
   * - clk_core_pin_buffer
     - 114
     - 0.197
     - 0.355
   * - clk_core_west_root_buffer
     - 462
     - 0.647
     - 0.611
   * - clk_core_west_b_buffer
     - 455
     - 0.692
     - 1.457
   * - clk_core_east_root_buffer
     - 375
     - 0.559
     - 0.594
   * - clk_core_east_b_buffer
     - 463
     - 0.705
     - 1.183

Each root buffer stands at the pin's column under the SRAM row (2,559,
976 um) and drives both half buffers of its side at (1,284, 500) or
(3,832, 500) um, about 1,750 um of wire. The far end of that wire gave the
half buffers' inputs 1.001 ns of slew, over the electrical check's 0.75 ns,
the two worst of its 38 misses, and the half stage is the slowest of the
tree.

Change
------

9dafe07 puts a clkbuf_16 (``clk_core_west_mid``, ``clk_core_east_mid``)
halfway between each root and its half buffers, at the middle of the two
points in x and y. The same commit changes the ECO round's margins (below);
those are judged by r29.

Figures (r28)
-------------

``scripts/trunk_estimate.tcl`` on the two tree databases, placement
parasitics, ss_100C_1v60, func constraints:

.. list-table::
   :header-rows: 1

   * - Figure
     - r24's tree
     - r28's tree
   * - west and east root nets (fF)
     - 392, 389
     - 197, 193
   * - west and east mid nets (fF)
     - none
     - 204, 202
   * - half nets (fF)
     - 400 to 482
     - the same
   * - clk_core insertion, earliest and latest sink, rise (ns)
     - 3.415, 4.556
     - 3.607, 4.764
   * - clk_core skew, rise (ns)
     - 1.142
     - 1.157

On placement parasitics the repeater costs 0.19 to 0.21 ns: on an east
path the estimate gives the root and half stages 0.667 and 0.934 ns, and
with the repeater 0.493, 0.515 and 0.782, where r24's routed layout had
0.594 and 1.183 on the east side and 0.611 and 1.457 on the west. The estimate's far-end slew on the root nets is near 0.6
ns and the routed one 1.0 ns, so it does not show the half stage's delay
that the repeater removes. Whether insertion falls on the routed layout is
r29's to show; the slew misses at the half buffers' inputs should go in any
case, since each root net now carries half the wire.

The tree stage took 6 minutes on three threads. Its shift hold step and
the rest of the flow ran unchanged.
