r44: the marker test in a register, clean checkout of 396c572
=============================================================

A clone of 396c572 in an empty build folder: ``make place NUM_CORES=4``
first, to judge the policer's change at placement, then ``make signoff
NUM_CORES=14``, which took the synthesis, floorplan and placement by their
stamps and ran every later stage. r43 showed that placement does not depend
on the thread count, so this is the layout that ``make signoff`` alone gives
from an empty folder.

Synthesis and placement
-----------------------

111,806 cells in Yosys's count (r42: 111,944). Utilization at the floorplan
46.56%. Global placement took 1,285 s at 4 threads.

Setup at ss with placement parasitics and ideal clocks (``make
place-timing``)::

    group            wns_ns       tns_ns    failing
    clk_core          0.175         0.00          0
    clk_port          7.663         0.00          0
    clk_apb           9.411         0.00          0
    path delay        2.839         0.00          0

    worst clk_core endpoints
       slack  depth  start -> end
       0.175     35  u_flow_tables/ch_req$_DFFE_PN0P_ -> u_frame_buffer/queue_dec[0][3]$_DFFE_PP_/D
       0.387     37  u_policer/decide_slot[0]$_DFFE_PN0P_ -> u_policer/vd_valid[7]$_DFF_PN0_/D

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - clk_core WNS (ns)
     - TNS (ns)
     - Failing
   * - r41
     - r40's, before the flow-state mend
     - +0.124
     - 0
     - 0
   * - r42, r43
     - 1840077
     - -1.586
     - -23.80
     - 25
   * - r44
     - 396c572
     - +0.175
     - 0
     - 0

The header port's paths have left the worst endpoints. The worst is the
release request of the flow tables into the buffer's queue counters, as in
r41.

Tree and global routing
-----------------------

The tree's repair (``cts_post.tcl``) took setup from -0.750 ns (25
endpoints, clock-gate enables) to 0.000 ns in 39 iterations and 66 s, with
61 hold buffers, hold +0.050 ns in the flow's corners (r42: -2.314 ns after
300 iterations). Global routing (met1 to met4) cleared its overflow in 7
extra iterations, 164 s: met1 49.53%, met2 40.26%, met3 44.86%, met4
11.43%, 12.55 m of wire (r41: 12.73 m). Its repair_design took 321 s, and
its timing repair (setup margin 0.3 ns) went from -0.750 ns (252
endpoints, clock-gate enables) to its margin in 188 s. After the hold
repair of ``grt_post.tcl`` (443 s), worst setup +0.157 ns and hold
+0.051 ns in the flow's corners, no overflow (r41: +0.061 and +0.053).
``grt_repair.tcl`` then took setup from -0.074 ns to +0.127 ns, hold
+0.051 ns.

Detailed routing
----------------

The first detailed route took 2,929 s to no violations (88,318 after the
0th iteration, 2,554 after the 3rd, 2 after the 5th, 0 after the 7th; r41:
2,225 s). The antenna rounds of ``drt_post.tcl`` found 338 nets, repaired
them and routed again to no violations, and left 31 nets (31 pins) by the
flow's own antenna check after 1,012 s (r41: 351 and 31); the ECO round's
antenna repair follows.

Before the ECO round
--------------------

The sign-off's extraction of the routed layout (``signoff run --only
parasitics -D stage=base``, the step whose SPEF the ECO round reads) gave,
worst slack of each timing report:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func, ss_100C_1v60
     - -0.026 (``host_tx_ready`` to the clock-gate enable
       ``clk_core_gate_1765``; the next path +0.019)
     - +0.238
   * - func, tt_025C_1v80
     - +3.143
     - +0.063
   * - func, ff_n40C_1v95
     - +4.521
     - +0.016
   * - shift, ss, tt, ff
     - +17.349, +18.109, +18.219
     - +0.018, +0.063, +0.016

r41 before its round: -0.179 ns at ss, 5 endpoints from the same input;
hold +0.041 ns at ff. The slew reports were not read against the
sign-off's limits (the raw
report holds the SRAM pins' 0.04 ns limit of the kit's view, which the
sign-off replaces under ``[[timing.macro_pin]]``).

The ECO round
-------------

The next session ran ``make signoff NUM_CORES=14`` in the same clone and
build folder, which took every stage up to the routed layout by its stamps,
extracted the routed layout again (1,687 s; the stamp of the first
extraction had not been recorded) and ran the ECO round. Its own timing
before any change: setup -0.025 ns at ss in func, hold +0.016 ns at ff,
13 pins over the slew limit, 31 antenna nets. It added 437 cells (2,871.5
um\ :sup:`2`, 217 of them diodes), resized 234 and ended at +0.226 ns setup
at ss and +0.052 ns hold at ff in its own estimate, no slew or capacitance
miss. The route session routed every signal net again from its guides:
2,655 s to no violations, then four antenna rounds (194 nets and 308
diodes, 6 and 10, 1 and 2, none; 759, 653, 607 and 487 s), no router
violation, no net without wires.

The sign-off of the ECO layout
------------------------------

