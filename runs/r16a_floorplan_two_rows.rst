r16a: both SRAM rows against the north edge
===========================================

In r15 the buffer row stood across the middle of the die, so every wire
between the port band and the rest passed through its five 60 um channels,
and global routing overflowed at their mouths (178 of 217 units on met3).
This floorplan moves the buffer row up under the table row and leaves one
logic region across the whole width below both rows. The outline is now
fixed (die 5,115.20 x 1,719.04 um, core 10.12 10.88 5105.08 1708.16), and
the netlist of r15 fills it to 46.0%. Both rows are in R0 with their pins
facing south. The buffer row has 70 um channels, the table row 60 um gaps,
and 80.26 um lie between the rows. Placement now runs routability-driven at
a density of 0.31, and global routing takes 0.5, 0.3, 0.1 and 0.05 of met1
to met4.

The floorplan review found three faults that apply to this arrangement.
The SRAMs' current reaches the met5 straps only where a strap crosses an
SRAM's ring, about four straps a net at a pitch of 100 um, which would drop
43 mV on the buffer row alone. The met5 pitch is now 50 um a net (34 straps,
68 feed points a net in ``signoff/power_sources.toml``). A read register
far from its SRAM leaves ``dout0`` (27.6 fF limit) a long wire, so the
channel between the rows keeps a strip under each table SRAM's ``dout0``
pins. ``flow/row_crossings.tcl`` now also counts the nets to the SRAMs'
west-edge pins, in the opening that edge faces.

Fences for the read registers failed. With an exclusive region of 16 um
under each SRAM's ``dout0`` pins, global placement stopped at once::

    [WARNING GPL-0302] Target density 0.3100 is too low for the available free area.
    Automatically adjusting to uniform density -0.0000.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan. Re-run with a smaller init_density_penalty value.

The fences were dropped. On the placement that followed, the read registers
stand 38 to 74 um from their pins on average and at most 148 um.

First placement
---------------

The first placement left the channel between the rows and the strip over
the table row open. The placer put 6,887 cells between the rows (500 of
``u_flow_tables``, 281 of ``u_registers``, 165 of ``u_policer`` and 5,697
unnamed gates), mostly between x = 3,000 and 4,000 um. A global route of
that placement in a scratch session (clock and other nets above 200 pins
left out, ten extra iterations, the new layer adjustments) ended with
21,688 units of overflow::

    met1            846075        445287           52.63%             6 /  1 / 9024
    met2           1037305        391298           37.72%             1 /  6 / 9990
    met3           1043796        501426           48.04%             4 /  1 / 2378
    met4            660090         97285           14.74%             1 /  3 / 296

Of it, 18,000 lay over the SRAMs between x = 3,000 and 4,000 um and 4,700 in
the channel between the rows. The nets there join cells between the rows to
cells just under the buffer row, straight across a buffer SRAM (for example
``net42669`` from y = 1,190 um to y = 757 um at x = 3,770 um), so each one
detours to a channel. The tree and global routing of that placement were
stopped. Soft blockages now cover the channel between the rows and the strip
over the table row across the table row's width, except the read-register
strips, 20 um deep.

Placement
---------

``make place`` with the blockages took 30 minutes on five threads. The
placer inflated the cells by 15.4% for routability. The layout picture
(``checks/place.png`` in the build folder) shows the logic in the region
under the rows and in both north corners, with 329 cells left in the blocked
channel and 980 in the read-register strips. ``scripts/check_floorplan.tcl``
passed::

    die 5115.20 x 1719.04 um, 8793233 um2, aspect 2.976
    utilization 46.04% at the floorplan, 48.34% placed, core 5095.0 x 1697.3 um
    logic region 753.3 um tall, 80.3 um between the rows, table row 30.7 um below the north edge
    floorplan check: passed

On ``tests/cases/floorplan_moved.tcl`` (die 100 um wider, a table SRAM in
MX, ``clk_core`` on the south edge) it failed with 13 failures, among them::

    FAIL die is 0.00 0.00 5215.20 1719.04, not 0 0 5115.20 1719.04
    FAIL die area 8965137 um2 is over 8800000
    FAIL u_flow_tables/u_cfg_ram_hi/u_sram is in MX, its pins do not face south
    FAIL pin clk_core is on the south edge, not north

