r47: an H-tree of inverters for clk_core, judged at the tree stage and global route
===================================================================================

r45 found that clk_core's insertion at ss is cell delay over eight stages,
with a 0.64 ns slew out of the half buffers. This run builds the tree of
c568d3c on r44's placement (its ``3_place.odb`` and stamps copied into an
empty build folder, ``make cts NUM_CORES=3``, only the tree stage redone)
and compares it with r44's own tree-stage database. Both are measured by
``scripts/check_clocks.tcl`` with placement estimates
(``CHECK_PARASITICS=estimate``).

The trunk
---------

Four ``clkinv_16`` in series form an H-tree: one at the pin, one for each
half in the middle of the logic (y about 500 um), one for each pair of
slices at the half's quarter point, and one in the middle of each slice.
Each slice inverter drives a ``clkbuf_16`` row on the slice's middle line for
each band of up to eight clusters (133 rows), and the clusters in the SRAM
channels get a row of their own. Clusters, leaves, gate clones and the scan
enable are as before. A register is seven cells from the pin in place of
eight, and 148 cells stand above the clusters in place of 312. No trunk net
is much over 1,300 um, since r24 saw a 1,750 um clock net with 1.00 ns of
slew routed where the estimate gave 0.6.

The first try came out at 5.108 ns: the flow's ``repair_clock_inverters``,
which runs after ``cts_pre.tcl``, cloned each inverter for each of its
loads, so the port drove two pin inverters and one quarter net carried
0.76 pF. The trunk's inverters are now marked do-not-touch until the tree
builder has run (``cts_post.tcl`` clears the mark). The second try gave the
figures below, and the committed text gives a byte-identical database.

Results
-------

Latest, earliest and skew in ns, func mode, placement estimates.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - r44's tree
     - c568d3c's tree
   * - clk_core, ss_100C_1v60
     - 4.622 / 3.988 / 0.634
     - 3.536 / 3.098 / 0.438
   * - clk_core, tt_025C_1v80
     - 2.661 / 2.310 / 0.351
     - 2.093 / 1.852 / 0.241
   * - clk_core, ff_n40C_1v95
     - 1.838 / 1.594 / 0.244
     - 1.481 / 1.322 / 0.159
   * - clk_port, ss
     - 3.111 / 2.125 / 0.986
     - 3.114 / 2.125 / 0.989
   * - test clock in shift, ss
     - 4.622 / 2.125 / 2.497
     - 3.623 / 2.125 / 1.498

clk_core's mean at ss falls from 4.275 to 3.318 ns, 0.53 ns after clk_port's
2.79 ns (1.49 ns before). Hold in shift before its repair improves from
-1.079 to -0.289 ns, with 641 hold buffers in place of 1,366. Setup and hold
after the stage's repair are +0.004 and +0.055 ns. The latest sinks, 26 of
them over 3.5 ns, are all in ``g_port[5].u_rx_port``.

Latest path at ss with the new tree:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Load (pF)
     - Delay (ns)
     - Arrival (ns)
   * - port
     - SDC ``buf_4``
     - 0.059
     - 0.206
     - 0.206
   * - pin
     - ``clkinv_16``
     - 0.330
     - 0.396
     - 0.602
   * - west half
     - ``clkinv_16``
     - 0.357
     - 0.487
     - 1.089
   * - quarter
     - ``clkinv_16``
     - 0.278
     - 0.468
     - 1.556
   * - slice
     - ``clkinv_16``
     - 0.314
     - 0.422
     - 1.978
   * - row
     - ``clkbuf_16``
     - 0.256
     - 0.625
     - 2.603
   * - cluster
     - ``clkbuf_16``
     - 0.090
     - 0.478
     - 3.081
   * - gate clone
     - ``sdlclkp_4``
     - 0.032
     - 0.454
     - 3.536

Global route
------------

The same build then ran ``make grt NUM_CORES=3``: no overflow after 6
extra iterations (r44: 7), 12.52 m of wire, met1 49.59%, met4 10.92%; setup
+0.180 ns and hold +0.057 ns in the flow's corners after ``grt_repair.tcl``
(r44: +0.127 and +0.051). The clock check was run on both ``5_1_grt.odb``
with global-route estimates (a copy of ``scripts/check_clocks.tcl`` that
calls ``estimate_parasitics -global_routing``, not committed):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - r44's tree, global route
     - r44's tree, routed and extracted
     - c568d3c's tree, global route
   * - clk_core, ss
     - 4.414 / 3.828 / 0.593
     - 4.527 / 3.735 / 0.792
     - 3.446 / 3.034 / 0.414
   * - clk_core, tt
     - not run
     - 2.531 / not read / 0.43
     - 2.070 / 1.823 / 0.247
   * - clk_core, ff
     - not run
     - 1.654 / not read / 0.27
     - 1.497 / 1.309 / 0.189
   * - clk_port, ss
     - 3.060 / 2.113 / 0.947
     - 3.395 / 2.274 / 1.120
     - 3.045 / 2.113 / 0.932
   * - test clock in shift, ss
     - not run
     - skew 2.253
     - 3.450 / 2.113 / 1.337

On r44 the routed latest sink came 0.11 ns after the global-route estimate
and the skew 0.20 ns wider, which would put the new tree at about 3.56 ns
and 0.61 ns once routed. clk_port's skew is untouched: its earliest sink
is the lockup latch ``scan_lockup_7_7``.

Calibration and open points
---------------------------

On r44 the estimate at this stage (4.622 ns) came out 0.10 ns later than the
routed tree (4.527 ns), while r15's routed tree came out 0.5 ns later than
its estimate. With the clock nets' wires at the routed 0.23 ohm/um and
0.2 fF/um, the old tree reads 4.487 ns against its routed 4.527, and the new
one 3.449 ns. The margin is therefore within the spread of earlier runs, and
routing decides whether the latest sink meets 3.5 ns. With every clock net
on met5 resistance and capacitance the estimate is 3.00 ns; the grid was not
changed for that.

Not run: detailed routing, extraction, routed timing, the rest of
the physical checks, the shift mode at tt and ff, and power. The long nets'
routed slew is unknown. Near y = 500 um two clock nets of each half run side
by side for about 955 um on met3, with eight vertical met4 spines of about
900 um, and 133 row nets of about 600 um.
