r46: the second and third ECO rounds on r44's layout, and their sign-off
========================================================================

r44's build folder and r44's ECO layout, in clones of this repository at
3cd77cd and e9610c2, which differ from 396c572 only in the ECO rounds after
the first, the configuration's stage and the documents. Every stage up to
the first ECO round was taken by its stamps.

The second ECO round
--------------------

``make signoff NUM_CORES=12`` ran ``flow/eco2.tcl`` of 3cd77cd, whose
antenna loop routes again only after a round that added cells. It removed
the three ``clkbuf_16`` clones on ``net38930`` and three ``scan_en`` tree
leaves that drove nothing, with their 49 diodes, and destroyed the wires of
their three input nets and of the 456 nets with a ``RESET_B`` or ``SET_B``
pin::

    eco: dead buffers              18 s
    eco2: detailed_route, attempt 1, router violations 0
    eco: detailed_route           697 s
    eco2: antenna round 1 added 1 cells
    eco2: antenna round 1, attempt 1, router violations 0
    eco: antenna round 1          694 s
    eco2: antenna round 2 added 0 cells
    eco2: antenna nets after 0

The round took 26 minutes at 12 threads (the try of r44's record took
1,322 s for its first route at 14 threads, with a second run busy).

The sign-off of the second round
--------------------------------

``signoff run`` with ``--record`` on the ``eco2`` layout, with the pending
rows for slack and electrical taken out of the clone's
``signoff/pending``: SIGNOFF FAIL after 6,590 s (DRC 6,590 s, LVS 3,387
s), 28 checks passing. ``slack`` passes: setup +0.230 ns at ss in func
(r44: -0.267), hold +0.053 ns at ff, +0.324 ns at ss. ``electrical`` fails
on one pin at ss in both modes, ``u_flow_tables/u_cfg_ram_lo/u_sram``
``addr0[4]`` at 0.8185 ns against 0.75 (0.3282 at ff, under the limit at
tt). The same pin had the same slew in r44: of r44's six pins at ss, five
were on ``net38930`` (the three clones' inputs, ``place38930/A`` and a
diode), and the sixth was this one, which r44's record and the pending row
had put on ``net38930`` too.

``addr0[4]`` is on ``net40913``, a net of the routed layout before the
ECO rounds: a ``buf_4`` (``place40914``) at x = 3,732 um drives 680 um of
wire to the SRAM pin at x = 3,054 um and 33 antenna diodes. The slew rests
on the kit's ANTENNAGATEAREA of the run-time LEF, which drew the diodes,
and the first round's slew repair had read parasitics from before them.

A check run with ``--only slack,electrical`` on the same layout, started
with the whole run, gave the same items after 34 minutes, which set the third
round going before the whole run ended.

The third ECO round
-------------------

``flow/eco3.tcl`` (``make eco3``, variant ``eco3``) reads the sign-off's
extraction of the second round's layout (``--only parasitics -D
stage=eco2``; the SPEF of the check above, which is the same extraction of
the same database, was copied into ``build/signoff/pre_eco3`` and its stamp
recorded) and upsizes the driver of each net over the slew limit in func at
ss with ``upsize_slew_drivers`` of ``flow/eco_util.tcl``, the same proc as
the first round's. Only resized cells may move, and only their nets are
routed again::

    eco3: slew violations before 1
    eco: upsize round 1, 1 drivers, 1 resized, kept 0:
    eco3: slew violations after upsizing 0, with the old wires
    eco3: changed place40914 sky130_fd_sc_hd__buf_6 at 3731980 979200
    eco: nets changed 2, wires destroyed 2
    eco3: antenna nets after 0
    eco3: router violations 0

The ``buf_6`` kept its place. The first run stopped after writing its
database, on the second round's SDC variable in the line that copies the
SDC; the line was mended in e9610c2 before commit, the SDC copied as that
line does, and the stage's stamp recorded for the mended script, so the
database is the one that the first run wrote.