Setup at ss with placement parasitics (``make place-timing``)::

    group            wns_ns       tns_ns    failing
    clk_core          0.675         0.00          0
    clk_port          6.801         0.00          0
    clk_apb           9.355         0.00          0
    path delay        3.002         0.00          0

Clock tree
----------

The clock-tree step took 7 minutes, with the shift-mode hold repair after
it. The roots, half buffers and slice taps now stand on the middle line of
the logic region (y = 387.5 um), and the pin net runs down the middle gap of
both rows. After the tree and its repair, setup at ss with placement
parasitics is -0.235 ns (29 endpoints, all clock-gate enables, worst
``clk_core_gate_724/GATE``), against +0.031 ns in r15. Before the repair it
was -8.730 ns on 488 endpoints. The gate enables are the fault found in r15,
each enable net reaching dozens of clones, and are not changed here.

Global routing
--------------

Pin access took 12 minutes on four threads. The routing resources after the
new layer adjustments::

    met1       Horizontal    1737614        841371          51.58%
    met2       Vertical      1580790       1037305          34.38%
    met3       Horizontal    1177567       1043806          11.36%
    met4       Vertical       781616        660090          15.55%

Overflow by the flow's congestion reports, summed over their gcells:

.. list-table::
   :header-rows: 1

   * - Extra iteration
     - 5
     - 10
     - 15
   * - Overflow
     - 16,476
     - 3,985
     - 3,019
   * - Horizontal, vertical
     - 4,723, 11,753
     - 989, 2,996
     - 1,076, 1,943
   * - Over buffer SRAMs 4 and 5
     - 7,310
     - 2,335
     - 1,698
   * - Over table SRAM 3
     - 2,384
     - 165
     - 236
   * - Over buffer SRAMs 0 and 1
     - 3,145
     - 0
     - 0
   * - Buffer channel 5
     - 508
     - 415
     - 196
   * - Between the rows
     - 944
     - 510
     - 563

At iteration 5 about 150 nets crossed each of buffer SRAMs 0, 4 and 5 from
edge to edge. They join cells placed just over the buffer row to cells just
under it, for example ``net60791`` from y = 1,192 um to y = 711 um at
x = 4,262 um, in the north-east corner beside the table row, and a
placement buffer in the read-register strip of table SRAM 3 (x = 3,948 um)
to cells under buffer SRAM 4. The placer sees no obstacle in an SRAM, so it
draws such cells across the row wherever free area lies on both sides: the
read-register strips and the parts of the north corners that stand over the
buffer row (x = 333 to 1,101 um and 4,013 to 4,782 um). The blockage between
the rows covers only the table row's width.

What remains after 15 iterations lies over buffer SRAMs 4 and 5 and in the
channel between them, under the north-east corner. The iterations were
still running when this record was written, at about one a minute, and the
final overflow, the wire length by layer and setup after global routing
were not read. A drop of a quarter every five iterations would not reach
r15's 217.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (40%)
     - r16a (46%)
   * - Die (um)
     - 5,481 x 1,844
     - 5,115 x 1,719
   * - Overflow after 15 extra iterations
     - not recorded
     - 3,019
   * - Overflow after 30 extra iterations
     - 217 (178 on met3)
     - not read
   * - Setup WNS after the tree, placement parasitics
     - +0.031 ns
     - -0.235 ns
   * - Nets in the worst buffer channel (``row_crossings.tcl``)
     - 179 of 141 tracks
     - 124 of 164 tracks

Next step. Every cell placed over the buffer row's span but outside the
channel between the rows must reach the logic region through a channel, and
the placer does not know it. The soft blockages should cover the whole span
of the buffer row above it (x = 333 to 4,782 um, up to the north edge) but
the read-register strips, which leaves the north corners to the end columns
beside the buffer row (323 um each, straight above the logic region). The
read-register strips could then be narrowed to the 32 registers, and the
repair buffers that placement puts in the strips kept out by padding. Neither
was run.

Not run: ``make ci-place`` as a whole (the constraint and chain checks), the
early sign-off, the IR check on the 50 um strap pitch, and any stage after
global routing.
