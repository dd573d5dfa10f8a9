r05 Placement of the smaller RTL
================================

The main flow on commit 93a8e30 (generic ABC pass, FIFO_DEPTH 4), on 8
threads: synthesis 6.6 minutes, floorplan 1.6, global placement 35, resizing
and detailed placement 4.

.. code-block:: text

   synthesis     105,728 cells, 4,226 buffers and ties, 0.951 mm2 of cells
   floorplan     Die BBox: ( 0.000 0.000 ) ( 5118.880 1719.040 ) um
                 utilization 46.01% at the floorplan, 47.51% placed
                 south band 332.4 um, table row 30.7 um below the north edge
                 26473 scan flops, 0 without scan
   placement     [INFO RSZ-0038] Inserted 7338 buffers in 6022 nets.
   group            wns_ns       tns_ns    failing
   clk_core          0.414         0.00          0
   clk_port          8.331         0.00          0
   clk_apb           8.714         0.00          0
   path delay        3.299         0.00          0

Timing is met at ss_100C_1v60 with scan flops, clock gates, 5% derates, 15% on
the SRAMs and setup uncertainty in, against a target of -0.67 ns. The worst
clk_core paths are 38 cells from a dispatcher's read request through the
buffer's read grant into the host port's slot count, and 32 cells from the
buffer's chain-release queue into its own queue head. Both are longer than the
20 cells the RTL aims at and are the first to shorten if the clock tree and
routing take the margin.

The floorplan check, the constraint check in both modes (14 exceptions, each
matching) and the scan count pass. The count of nets across the buffer row,
taking each net at its nearest opening, puts two of the five SRAM channels
over their tracks:

.. code-block:: text

   nets across the buffer row: 595
   opening       width     nets   tracks    use
   0           350.1um        0     1066   0.0%
   1            60.0um       53      183  29.0%
   2            60.0um      208      183 113.7%
   3            60.0um      204      183 111.5%
   4            60.0um      119      183  65.0%
   5            60.0um       11      183   6.0%
   6           350.0um        0     1065   0.0%
   all openings: 595 nets on 3046 tracks, 19.5%

The layout picture shows why: the placer gathered the port slices in the
middle of the south band, so the west and east ends of the band are empty and
the nets between the slices and the central band meet in the middle channels.
The row as a whole uses a fifth of its tracks, so global routing can detour,
and its overflow map at the channel mouths decides. Holding the slices under
their pins needs fences that also reach the unnamed logic cells (r04), which
is open.

``signoff run --early`` on the placed database, both modes at every corner:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  exceptions   3 of 3 items passed, 221 s
   PASS  constrained  19 of 19 items passed, 224 s
   PASS  sdc          22 of 22 items passed, 225 s
   PASS  placement    2 of 2 items passed, 650 s
   figures: timed_endpoints=61457 exceptions=19 excepted_endpoints=1568
   SIGNOFF PARTIAL washboard_tts (not signed off): 5 passed

The 52,946 scan pins without a driver are allowed only in an early run, and
the three raw resets are timed by their ``set_max_delay`` alone, with no port
budget.

The project's own checks were each seen to fail on a bad input before this
run: the floorplan check on a copy with one SRAM moved 20 um (spacing, SRAM
supply and overlap all reported) and on a missing database, the constraint
check on an SDC without the toggle bound and with a pattern that matches
nothing, and the FIFO depth check by its elaboration at depth 6.