The sign-off of the third round
-------------------------------

``make signoff NUM_CORES=12 SIGNOFF_OUT=build/signoff3`` in the clone of
e9610c2 (a sign-off folder of its own, since the second round's whole run
was still writing ``build/signoff/full``; its ``pre_eco`` and ``pre_eco3``
link to the ones of ``build/signoff``), with the rows for slack and
electrical out of ``signoff/pending``: SIGNOFF PASS after 7,842 s (DRC
7,842 s, LVS 4,719 s, the second round's run sharing the machine for its
first 45 minutes), 29 checks passing, and frozen, rebuilt, levels, faults
and record with nothing to judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - r44 (first round)
     - second round
     - third round
   * - Verdict
     - SIGNOFF FAIL, 24 pass
     - SIGNOFF FAIL, 28 pass
     - SIGNOFF PASS, 29 pass
   * - Setup at ss, func
     - -0.267 ns
     - +0.230 ns
     - +0.230 ns
   * - Hold, worst (ff)
     - +0.053 ns
     - +0.053 ns
     - +0.053 ns
   * - Slew misses at ss / tt
     - 6 / 3
     - 1 / 0
     - 0 / 0 (worst 0.677 ns at ss, ``u_buf_ram1`` ``addr0[1]``)
   * - Power at tt, IR drop VSS / VDD
     - 189.7 mW, 1.64% / 1.08%
     - 189.7 mW, 1.64% / 1.08%
     - 189.7 mW, 1.64% / 1.08%
   * - Cells without buffers and ties (size)
     - 107,320
     - 107,316
     - 107,316
   * - Signal nets, router violations
     - 144,193, 0
     - 144,187, 0
     - 144,187, 0

The worst setup path at ss is still ``g_port[6].u_rx_port/al_req`` to
``u_host_port/ev_rx_drop``, now at +0.230 ns with the clones gone (the
static estimate of r44's record gave +0.270 ns). The worst hold, +0.053 ns
at ff from a tx FIFO word into a scan input, is the same path and figure as
r44's. The clock checks pass every item: clk_core's
port registers spread 0.297 ns at ss against 0.5, the test clock's 1.029 ns
against 1.2 in shift.

The project's own checks that ``make signoff`` runs after the sign-off
(``scripts/physical_checks.sh`` with the sign-off's parasitics): outline,
chains (eight of 3,408 or 3,409 flops, 27,268 scan flops, nine lockup
latches), gray pointers, hold at the three corners in both modes and the
hold cells (1,439, 0.87% of the standard-cell area) pass. The clock check
fails as on r44, since no round touched the trees: clk_core's insertion at
ss 4.526 ns against 3.5 (2.530 at tt, 1.653 at ff), and skew over 0.6 ns in
clk_core at ss (0.792), clk_port at ss and tt (1.120, 0.611; its earliest
sink the lockup latch ``scan_lockup_7_7``) and the test clock in shift
(2.252, 1.252, 0.790 ns, and its insertion 4.526 ns at ss). The shift
simulation of the final netlist (two runs of 10,235 cycles of a PRBS31
pattern and its inverse) matched every ``scan_out``, and the four-state
reset check passed (30 output bits known from 300 ns on, 5,230 flops with a
reset known at the release). ``make signoff`` ended with an error from the
clock check alone.

Hand-off and generated tables
-----------------------------

In the same clone, with ``SIGNOFF_OUT=build/signoff3``: ``make handoff``
and ``make views-check`` passed, every model within its tolerance, the
largest difference 0.077 ns at ss, 0.045 at tt and 0.030 at ff
(``doc/integration.rst``). ``make hold-report``, ``make pin-table``,
``make chain-table`` and ``make pictures`` ran with ``RUN=r46``; the hold
report gives func +0.324 ns at ss, +0.117 at tt and +0.053 at ff, and 1,439
hold cells.

The trees are r44's: the H-tree of c568d3c (r47) has no layout yet.
