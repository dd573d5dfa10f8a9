r49: a clean checkout of cf8f308 to its sign-off
================================================

``make signoff NUM_CORES=14`` in a clone of cf8f308 in an empty build
folder, on a new machine, started at 14:29 UTC on 2026-12-27. The flow of
cf8f308 is 44b191c's with 43cf437's third ECO round (``flow/eco3.tcl``,
``flow/eco3.mk``), whose route is what 44b191c's clean-checkout run had
stopped in::

    eco3: detailed_route, attempt 3, router violations 8
    eco3: router violations 8
    Error: eco3.tcl, 184 eco3: 0 nets without wires, 8 router violations

Layout
------

The figures read up to the first ECO round equal r48's (a clone of
44b191c at the same thread count on another machine): 88,375 violations after the
router's 0th iteration and none after its last, 303 nets over an antenna
ratio after the route and 36 after the antenna pass, +0.180 ns setup and
+0.057 ns hold after the second global-route repair, and in the first ECO
round 371 cells added and 222 resized. The stages took less time than in r48: synthesis 4 minutes, global placement 17, the tree stage 5 and
its shift hold step 2, global route 16 and its second repair 4, detailed
route 1,443 s, to the final database 16:06 (1 h 37 min from the start);
the sign-off's parasitics of it 20 minutes.

The first ECO round (``flow/eco.tcl``) took 13 minutes, and its route
(``flow/eco_route.tcl``, with the probe below beside it at 4 threads for
its first 20 minutes) 1,561 s for every signal net and 372, 294, 283
and 292 s for four antenna rounds, each with no router violations; one net
stays over a ratio in the flow's own check after the fourth. The second
round (``flow/eco2.tcl``) removed three ``scan_en`` leaf buffers that drove
nothing and destroyed the wires of their 2 input nets and of the 456 nets
on a ``RESET_B`` or ``SET_B`` pin: its route (280 s) and two antenna rounds
(3 and 1 diodes, 280 and 286 s) left no router violations and no antenna
net.

The third round
---------------

The sign-off's extraction of the second round's layout (``--only
parasitics -D stage=eco2``) has no pin over the slew limit in func at ss,
so the third round upsized no driver, destroyed no wire for a changed
cell, and routed again only the 456 reset and set nets::

    eco3: slew violations before 0
    eco: upsize round 1, 0 drivers, 0 resized, kept 0:
    eco3: wires of 0 nets beside 0 changed cells destroyed
    eco3: wires of 456 reset and set nets destroyed
    eco3: detailed_route, attempt 1, router violations 0
    eco: detailed_route           269 s
    eco3: antenna round 1 added 0 cells
    eco3: antenna nets after 0
    eco3: router violations 0

No DRT-1231 stop, no marker round and no route of every net. 44b191c's
round routed again only the nets of the cells that it changed and kept the
wires of the reset nets; it stopped twice on pins without access point
before its third attempt left 8 markers. That run's layout has not been
read here, and its thread count was not reported (see below), so whether
its input equals this run's is not known. This run shows the changed round
ending with no router violations on a layout of HEAD's flow; it does not
show which of 43cf437's changes made the difference, since only the reset
nets were routed again: the covered-wire search found no changed cell, and
the marker rounds and the route of every net did not run.

A probe of the changed route on this layout
-------------------------------------------

While the first ECO round ran, a run-time copy of ``flow/eco3.tcl`` whose
stop on slew misses left after upsizing was taken out ran on this run's
routed layout before the ECO rounds (``base/6_final.odb``, with the
sign-off's parasitics of it) at 4 threads, as a probe of the round's route
on this block with the flow's settings. It upsized 3 drivers (6 more, on
``buf_16``, were kept, and 222 pins stayed over the limit there), destroyed
the wires of their 9 nets, of 7 nets beside the 3 cells and of the 456
reset nets, and routed with no router violations (928 s); its first
antenna round added 229 diodes and routed with none (1,099 s). It was
stopped in its second antenna round, to leave the cores to this run.

The sign-off
------------

``signoff run`` with ``--record``, started by ``make signoff`` at 18:33
on the third round's layout: SIGNOFF PASS, 29 checks passing, with frozen,
rebuilt, levels, faults and record having nothing to judge, after about
an hour (DRC 3,067 s, LVS 1,666 s, routing 2,894 s, IR 2,518 s, the
checks side by side at 14 threads). ``runs/signoff.csv`` is its record.

.. list-table::
   :header-rows: 1

   * - Figure
     - r49
     - r46
   * - Setup at ss, func
     - +0.242 ns
     - +0.230 ns
   * - Hold, worst (ff)
     - +0.050 ns
     - +0.053 ns
   * - Worst slew at ss
     - 0.707 ns (``u_cfg_ram_lo`` ``addr0[5]``), limit 0.75
     - 0.677 ns
   * - Power at tt
     - 186.7 mW
     - 189.7 mW
   * - Static drop, VSS / VDD
     - 1.64% / 1.07%
     - 1.64% / 1.08%
   * - Standard-cell area
     - 1.641 mm\ :sup:`2`
     - 1.653 mm\ :sup:`2`
   * - Wire
     - 9.758 m, 1,220,905 vias
     - 9.772 m

The project's own checks that ``make signoff`` runs after the sign-off, on
the third round's database with the sign-off's parasitics: outline,
chains, gray pointer skew and hold in both modes at the three corners pass
(658 hold cells, 6,586 um\ :sup:`2`, 0.40% of the standard-cell area); the
clock check fails, so ``make signoff`` ends with status 1. In ns, latest
arrival, earliest and skew:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_core
     - 3.626 / 3.048 / 0.578
     - 2.080 / 1.757 / 0.323
     - 1.382 / 1.184 / 0.198
   * - clk_port
     - 3.332 / 2.256 / 1.076
     - 1.855 / 1.265 / 0.590
     - 1.218 / 0.855 / 0.364
   * - clk_apb
     - 3.355 / 3.173 / 0.182
     - 1.861 / 1.783 / 0.079
     - 1.235 / 1.191 / 0.044
   * - test clock in shift
     - 3.626 / 2.256 / 1.370
     - 2.080 / 1.265 / 0.814
     - 1.382 / 0.855 / 0.528

Over a limit: clk_core's insertion and the test clock's at ss (3.626
against 3.5), clk_port's skew at ss (earliest sink the lockup latch
``scan_lockup_7_7``) and the test clock's at ss and tt (limit 0.6). These
stand in ``signoff/pending`` with r49's figures. The routed layout before
the ECO rounds had clk_core 3.632 / 0.572 at ss (r48), so the rounds moved
the tree by a few picoseconds.

Scan shift through every chain of the final netlist passes (two runs of
10,235 cycles, every ``scan_out`` matched), as does the four-state reset
check. ``make signoff`` ended with ``Error 1`` at 19:38, from the clock
check alone, 5 h 9 min after its start.

After the sign-off's parasitics were written, on the same build folder:
the hold report, the pin table, the scan chain table and the pictures of
the README were written from r49 (the pictures by the commands of ``make
pictures RUN=r49``, run by hand so that the flow's targets were not
entered while ``make signoff`` ran), and ``make handoff`` and ``make
views-check`` passed: every model of both modes within its tolerance at
the three corners, the largest difference 0.084 ns at ss, 0.047 at tt and
0.032 at ff.

The thread count
----------------

44b191c's failing run was reported without a thread count; this run and
r48 used 14, the Makefile's default is 8. Whether the layout at another
thread count is the same has not been checked.