``signoff run`` with ``--record`` on the ECO round's layout (stage
``eco``), SIGNOFF FAIL after 8,330 s (DRC alone 8,322 s, LVS 5,180 s), 24
checks passing: bench (17 of 17), coverage, mutants, gatesim, equiv, rtl,
structure, size (107,320 cells without buffers and ties, at most 114,000),
placement, macros, grid, routing (no open, short or rule violation), power
(189.7 mW at tt), ir (VSS 1.64%, 29.6 mV; VDD 1.08%, 19.4 mV; both worst at
``u_buf_ram4``, at most 2%), drc, lvs, corners, parasitics, sdc,
constrained, exceptions and goals. Hold passes in both modes at the three
corners, worst +0.053 ns at ff (a tx FIFO word into its scan input), +0.324
ns at ss in func; setup in shift +17.069 ns at ss. The clock checks pass
every item: clk_core's port registers spread 0.297 ns at ss against 0.5,
the test clock's 1.031 ns against 1.2 in shift, clock pin slew 126 ps at
tt against 150. No net breaks an antenna rule. Not passing:

- ``slack``: setup -0.267 ns at ss in func, 1 endpoint of 61,308:
  ``g_port[6].u_rx_port/al_req`` to ``u_host_port/ev_rx_drop``. Hold is
  met in both modes at the three corners.
- ``electrical``: 6 pins over the slew limit at ss and 3 at tt, in func and
  in shift, worst ``clone59716/A`` at 1.201 ns; no capacitance miss.
- ``crossings``: the register ``core_closed`` of the APB bridge drives the
  bridge's output port ``closed`` and takes its name in the flat netlist,
  so the synchronizer entry of the configuration named it wrongly; its
  crossing into ``u_closed_sync`` was unlisted.
- ``antenna`` and ``clocks`` pass every item, and fail only because their
  rows in ``signoff/pending`` are no longer needed.

The project's own checks that ``make signoff`` runs after the sign-off
(``scripts/physical_checks.sh`` with the sign-off's parasitics): outline,
chains (eight of 3,408 or 3,409 flops, 27,268 scan flops, nine lockup
latches), gray pointers, hold at the three corners in both modes and the
hold cells (1,439, 0.87% of the standard-cell area) pass. The clock check
fails on clk_core's insertion at ss (4.527 ns against 3.5; 2.531 at tt,
1.654 at ff) and on skew: clk_core 0.792 ns at ss, clk_port 1.120 ns at ss
and 0.612 at tt (its earliest sink the lockup latch ``scan_lockup_7_7``),
the test clock in shift 2.253, 1.253 and 0.790 ns (r37: clk_core 5.180 and
1.183 ns at ss).

The shift simulation of the final netlist (``scripts/scan_shift.sh``: two
runs of 10,235 cycles of a PRBS31 pattern and its inverse) matched every
``scan_out``, and the four-state reset check (``scripts/reset_xcheck.sh``)
passed: 30 output bits known from 300 ns on, 5,230 flops with a reset known
at the release. ``make signoff`` ended with status 2, from the sign-off's
verdict and the clock check.

Both timing misses of the sign-off come from one net. The round's setup repair failed on
``place38930/X`` (RSZ-0075, makeBufferedNet failed) and left three
``clkbuf_16`` clones on ``net38930`` at x = 3,407 to 3,490 um, 900 um past
the net's last sink at ``place38930`` (x = 2,582 um), whose outputs reach
nothing but the antenna diodes that the route session then gave their
wires. The three clones' inputs, ``place38930/A`` and a diode on the net
are the five slew misses at ss, and the slow edge costs
``u_host_port/ev_rx_drop`` its setup (+0.081 ns before the round). The
round's own timing did not see it: ``net38930`` kept the parasitics of the
extraction before the round, and the new-net loads of
``flow/eco_util.tcl`` cover only nets made by the round.

The second ECO round
--------------------

``flow/eco2.tcl`` (``make eco2``, the variant ``eco2``) takes out every
buffer or inverter whose output net has no port and no load but diodes,
with those diodes, and routes their input nets again; nothing is placed or
moved, so every other net keeps its wires. The tree builder's dummy loads
(``clkload*``), whose outputs have no net, stay: a first try that counted
them removed seven. On r44's ECO layout it removes the three clones, 49
diodes and three ``scan_en`` tree leaves that drive nothing
(``scan_en_leaf_1012``, ``_841``, ``_832``), and routes ``net38930`` and
the two ``scan_en`` nets again. A static estimate with the sign-off's
parasitics at ss, the clones moved behind ``place38930`` and the two nets
given 0.25 fF/um, put ``ev_rx_drop`` at +0.270 ns.

Run by hand in r44's build folder with the committed scripts (the ORFS
``run`` target that ``make eco2`` calls), three tries:

- The first also removed the tree builder's seven dummy loads
  (``clkload0`` to ``clkload6``, outputs without a net), which balance
  their branches: stopped, and such cells are now kept.
- The second kept every other wire and stopped three times on pins without
  access point (DRT-1231), each after about ten minutes, each a flop's
  ``RESET_B`` on a net that the round had not touched
  (``g_port[4].u_rx_port/al_prev[6]``, ``u_guardian/count[27]``,
  ``u_frame_buffer/read_bank[1]``): stopped.
- The third, the committed script, routes the nets of every ``RESET_B`` and
  ``SET_B`` pin again as well (456 nets): the detailed route reached no
  violations in 1,322 s without a DRT-1231 stop (2,422 after its 0th
  iteration). Its first antenna round found 1 net, put 1 diode and routed
  again to no violations in 1,123 s; a second antenna round was routing
  when the session stopped, so the round has no layout and no sign-off
  yet.

Hand-off and generated tables
-----------------------------

``make handoff``, ``make pin-table``, ``make chain-table`` and ``make
hold-report`` ran on the ECO round's layout with ``RUN=r44``, and ``make
pictures RUN=r44``. Hold by the report: func +0.324 ns at ss, +0.117 at
tt, +0.053 at ff. ``make views-check`` did not end before the session
stopped.
