r16e: an ECO round on the routed layout
=======================================

The r15 layout is repaired in place by one ECO round (``flow/eco.tcl`` and
``flow/eco_route.tcl``), which ``make eco`` runs after ``final`` as a flow
variant of its own (``results/sky130hd/washboard_tts/eco``). The round
times the routed database with the sign-off's parasitics of it, repairs
slew, capacitance and the hold of both modes, inserts antenna diodes,
legalises the new cells and routes again only the nets whose pins changed
or moved. The flow's finish stage then writes the final database, netlist
and GDS of the variant. This record covers two runs of the round on the r15
layout, on 3 threads. Neither reached a routed database.

The round
---------

The three corners are read as the flow reads them (``CORNERS = slow typ
fast``), each with the sign-off's ``parasitics/<corner>.spef`` of the
routed layout. A mode is loaded by ``sta::clear_sta`` and its own
constraints, func with ``func.sdc`` and ``func_scan.sdc``, shift with
``shift.sdc``. The clear drops the parasitics too, so they are read again
at each change of mode. The round runs in two sessions. The first
(``flow/eco.tcl``) repairs and places:

#. timing of both modes and ``check_antennas`` on the input
#. fillers removed, placement and connectivity recorded
#. ``global_route -start_incremental``
#. ``repair_design``, then ``repair_timing -hold`` in func and in shift, at
   the flow's hold margin of 0.05 ns
#. ``detailed_placement`` with every unchanged cell ``LOCKED``, and
   ``PLACED`` again after it
#. ``global_route -end_incremental``
#. ``repair_antennas -ratio_margin 0 -iterations 1``, and the diodes
   legalised the same way, since the repair places them without the ties'
   padding (``DPL-0011``)
#. ``odb::dbWire_destroy`` on every net whose pins changed or moved
#. ``6_0_eco.odb``, the list of new, moved and resized cells
   (``6_0_eco_moved.txt``) and ``6_1_fill.sdc``

The second (``flow/eco_route.tcl``) routes only what changed:

#. every routed net whose met1 or li1 wire, or a via from li1 or met1, lies
   within 0.3 um of a pin of a changed cell loses its wire, so that the new
   pins keep their access
#. every other routed net is held: its wire is detached, copied into
   special wires, its guides are cleared and the net is made special, so
   that the router treats it as fixed metal
#. ``global_route -allow_congestion`` with the route stage's layer
   adjustments, which routes only the nets without wires
#. ``detailed_route`` with the flow's settings (eight iterations, no repair
   of the grid's vias). On ``DRT-1231`` the log of the attempt names the
   pins, the held nets over those cells are released and routed globally,
   and routing starts again, at most ``ECO_ROUTE_RETRIES`` (2) times
#. optional rounds of ``repair_antennas`` and ``detailed_route`` on the
   rerouted nets (``ECO_ANTENNA_ROUNDS``, default 1)
#. the held nets get their wires back, then ``check_antennas``, the router's
   count, fillers, ``global_connect`` and ``6_1_fill.odb``

The finish stage of ORFS (``do-6_report do-gds``) then writes
``6_final.odb``, ``6_final.v`` and ``6_final.gds`` of the variant.

The antenna margin is 0. The held nets keep exactly the wires that the
repair judged, so a margin would only add diodes to them. Only the rerouted
nets can change length, and the rounds after routing judge them on their
own wires. On the r15 wires a margin of 30% put 13,995 diodes on 3,554
nets, and a margin of 0 put 6,282 on 2,077.

Sequence of ``make eco``
------------------------

``make eco`` first runs the sign-off's extraction on the final layout of
the ``base`` variant (``signoff run ... --only parasitics --out
build/signoff/pre_eco``), kept while ``6_final.odb`` of ``base`` is
unchanged, then the two sessions of the round and the finish stage. Each
session is redone when the content of its inputs changes. ``make signoff``
and ``make handoff`` still take the ``base`` variant. To judge the variant,
the layout files of ``signoff/washboard_tts.toml`` must name it through a
variable, so that the pre-ECO extraction can still name ``base``:

.. code-block:: toml

    [vars]
    stage = "eco"

    [files]
    odb = "build/flow/results/sky130hd/washboard_tts/$stage/6_final.odb"
    gds = "build/flow/results/sky130hd/washboard_tts/$stage/6_final.gds"

``signoff validate`` reads a copy with these lines without error.

First run on the r15 layout
---------------------------

