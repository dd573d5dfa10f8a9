r22: taps, both SRAM edges, slew after the antennas, diodes in place
=====================================================================

r22 is the flow to a GDS again, from the floorplan, with the fixes that
r21's sign-off pointed at, each at its cause:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - r21's miss
   * - 7d110bb
     - the SRAM abstract copy redraws the obstructions of both long edges
       from the layout, port 1's too
     - 21 router markers (42 after the antenna pass) and 18 m4.1 DRC
       markers at the port 1 tie nets
   * - acf13d5
     - every row is walked for taps, not only those the tree stage cuts
     - 8 untapped cells, VDD in 4 pieces in LVS
   * - 91c0543
     - the antenna pass after detailed routing holds every placed cell while
       it places the diodes, one iteration, 20% ratio margin
     - 45 nets over a ratio; the reroute began at 15,429 violations among
       cells the legaliser had moved
   * - 9835e2e, 53782fa, 0e169f0
     - clk_port's half buffers split in two side buffers; a second
       ``repair_design`` after the antenna repair of global routing, as a
       step of its own (``flow/grt_repair.tcl``)
     - 758 slew misses at ss, most on diodes that the antenna repair added
       after the flow's repair; clk_port's west half net at 0.905 ns

The build clone is a fresh clone of the commit that each stage names, with
its own build folder. Synthesis ran again (the copied results were older
than the fresh clone's clock period file); its netlist equals r21's but for
the source path in one attribute.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Result
   * - floorplan, placement
     - acf13d5
     - 46.11% at the floorplan; placement 30 minutes
   * - tree
     - 9835e2e
     - 1,431 taps added in 1,399 rows (r21: 1,427), the four windows above
       the SRAM row among them; test_mode 12 pins, 5 leaves, 33 repeaters;
       clk_port 26 slice taps; +0.047 ns setup and +0.050 ns hold at ss on
       placement parasitics; 10 minutes
   * - global route, first
     - 9835e2e
     - stopped after 44 minutes with EST-0104 at the second repair inside
       ``grt_post.tcl``
   * - global route, second
     - ad56e1d
     - stopped again with EST-0104 at the same place, with the parasitics
       estimated again inside the incremental route
   * - global route, third
     - 0e169f0
     - no overflow after the extra iterations; 13.38 m of wire; the flow's
       ``repair_design`` found 985 misses under its margins (395 buffers),
       ``repair_timing`` 327 setup endpoints under the 0.3 ns margin (32
       buffers) and 3 hold (3 buffers); shift hold -0.065 to +0.050 ns (4
       buffers); antennas 2,023 nets to 0 (12,589 diodes, 1,740 jumpers);
       40 minutes
   * - second repair (``flow/grt_repair.tcl``)
     - 0e169f0
     - 388 pins over the slew limit at ss before, 1 after (71 buffers, 391
       cells resized), setup +0.071 to +0.130 ns and hold +0.048 ns at ss
       on the global routes; 5 antenna nets after it, 1 after 26 diodes; 8
       minutes

Detailed routing
----------------

Detailed routing (12 threads, from 21:48) reached no violations at its
eighth iteration, the first time on this design; the port 1 tie nets that
held all of r21's markers routed clean with both long edges of the SRAM
abstract copy drawn from the layout::

    iteration   0       1      2      3     4    5   6  7  8
    r22         101261  34758  30652  3021  165  12  4  4  0
    r21         100159  34615  30235  2707  246  68  41 41 21

The antenna pass of ``flow/drt_post.tcl`` then found 434 nets over a ratio
(r21: 448) and placed 1,659 diodes with every one of the 151,210 placed
cells held, no placement failure. The route after it began with more
violations than r21's (20,496 against 15,429), although no cell moved; why
was not read. It ended clean at its eighth iteration;
42 nets were still over a ratio (r21: 45)::

    iteration   0      1     2     3    4   5  6  7
    r22 again   20496  4040  3229  351  41  5  5  0
    r21 again   15429  2822  2027  252  87  86 86 41 ... 42

The route stage took 89 minutes on 12 threads, 11.7 GB at its peak.

Sign-off
--------

``make signoff`` (the whole sign-off with ``--record`` on 6 jobs, then the
own checks) started at 23:31 on the final layout. At 23:55 it had judged:
lock, design, size, structure, equiv, bench and coverage pass; placement
finds every cell on tapped wells and every item passes, and fails only on
the pending row that says otherwise (removed after this run); antenna is
open with 42 nets, such as ``net7072`` on met2 at
``u_frame_buffer/u_buf_ram3/rdata[0]``'s ``SCD`` (674.69 against 400) and
nets into the SRAMs' ``din0`` pins on met4 (``net45817``, 8,830 against
4,869). ``scan_shift.sh`` and ``reset_xcheck.sh`` ran by hand on r22's final
netlist and pass.

