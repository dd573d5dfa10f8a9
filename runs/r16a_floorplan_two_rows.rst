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
and 80.26 um lie between the rows. Placement runs routability-driven, and
global routing takes 0.5, 0.3, 0.1 and 0.05 of met1 to met4. The layout was
placed three times: with the whole area above the buffer row open, with soft
blockages over the table row's width (density 0.31), and with the buffer
row's span closed up to the north edge (density 0.38).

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

Placement with soft blockages
-----------------------------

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
~~~~~~~~~~

The clock-tree step took 7 minutes, with the shift-mode hold repair after
it. The roots, half buffers and slice taps now stand on the middle line of
the logic region (y = 387.5 um), and the pin net runs down the middle gap of
both rows. After the tree and its repair, setup at ss with placement
parasitics is -0.235 ns (29 endpoints, all clock-gate enables, worst
``clk_core_gate_724/GATE``), against +0.031 ns in r15. Before the repair it
was -8.730 ns on 488 endpoints. The gate enables are the fault found in r15,
each enable net reaching dozens of clones, and are not changed here.

Global routing
~~~~~~~~~~~~~~

Pin access took 12 minutes on four threads. The routing resources after the
new layer adjustments::

    met1       Horizontal    1737614        841371          51.58%
    met2       Vertical      1580790       1037305          34.38%
    met3       Horizontal    1177567       1043806          11.36%
    met4       Vertical       781616        660090          15.55%

The overflow by region is in the table under the last placement. At
iteration 5 about 150 nets crossed each of buffer SRAMs 0, 4 and 5 from
edge to edge. They join cells placed just over the buffer row to cells just
under it, for example ``net60791`` from y = 1,192 um to y = 711 um at
x = 4,262 um, in the north-east corner beside the table row. Of the 290
nets in the overflowing gcells over the SRAMs, 221 are driven by
placement-repair buffers (``place*``) and 17 by wire buffers. These stand
in the north corners, between the rows, in the buffer channels or in the
read-register strips, and their loads are in the logic region. The placer
sees no obstacle in an SRAM, so it draws such cells across the row wherever
free area lies on both sides: the read-register strips and the parts of the
north corners that stand over the buffer row (x = 333 to 1,101 um and 4,013
to 4,782 um). The blockage between the rows covered only the table row's
width, and the legalizer put repair buffers into it regardless.

The route stopped at extra iteration 16 of 30. Its log ends with
``[INFO GRT-0102] Start extra iteration 16/30`` and no error, and no
process of it was left, so the final overflow, the overflow and wire length
by layer and setup after global routing were never written.

Placement with the span closed
------------------------------

Every cell over the buffer row's span reaches the logic region only across
a buffer SRAM or down a channel. ``flow/macros.tcl`` now closes the span
from the buffer row's top edge to the north edge (x = 333.5 to 4,782.1 um)
except for two kinds of strip. The strip over the table row stays soft for
the ties of port 1. Each table SRAM keeps a read-register strip under its
``dout0`` pins, three rows (8.16 um) deep and 6 um wider than the pins on
each side. The columns beside the buffer row's ends (323 um each) stay open
from the logic region to the north edge. The buffer channels and the table
gaps keep their soft blockages.

Hard blockages were tried first. Global placement kept the logic out of
them, but the legalizer could not reach legal sites for the host and APB
pin buffers and some APB registers, which global placement had left under
their pins over the closed corners::

    [INFO DPL-0034] Detailed placement failed on the following 105 instances:

With a reach of 1,000 by 300 um (``DETAIL_PLACEMENT_ARGS``) every cell was
placed, but the tap cells under the hard blockages failed the placement
check::

    [WARNING DPL-0004] Placed in rows check failed (13760).

The rows under the closed areas are therefore cut before the taps are
inserted, which gives global placement and the legalizer the same
obstacle::

    [INFO ODB-0303] The initial 998 rows (6087442 sites) were cut with 10 shapes for a total of 2222 rows (3780180 sites).
    [INFO TAP-0005] Inserted 63235 tapcells.

Global placement counts 1,166,707 um2 of movable cells on 4,368,882 um2 of
free sites (utilization 26.7%), so the density was raised to 0.38. The
density and the legalizer's reach were given on the make command line for
this run, and ``flow/config.mk`` now holds both. Global placement took 27
minutes on three threads.

The corners, the channel between the rows and the closed parts of the
strips hold no cell. Outside the logic region, 1,226 cells of the host port
stand in the west column, and 120 of the APB bridge with 2,330 of
``u_registers`` in the east column. The 127 loads of the table SRAMs' ``dout0`` nets, all repair
buffers, stand in the read-register strips. The ties of port 1 of the
buffer SRAMs left the closed channel and the buffer channels for the logic
region and the columns, so their nets now run up the channels.
``scripts/check_floorplan.tcl``::

    die 5115.20 x 1719.04 um, 8793233 um2, aspect 2.976
    utilization 46.04% at the floorplan, 49.06% placed, core 5095.0 x 1697.3 um
    logic region 753.3 um tall, 80.3 um between the rows, table row 30.7 um below the north edge
    floorplan check: passed