The first version of the round, in one session with a margin of 30% and
a full detailed route, ran on a copy of the r15 ``6_final.odb`` with the
r15 sign-off's parasitics, on 3 threads, with ``ECO_ANTENNA_ROUNDS=0`` to save a second
detailed route. Its own timing of the input equals the sign-off's figures
of r15 to within 3 ps. Worst hold slack in ns, total in brackets, with the
sign-off's parasitics (``flow/eco.tcl``'s own report):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Before
     - After the repairs
   * - func, ss_100C_1v60
     - -0.888 (-15.572)
     - +0.236 (0)
   * - func, tt_025C_1v80
     - -0.615 (-15.145)
     - +0.066 (0)
   * - func, ff_n40C_1v95
     - -0.397 (-8.296)
     - +0.051 (0)
   * - shift, ss_100C_1v60
     - -1.628 (-45.045)
     - +0.120 (0)
   * - shift, tt_025C_1v80
     - -0.802 (-40.695)
     - +0.054 (0)
   * - shift, ff_n40C_1v95
     - -0.516 (-23.337)
     - +0.050 (0)

Functional setup at ss_100C_1v60 went from -9.520 ns (TNS -1,536.2) to
-7.859 ns (TNS -957.8), since the repair of slew sped up some of the
clock-gate enables. Shift setup stayed at +12.911 ns. The figures after the
repairs are not sign-off figures. A net that the repairs split keeps the
parasitics of the whole routed net, and a new net has none, until the
layout is extracted again.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``repair_design``
     - 1,501 slew and 126 capacitance violations found, 734 buffers in 1,530
       nets, 1,217 cells resized
   * - hold, func
     - 134 endpoints, 171 hold buffers
   * - hold, shift
     - 317 endpoints, 410 hold buffers
   * - ``repair_antennas``
     - 3,737 violations found at a margin of 30%, 13,729 diodes
   * - rerouted
     - 7,786 nets with changed or moved pins, 3,832 wires destroyed

Cells added, with no cell removed::

    sky130_fd_sc_hd__diode_2          13729    34355.4 um2
    sky130_fd_sc_hd__dlygate4sd3_1      581     5815.6 um2
    sky130_fd_sc_hd__clkbuf_1           588     2207.1 um2
    sky130_fd_sc_hd__buf_6               78      878.3 um2
    sky130_fd_sc_hd__clkbuf_2            64      320.3 um2
    sky130_fd_sc_hd__buf_4                2       15.0 um2
    sky130_fd_sc_hd__buf_1                2        7.5 um2

Pins over their limit at ss_100C_1v60 went from 28,672 (slew) and 414
(capacitance) to 24,469 and 115 by the same stale parasitics. Most of the
slew misses lie on the split enable nets of the cloned clock gates, whose
old parasitics still carry every load, so the true count is known only
after extraction.

Run time of each step:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - reading the database
     - 5 s
   * - timing of both modes before (two loads of three SPEFs and a mode)
     - 395 s
   * - ``check_antennas``
     - 60 s
   * - record of placement and connectivity
     - 16 s
   * - ``repair_design``
     - 55 s
   * - hold, func
     - 32 s
   * - hold, shift, with the change of mode
     - 179 s
   * - timing of func after
     - 212 s
   * - legalisation and incremental global route
     - 13 s
   * - ``repair_antennas`` and legalisation of the diodes
     - 113 s
   * - wires destroyed
     - 14 s
   * - ``detailed_route`` (pin access of 4,232 pins, then routing)
     - stopped after about 48 min (19 of pin access and guides, 28 of routing)

Detailed routing stopped in its first iteration, at 70% of the die, with
``DRT-1231`` on the reset pins of two flops::

    Completing 50% with 51154 violations.
    [ERROR DRT-1231] Pin g_port\[2\].u_rx_port\/frame_len\[6\]$_DFFE_PN0P_/RESET_B does not have access point
    Completing 70% with 51237 violations.
    [ERROR DRT-1231] Pin u_registers\/pending\[336\]$_DFF_PN0_/RESET_B does not have access point
    Error: eco.tcl, 238 DRT-1231

In the input database both pins have three preferred access points, and
their nets (``net44597`` and ``net44512``, reset nets of 17 and 18 pins)
are routed. The router computed access again only for the 362 cell
patterns of new and moved cells, and why these two pins lost theirs was not
diagnosed. The likeliest cause is a new neighbour, since the round placed
15,044 cells, most of them diodes, among the existing ones. There was no
time for a second detailed route, so the round wrote no database, and the
following were not run on its result: ``check_antennas``, the router's
final count, fill, the finish stage and its GDS, a sign-off ``slack`` run and
``scripts/check_hold_area.tcl``. From the round's own counts, hold cells
would take about 1.5% of the standard-cell area (16,217 um\ :sup:`2` in
r15 and 5,816 um\ :sup:`2` added, of 1,405,373 and 43,599 um\ :sup:`2`),
against 1.15% in r15 and a limit of 8%.