At 00:45 it had also judged (the time is each check's end from the start):

.. list-table::
   :header-rows: 1

   * - Check
     - r22
   * - gatesim, crossings, grid, macros, mutants, rtl, power, corners,
       parasitics
     - pass
   * - lvs
     - every item passes: no shorts, no opens, VDD in one piece (r21: four
       pieces at its untapped row segments); fails only on its pending row,
       removed after this run (57 min)
   * - electrical
     - open: 98 pins over the slew limit at ss, 1 at tt, 1 at ff in both
       modes (r21: 758, 37, 1), none over its capacitance limit; the worst,
       and the only one at tt and ff, ``scan_out[5]``, 4.22 ns at ss
   * - slack
     - open: functional setup -0.639 ns at ss, 23 of 59,416 endpoints,
       -6.93 ns in all (r21: -0.667, 48, -12.57), worst
       ``u_registers/ct_marker[17]`` to the clock-gate enable
       ``_146671_/GATE``; hold met in both modes at the three corners

By 01:00 also: ir, sdc, constrained and exceptions pass; clocks is open
on one item: in shift at ss the port registers spread 1.636 ns against 1.2,
59 of 352 over (``g_port[6].u_rmii_tx/txd[0]`` at 2.268 ns, mean 3.905;
r21: 1.238, one over), since clk_port's side buffers brought its registers
earlier; every functional window passes (r21: clk_core 0.648 ns against
0.5 in func). The run ended at 01:27 with SIGNOFF FAIL: routing (92 min)
and drc (106 min) pass every item of their own, with no router marker and
no deck marker (density not checked), and fail only on their pending rows,
as placement and lvs do; 21 checks pass, antenna, slack, clocks and
electrical are open. ``runs/signoff.csv`` is that run's record. The own
checks that ``make signoff`` runs after the sign-off had not ended when
this record was written; their figures below come from the same scripts
run by hand.

The project's own clock and hold checks ran by hand on the sign-off's
parasitics of r22 (``scripts/physical_checks.sh``):

.. list-table::
   :header-rows: 1

   * - Clock, at ss
     - Insertion (ns)
     - Skew (ns)
     - r21
   * - clk_core
     - 4.859
     - 0.856
     - 4.938, 1.143
   * - clk_port
     - 2.997
     - 0.750
     - 3.306, 0.762
   * - clk_apb
     - 3.372
     - 0.197
     - 3.374, 0.193
   * - test clock, shift
     - 4.859
     - 2.612
     - 4.938, 2.508

At tt clk_core takes 2.692 ns (skew 0.459) and at ff 1.719 (0.284); the
clock limits of 3.5 and 0.6 ns fail for clk_core's insertion and skew at
ss, clk_port's skew at ss and the test clock's skew at every corner. Hold
passes in both modes at the three corners, with 1,166 hold cells, 0.73% of
the standard-cell area. Outline, chains and gray skew pass.

Tried on r22's placement for the next tree
------------------------------------------

clk_core's trunk was measured in sessions on r22's ``3_place.odb`` with the
ss library and placement parasitics, the trunk built by
``flow/clock_trunk.tcl`` alone (the tree builder's subtrees of large gated
nets left out), at the inputs of the 6,695 leaf buffers and gate copies:

.. list-table::
   :header-rows: 1

   * - Trunk
     - Latest (ns)
     - Earliest
     - Mean
   * - as in r22
     - 4.507
     - 3.688
     - 3.896
   * - a repeater between each root and its half buffers
     - 4.714
     - 3.899
     - 4.105
   * - a ``clkbuf_16`` at the pin ahead of the roots
     - 4.210
     - 3.391
     - 3.599

The port's driver (the SDC's ``buf_4``) took 0.58 ns into the channel's
132 fF, and the roots, with that slow edge, 0.92 ns; with the pin buffer the
roots see 0.05 ns at the pin and take 0.73. The repeater made the root stage
faster (0.72 ns) but added 0.56 ns and left the half stage as it was. The
pin buffer is in commit 9458500, after r22's tree, and has not been in a
run. clk_port's side buffers (9835e2e) bring its port registers 0.35 to
0.38 ns earlier at ss on the tree's estimate (RMII transmit registers mean
2.721 ns against r21's 3.100), which widens the shift window between
clk_port's and clk_core's port registers unless clk_core comes earlier too.
The same pin buffer put into r22's built tree (``4_cts.odb``, shift
constraints, ss, placement parasitics) moves clk_core's port registers in
``u_host_port`` from 4.090 to 4.665 ns (mean 4.335) to 3.792 to 4.366 ns
(mean 4.037), and leaves clk_port's RMII registers at 2.491 to 3.177 ns, so
it narrows the shift window that the side buffers widened.

