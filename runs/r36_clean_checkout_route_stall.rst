r36: a clean-checkout run whose ECO route stalled at a channel mouth
====================================================================

r36 is ``make signoff NUM_CORES=12`` from a clean clone of b8325ef with a
new, empty build folder, on a new machine: the build folders of r33 to r35
were lost with the old one. It carries the ECO round of 64f66c8 (SRAM pin
buffers on every SRAM input farther than 50 um from its driver, the long
base nets near the slew limit cut, port-window delay cells, useful skew
last). It started at 14:57 and was stopped at 19:06 in the ECO route
session's first antenna round, once the route was seen to stall; it
reached no GDS of the ECO layout and no sign-off.

Base stages
-----------

Every base stage ran from the committed files. Elapsed seconds from the
flow's table (``make`` log): synthesis 134, floorplan 57, global placement
944, resizing 155, detailed placement 32, clock tree 310, global route with
repair 1,275, detailed route 2,509, fill, merge and report 409; 5,832 s in
all, 121,876 cells. The base GDS was written at about 17:00. The ECO round
read the same timing as in r33 to r35 (setup -0.579 ns at ss before its
repairs, hold +0.051 ns at ff), so the base layout is the one that r30 and
r33 built.

The ECO round (17:08 to 17:28)
------------------------------

The same figures as r34t and r35 (the round is deterministic at a fixed
thread count): 26 port-window cells (earliest port register 2.842 to
3.131 ns, mean 3.942), 446 SRAM pin buffers, 390 base nets cut, 73 skew
cells, setup +0.104 ns at ss in the round's final timing, hold +0.051 ns at
ff, 13 slew pins; 1,431 cells added (14,249.9 um\ :sup:`2`), 548 resized.

The route session
-----------------

From ``6_0_eco_route.log``:

.. list-table::
   :header-rows: 1

   * - Route
     - Elapsed
     - Violations at the end
   * - first attempt, every signal net from its guides (136,932 nets)
     - 2,579 s
     - 20 (met1: 9 shorts; met2: 9 shorts, 2 spacing), 14 nets
   * - second attempt, those 14 nets again
     - 1,749 s
     - 21, 15 nets; from 99 at iteration 4, 21 from iteration 14 to 20
   * - first antenna round (315 antenna nets at global route), first attempt
     - 1,158 s
     - 21, 15 nets
   * - first antenna round, second attempt
     - stopped at 19:06
     -

r35 had stalled the same way (14 nets after its first attempt, 99
violations in its second). The router's report of the antenna round's
first attempt was copied before the next attempt deleted it. 18 of its 21
markers lie within 10 um of one point, the south-west corner of
``u_flow_tables/u_cfg_ram_hi`` (680.12, 994.40), at (677 to 687,
989 to 996) on met1 and met2; the others at (680, 978), below it, and
(1,642, 993), at the same corner of the next channel. The nets in them:

- ``eco_cap_net_359``, ``381``, ``389`` and ``436``: cut base nets of 893 to
  1,008 um (``net59044``, ``net59111``, ``net59399``, ``net59122``), whose
  cut buffers stand at x 852 to 949 um just south of the SRAM row, running
  west along the SRAM's south edge and north into the 100 um channel
  between ``u_cfg_ram_lo`` and ``u_cfg_ram_hi`` to SRAM pin buffers
  (``eco_sram_297``, ``340``, ``347``, ``389``) beside the data pins, each
  with 1 to 11 antenna diodes there;
- ``net59556`` and ``net59561``: wire buffers of the base layout into the
  same channel, and ``cfg_rd_data[1]`` and ``clk_core_gated_1941`` at the
  corner.

The corner is the mouth of the channel: the rows there end at x 678.04,
and under the SRAM's south edge lies a strip of about 4 um without rows
(y 990 to 994.4). The channel itself is not full (cells cover 7.5% of its
area, against 6.2% before the round), so the stall is the wiring that the
round brought to its mouth on the two lowest layers, not the cells. r33's
round (56 pin buffers, on the round's own nets, and no base nets cut)
routed to no violations on the same base layout.

What it decided
---------------

- The two steps of 06cb376 and 7fb010c that widened the pin buffers to
  every SRAM input and cut the slow base nets are the difference between
  r33's clean route and the stall. d065f31 makes them settings
  (``ECO_SRAM_PIN_NETS``, ``ECO_CUT_SLOW_BASE_NETS`` in ``flow/eco.mk``)
  and sets them back to r33's scope, keeping the port-window cells and
  useful skew; r37 runs that.
- The route session deleted each attempt's marker report at the start of
  the next, so that the markers of an attempt could not be placed, and
  after its second attempt it destroyed the wires of the nets with markers
  and returned, so that a call that ended with markers left those nets
  open, which the session's last check stops on. d065f31 keeps each report
  (``eco_route_drc_N.rpt``) and leaves the last attempt's nets wired.
- Not tried: the placement of the pin buffers in the channel away from its
  mouth, or a route guide for the nets that turn the corner.