The diode count follows the margin, not the source of the routes. On the
routed r15 wires alone, with no global routing loaded, ``repair_antennas
-iterations 1`` gave (a session of its own each, 3 threads):

.. list-table::
   :header-rows: 1

   * - ``-ratio_margin``
     - Violations
     - Diodes
     - Time
   * - 30
     - 3,554
     - 13,995
     - 105 s
   * - 0
     - 2,077
     - 6,282
     - 132 s

Second run on the r15 layout
----------------------------

The round as described above ran on the same inputs, with
``ECO_ANTENNA_ROUNDS=0``. The repairs gave the same timing figures as the
first run, to the picosecond, and the same buffers. At a margin of 0,
``repair_antennas`` found 2,144 violations and inserted 6,025 diodes
(15,077 um\ :sup:`2`), against 13,729 at 30%. The first session changed
8,557 cells (7,340 added, 1,217 resized) and 6,497 nets, of which 4,136
had wires.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - first session: reading, timing before, antennas, record
     - 486 s
   * - repairs of limits and hold, both modes, timing after
     - 411 s
   * - legalisation, incremental global route, antenna repair
     - 107 s
   * - wires destroyed, database written
     - 18 s
   * - second session: nets held
     - 31 s
   * - global route of the nets without wires
     - 81 s
   * - pin access (4,232 pins, 362 cell patterns)
     - 15 min
   * - ``detailed_route``, iteration 0
     - 22 min
   * - ``detailed_route``, iteration 1
     - 20 min

In the second session, 113,670 nets were held and 8,489 were released
because their met1 wires ran over a changed pin, so global routing routed
14,986 nets, with 4,457,855 um of wire and an overflow of 40. Iteration 0
of detailed routing then ended with 161,548 violations, most of them on
met1, against 118,631 after iteration 0 of the whole layout in r15::

    [INFO DRT-0199]   Number of violations = 161548.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0      0  33268      0   2227      0   7221      0     31
    Short                0      5  80018     58   9862     27  18064     10    639

Iteration 1 took 20 minutes and left 86,240, against 53,518 in r15 (49,481
met1 shorts and 25,003 met1 spacing violations).

The run was stopped after iteration 1 to keep to the time available, so
this run has no database after routing either. Not run on its result:
``check_antennas``, fill, the finish stage and its GDS, extraction, a
sign-off ``slack`` run, ``scripts/check_hold_area.tcl`` and setup at
ss_100C_1v60. Hold slack after the repairs is therefore known only from
the round's own timing with the parasitics of the unchanged layout
(the table of the first run). The retry on ``DRT-1231`` and the antenna
rounds after routing were not reached.

Two stops came before this run, each after 15 minutes of pin access. With
the guides of the database, the router stopped with ``DRT-0218`` (a guide
not connected to its net) on released nets, whose r15 guides no longer
covered their pins (``DRT-0215``). After the global route, it stopped
again with ``DRT-0218`` on held nets, whose guides it reads although they
are special. The global route of the released nets and the clearing of the
held nets' guides are the two fixes.

The two reset pins of the first run
-----------------------------------

Both flops (``sdfrbp_1``) are neither moved nor resized by the round, and
within 3 um on their rows only fillers were removed. In r15's
``6_final.odb`` and in ``6_0_eco.odb`` alike, each ``RESET_B`` has three
preferred access points. Pin access of the router, which computes again
only the cell patterns of new and moved cells, reported
``#stdCellPinNoAp = 4`` in both runs. Why the two pins lost their access
was not found. In the second run their nets were not routed, since held
nets need no pin access.

Weaknesses
----------

- Holding the routed nets leaves the router no room to move them. The met1
  shorts of iteration 0 are new wires that run into held metal, since the
  global route does not count the held wires as usage. Whether the
  iterations after it converge is not known.
- Over half of the rerouted nets were released for a pin of a changed cell
  within 0.3 um of their met1. They are the longer nets of the layout (four
  million um of global route for 14,986 nets), so the reroute is far from
  small.
- Pin access takes 15 minutes on 3 threads for 362 cell patterns, in every
  attempt, before any routing.
- At a margin of 30%, ``repair_antennas`` put 13,729
  diodes (34,355 um\ :sup:`2`) on 3,737 violations, where ``check_antennas``
  found 2,077 nets. Its warning ``GRT-0243`` (a net with diodes already)
  came once.
- The diodes are legalised after the incremental global route, so their
  guides were made for the spot where the repair put them.
- The second mode is loaded with ``sta::clear_sta``, which drops an input
  delay with a reference pin. The sign-off's SDC helper warns that OpenSTA
  can crash some time after such a delay is deleted. No crash was seen
  here, and the helper's record of those delays is cleared with it.