``flow/row_crossings.tcl`` on both placements:

.. list-table::
   :header-rows: 1

   * - Opening
     - Soft blockages
     - Span closed
   * - Buffer channels 1 to 5 (164 tracks each)
     - 124, 37, 60, 64, 109
     - 58, 101, 81, 58, 27
   * - Buffer row, west and east ends
     - 48, 26
     - 71, 36
   * - Worst cut between the rows (106 tracks)
     - 187
     - 44

Clock tree
~~~~~~~~~~

The clock tree took 12 minutes, and the shift-mode hold repair inserted 772
buffers (664 on the soft-blocked placement). After the tree and its repair,
setup at ss with placement parasitics is -1.303 ns on 22 endpoints, worst
``clk_core_gate_991/GATE``, against -0.235 ns on 29. Before the repair 594
endpoints failed (488). The wire length at the tree's legalization rose
from 9,697,446 um to 11,070,469 um.

The first tree of this placement went to global routing without its
shift-mode hold repair. The hold step's stamp covers the tree's inputs but
not the placement, so ``make cts`` kept the hold database of the
soft-blocked placement and copied it over ``4_cts.odb``. That route was
stopped during pin access, the old hold database was removed by hand, and
the hold repair ran on the new tree.

Global routing
~~~~~~~~~~~~~~

Pin access took about 15 minutes on three threads, and the routing was
stopped at extra iteration 5, where the overflow was no lower than on the
soft-blocked placement:

.. list-table::
   :header-rows: 1

   * - Overflow
     - Soft, iteration 5
     - Soft, iteration 10
     - Soft, iteration 15
     - Span closed, iteration 5
   * - Total
     - 16,476
     - 3,985
     - 3,019
     - 16,752
   * - Horizontal, vertical
     - 4,723, 11,753
     - 989, 2,996
     - 1,076, 1,943
     - 12,785, 3,967
   * - In gcells of capacity 0
     - 14,247
     - 3,073
     - 2,347
     - 8,115
   * - Over buffer SRAMs 0 to 5
     - 1,812, 1,333, 360, 444, 3,547, 3,763
     - 0, 0, 1, 151, 1,611, 724
     - 0, 0, 0, 21, 1,114, 584
     - 9, 650, 1,803, 1,589, 3,185, 637
   * - Over table SRAM 3
     - 2,384
     - 165
     - 236
     - 0
   * - Buffer channels
     - 712
     - 422
     - 200
     - 31
   * - Between the rows
     - 644
     - 253
     - 255
     - 38
   * - North corners
     - 307
     - 270
     - 325
     - 3
   * - Logic region
     - 1,148
     - 380
     - 284
     - 8,803

A gcell is counted in the region that holds its centre. The routing
resources were slightly larger than before, since fewer taps stand in the
cut rows::

    met1       Horizontal    1847732        898269          51.39%
    met3       Horizontal    1192016       1056582          11.36%

The overflow over the table row, the channel between the rows and the
corners is gone, and the overflow over the buffer row has moved from SRAMs
0, 4 and 5 to SRAMs 1 to 4. The logic region now carries more than half of
the total, 8,599 units of it horizontal, spread over the region's whole
height and mostly between x = 1,500 and 4,000 um (3,385 units between 3,500
and 4,000 um). Of the 171 nets in the overflowing gcells over the SRAMs, 67
have every pin in the logic region and are pushed over the SRAMs from the
full region below. Another 41 run to the SRAMs' own pins, and 27 come from
the ``dout0`` buffers in the read-register strips, which must go down a
channel to reach their registers. Repair buffers drive 132 of the 171.

As far as found, closing the span removed the crossings it was meant to
remove, and the overflow moved into the logic region. The logic of the
corners went to the columns and the logic region, which raised the density
from 0.31 to 0.38 and the wire length by 14%, and the east column now holds
most of the register map, whose nets run east-west across the whole
region. Whether the horizontal overflow comes from that traffic or from the
density alone was not separated.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (40%)
     - r16a soft blockages
     - r16a span closed
   * - Die (um)
     - 5,481 x 1,844
     - 5,115 x 1,719
     - 5,115 x 1,719
   * - Overflow after 5 extra iterations
     - not recorded
     - 16,476
     - 16,752
   * - Overflow after 15 extra iterations
     - not recorded
     - 3,019
     - not run
   * - Overflow after 30 extra iterations
     - 217 (178 on met3)
     - not written
     - not run
   * - Setup WNS after the tree, placement parasitics
     - +0.031 ns
     - -0.235 ns
     - -1.303 ns
   * - Nets in the worst buffer channel (``row_crossings.tcl``)
     - 179 of 141 tracks
     - 124 of 164 tracks
     - 101 of 164 tracks

Not run: ``make ci-place`` as a whole (the constraint and chain checks),
``make place-timing`` on the last placement, the early sign-off, the IR
check on the 50 um strap pitch, global routing of the last placement past
extra iteration 5, and any stage after global routing. No overflow or wire
length by layer and no setup after global routing exists for either
placement with blockages.
