r30: make signoff from a clean checkout with the trunk repeater
================================================================

r30 is ``make signoff NUM_CORES=12`` in a fresh clone of 7156f83 under the
project's parent folder, with an empty build folder, on a new machine: one
commit for every stage, the ECO round and the sign-off with ``--record``.
It repeats r29, which the machine's stop ended. It took 3 hours 9 minutes
to the ECO GDS and about an hour of sign-off; the own checks ran after it.

Base flow
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (ss_100C_1v60, func)
   * - synthesis to placement
     - 24 minutes; 46.11% at the floorplan
   * - tree
     - clk_core 1,031 gates in 5,630 copies, 955 free leaf buffers, 224
       region taps, 947 cluster buffers; clk_port 112 gates in 613 copies,
       26 slice taps; setup +0.049 ns, hold +0.050 ns on placement
       parasitics (r24: +0.069, +0.050); 5 minutes, 2 for shift hold
   * - global route
     - no overflow (met1 53.85%, met4 13.01%), 13.37 m; the second repair
       490 slew misses to 2 pins; setup +0.171 ns, hold +0.048 ns on the
       global routes (r24: -0.000, +0.048); 21 minutes
   * - detailed route
     - no violations; antenna pass 407 nets to 40 (r24: 397 to 61); 35
       minutes
   * - GDS, pre-ECO extraction
     - 7 and 18 minutes

ECO round
---------

With the sign-off's parasitics of the base layout: setup -0.579 ns (TNS
-16.9) and 63 slew misses before; ``repair_design`` 63 to 43, the upsize
round 43 to 29, the split round (buf_12 halfway to the far sinks of 11
nets) 29 to 4, all four output ports; setup +0.050 after the setup repair,
-0.008 ns after both modes' hold; 23 port repeaters (scan outputs and
``host_tx_data[12]``); 508 cells, 2,414 um\ :sup:`2` added, 487 resized.
The route session routed every net again to no violations in 27 minutes
and ran four antenna rounds at a ratio margin of 10: 287 nets, 18, 5, 1,
then none, with 584, 87, 39 and 2 diodes.

Sign-off
--------

SIGNOFF FAIL: 21 checks pass (lock, design, size, bench, equiv, coverage,
placement, gatesim, mutants, crossings, grid, rtl, corners, macros, power,
constrained, exceptions, sdc, ir, drc, goals); structure and antenna fail
only on their pending rows, which nothing fails under any more (the
structure fix of e904ef1 and the antenna rounds: no net over a ratio);
routing, lvs and parasitics fail on one net.

.. list-table::
   :header-rows: 1

   * - Check
     - r30
     - r24
   * - routing, lvs, parasitics
     - ``clk_port_pin_tree`` open, without parasitics at the three corners
     - pass
   * - slack
     - setup -0.141 ns at ss, 14 endpoints, -0.940 ns in all, worst again
       ``host_tx_ready`` to ``clk_core_gate_1944/GATE``; hold met in both
       modes at the three corners (+0.045 ns at ff)
     - -0.155 ns, 11 endpoints
   * - electrical
     - 961 slew pins at ss, 210 at tt, 102 at ff; 22 capacitance pins at
       ss; worst ``u_cfg_ram_lo`` ``din0[20]`` 6.16 ns
     - 38 slew pins at ss, none over capacitance
   * - clocks
     - one window: the test clock's port registers in shift at ss spread
       1.362 ns against 1.2, 11 of 352 over
     - one window: clk_core's port registers, 0.530 against 0.5
   * - antenna
     - no net over a ratio
     - 5 nets

Own checks: outline and chains pass; every clock, hold and gray pointer
check stops on the unannotated driver ``clk_port_pin_buffer/X`` and
reports its figures beside it: clk_core insertion 4.869 ns and skew 0.877
ns at ss (r24: 4.730, 1.032), 2.711 and 0.466 at tt, 1.767 and 0.297 at
ff; clk_port 3.340 and 0.847 at ss; the test clock in shift 4.869 and
2.377 at ss; hold in func at ss +0.237 ns.

Diagnosis
---------

- The open: ``clock_pin_buffer`` made ``clk_port_pin_tree`` before
  ``global_route -start_incremental``, so the net got no guides, and the
  route session, which routes from guides, left it unrouted without a
  marker. c807589 starts the incremental route first and makes the route
  session fail on any net of two or more terminals without a wire (it
  fails on r30's ECO database and passes on its base).
- The slew: the ECO round's ``repair_design`` put ``clkbuf_1`` wire
  buffers on long nets, such as ``wire59518`` 1,175 um from
  ``u_cfg_ram_lo``'s ``din0[20]`` and ``wire59453`` 1,080 um from a
  clock-gate enable buffer. The round reads the sign-off's parasitics,
  which hold no net that the repairs made, so it saw each new net as its
  pins alone (7 misses on its count). Extracted, ``wire59518`` drives
  250.7 fF and 22 diodes, 4.6 ns of slew. 28beca2 gives every new net a
  wire load of 0.25 fF per um of its pins' box before the upsize and
  split rounds and the timing repairs (0.25 pF on ``net59517`` against
  0.2507 extracted).
- The repeater on clk_core's root nets (r28) took the slew at the half
  buffers' inputs out of the misses and skew at ss from 1.032 to 0.877 ns,
  and made insertion 0.14 ns later: on the routed east trunk the stages
  are 0.379 (pin buffer, 140 fF), 0.612 (root, 295 fF), 0.678 (mid, 198
  fF) and 0.829 ns (half, 450 fF), 2.50 ns to the half buffer's output
  against r24's 2.13; the slice, region, cluster and leaf stages below add
  about 1.5 ns.
- Setup: the worst path starts at ``host_tx_ready``, whose input delay of
  6.0 ns is referenced to a tree pin at 4.32 ns, and crosses 5.9 ns of
  logic and wire to a clock-gate enable whose clock comes through the west
  half at 2.51 ns; the round's estimate was -0.008 ns.

Pictures from r30's ECO database: ``doc/layout.png``,
``doc/clock_core.png``, ``doc/clock_port.png``; ``doc/congestion.png``
from its global route at the fifth extra iteration.
