r16e: an ECO round on the routed layout
=======================================

The r15 layout is repaired in place by one ECO round (``flow/eco.tcl``),
which ``make eco`` runs after ``final`` as a flow variant of its own
(``results/sky130hd/washboard_tts/eco``). The round times the routed
database with the sign-off's parasitics of it, repairs slew, capacitance
and the hold of both modes, inserts antenna diodes, legalises the new
cells and routes again only the nets whose pins changed or moved. The
flow's finish stage then writes the final database, netlist and GDS of the
variant. This record covers one round on the r15 layout, on 3 threads.

The round
---------

The three corners are read as the flow reads them (``CORNERS = slow typ
fast``), each with the sign-off's ``parasitics/<corner>.spef`` of the
routed layout. A mode is loaded by ``sta::clear_sta`` and its own
constraints, func with ``func.sdc`` and ``func_scan.sdc``, shift with
``shift.sdc``. The clear drops the parasitics too, so they are read again
at each change of mode. The steps are:

#. timing of both modes and ``check_antennas`` on the input
#. fillers removed, placement and connectivity recorded
#. ``global_route -start_incremental``
#. ``repair_design``, then ``repair_timing -hold`` in func and in shift, at
   the flow's hold margin of 0.05 ns
#. ``detailed_placement`` with every unchanged cell ``LOCKED``, and
   ``PLACED`` again after it
#. ``global_route -end_incremental``
#. ``repair_antennas -ratio_margin 30 -iterations 1``, and the diodes
   legalised the same way, since the repair places them without the ties'
   padding (``DPL-0011``)
#. ``odb::dbWire_destroy`` on every net whose pins changed or moved
#. ``detailed_route`` with the flow's settings (eight iterations)
#. optional rounds of ``repair_antennas`` and ``detailed_route``
   (``ECO_ANTENNA_ROUNDS``, default 1), then ``check_antennas``
#. fillers, ``global_connect``, and ``6_1_fill.odb`` with its SDC

The finish stage of ORFS (``do-6_report do-gds``) then writes
``6_final.odb``, ``6_final.v`` and ``6_final.gds`` of the variant.

Sequence of ``make signoff``
----------------------------

``make eco`` first runs the sign-off's extraction on the final layout of
the ``base`` variant (``signoff run ... -D stage=base --only parasitics
--out build/signoff/pre_eco``), kept while ``6_final.odb`` of ``base`` is
unchanged, then the round, then the finish stage. ``make signoff`` depends
on ``eco`` and runs the whole sign-off and the project's own checks on the
variant's layout, as ``make handoff`` takes its views. This needs the
layout files of ``signoff/washboard_tts.toml`` to name the variant through
a variable, so that the pre-ECO extraction can name ``base``:

.. code-block:: toml

    [vars]
    stage = "eco"

    [files]
    odb = "build/flow/results/sky130hd/washboard_tts/$stage/6_final.odb"
    gds = "build/flow/results/sky130hd/washboard_tts/$stage/6_final.gds"

``signoff validate`` reads a copy with these lines without error. Until the
configuration has them, ``make eco`` and ``make signoff`` stop at the
pre-ECO extraction. Whether ``--only parasitics`` alone writes
``parasitics/<corner>.spef`` was not tried; the run below read copies of the
r15 sign-off's files.

Run on the r15 layout
---------------------

The round ran on a copy of the r15 ``6_final.odb`` with the r15 sign-off's
parasitics, on 3 threads, with ``ECO_ANTENNA_ROUNDS=0`` to save a second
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

The next round should take a smaller margin, or repair at 0 before routing
and at 30 only in the rounds after it, to halve the diodes, and on
``DRT-1231`` destroy the wires of the named pins' nets and route again.

The legalisation and wire destruction in the rounds of antenna repair after
detailed routing (``ECO_ANTENNA_ROUNDS``) were added after this run and
have not been run.

Weaknesses
----------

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
