r48: a clean checkout of 44b191c, the H-tree routed, and the third ECO round's route
====================================================================================

``make signoff`` from a clean checkout of 44b191c was seen to stop in the
third ECO round::

    eco3: detailed_route, attempt 3, router violations 8
    eco3: router violations 8
    Error: eco3.tcl, 184 eco3: 0 nets without wires, 8 router violations

The round's first two routes had stopped on pins without access point
(DRT-1231); the third ended with 8 markers, which the round's last check
turns into an error. 43cf437 changes the round's route (``flow/eco3.tcl``,
``make eco3`` in the README).

This run is a clone of 44b191c in an empty build folder, ``make signoff
NUM_CORES=14`` (a first start at 8 threads was stopped in synthesis after
a minute). The clone took 43cf437 before its ECO rounds began; 43cf437
changes only ``flow/eco3.tcl`` and ``flow/eco3.mk`` from 44b191c, so every
stage before the third round is 44b191c's. It is the first routed layout of
the H-tree (r47).

Layout
------

Synthesis 292 s, global placement 2,049 s, the tree stage 434 s, the
flow's global route with its repairs 1,667 s and the second repair about 6
minutes (no overflow after 6 extra iterations; met1 49.59%, met2 40.14%,
met3 44.97%, met4 10.92%, 12.52 m of wire), detailed route 2,289 s to no violations
(88,375 after the 0th iteration) and the antenna pass 798 s (303 nets over
a ratio, 36 after its diodes and route, 0 router violations). After the
second global-route repair, worst setup +0.180 ns and hold +0.057 ns in the
flow's corners, the figures of r47's global route on r44's placement.

The sign-off's parasitics of the routed layout (``--only parasitics``, 22
minutes) and the project's own checks on it (``scripts/physical_checks.sh
--spef-dir``): outline, chains, gray pointer skew and hold in both modes
at the three corners pass; the clock check fails. In ns, r48 as latest,
earliest and skew, r46 (r44's trunk after three ECO rounds, the README's
own-check rows) as latest and skew:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - r48, routed, before the ECO rounds
     - r46
   * - clk_core, ss_100C_1v60
     - 3.632 / 3.060 / 0.572
     - 4.53 / 0.79
   * - clk_core, tt_025C_1v80
     - 2.083 / 1.764 / 0.319
     - 2.53 / 0.43
   * - clk_core, ff_n40C_1v95
     - 1.384 / 1.189 / 0.196
     - 1.65 / 0.27
   * - clk_port, ss
     - 2.960 / 1.972 / 0.989
     - 3.39 / 1.12
   * - clk_port, tt / ff skew
     - 0.529 / 0.322
     - 0.61 / 0.37
   * - clk_apb, ss
     - 3.359 / 3.175 / 0.184
     - 3.38 / 0.19
   * - test clock in shift, skew at ss / tt / ff
     - 1.660 / 0.960 / 0.623
     - 2.25 / 1.25 / 0.79

The routed H-tree is 0.10 ns later than r47's global-route estimate
(3.536 ns at the tree stage, 3.446 at global route) and 0.13 ns over the
3.5 ns limit at ss; clk_core's skew is under 0.6 ns at every corner.
clk_port's skew at ss (earliest sink ``scan_lockup_7_7/GATE_N``, a lockup
latch) and the test clock's in shift stay over 0.6 ns.

ECO rounds
----------

The first round (``flow/eco.tcl``) added 371 cells and resized 222: 36
buffers in front of SRAM pins, slew upsizing from 227 slew misses at ss to
2 (both on ``buf_16`` drivers, kept), then its setup and hold repairs; its
own timing, with the round's stale parasitics on changed nets, ended at
+0.089 ns setup at ss and +0.050 ns hold at ff. Its route
(``flow/eco_route.tcl``) routed every signal net again: 2,833 s to no
violations, then four antenna rounds that found 197, 11, 5 and 1 nets and
put 311, 54, 29 and 1 diodes, each routed again to no violations (856, 651,
794 and 850 s); one net stays over a ratio in the flow's own check after
the fourth, the last that ``ECO_ANTENNA_ROUNDS`` allows. The second round
(``flow/eco2.tcl``) began after the first round's GDS.

The third round
---------------

At this commit's landing r48 was in its second ECO round. The third round
has not run on r48: neither the stop of 44b191c's round nor 43cf437's
route has been seen on this layout, and the whole sign-off has not run on
it.

A harness of the new procedures on the stock gcd block
------------------------------------------------------

Before the layout reached the third round, the procedures of 43cf437 were
run in a harness on the stock gcd block's routed database, with three
cells upsized in place and the block's own route settings not reproduced:
the covered-wire search found 4 nets, and the route ended with no markers.
With the router cut to one iteration, the marker rounds (39 and 111 nets
around the markers) and the route of every net ran and left markers, as a
one-iteration route does; routed from the same guides, the named nets alone
came back with the same 8 markers three times. On r48's routed database the
covered-wire search read the wires of 143,009 nets in 40 s and named 109
nets for 30 ``buf_4`` cells.
