r31 and r32: the ECO round again on r30's base layout
=====================================================

r30 (``runs/r30_clean_checkout_repeater.rst``) showed two faults of the
ECO round, fixed in c807589 (the open ``clk_port_pin_tree``) and 28beca2
(wire loads on the repairs' new nets). r31 and r32 ran the ECO round and
the sign-off again on r30's base layout, in a fresh clone under the
project's parent folder whose build folder was a copy of r30's without
its ECO results, every copied file dated after the clone's sources so
that no base stage ran again (the base stages' inputs are unchanged by
content since 7156f83). They are not clean-checkout runs. r31 (c807589)
was stopped in its route session to take 28beca2; r32 (28beca2) is
``make signoff NUM_CORES=12`` to the end. The clone's ``signoff/pending``
was 28beca2's, so the structure row that nothing fails under any more
(removed in 0881fe2) failed the structure check again.

ECO round
---------

With the wire loads, ``repair_design``'s 135 new nets weigh 17.1 pF, and
the round counts 590 slew misses after it where r30 counted 43; the
upsize rounds take them to 32, the split round (14 nets, among them
``net59517`` of r30's worst pin) to 4 output ports. Setup after the setup
repair -0.128 ns and after both modes' hold -0.186 ns on the round's
estimate (r30: +0.050 and -0.008), hold met in both modes at the three
corners; 483 cells, 2,849 um\ :sup:`2` added, 508 resized. The route
session routed every net to no violations in 24 minutes, four antenna
rounds (276 nets, 19, 5, 5) left 3, and no net is without a wire.

Sign-off
--------

SIGNOFF FAIL with 24 checks passing; routing, lvs and parasitics pass
again, and drc passes with the density deck. Structure fails only on the
stale row. Open, under their pending rows:

.. list-table::
   :header-rows: 1

   * - Check
     - r32
     - r30
   * - slack
     - setup -0.104 ns at ss, 10 endpoints, -0.524 ns in all, worst
       ``host_tx_ready`` to ``clk_core_gate_1944/GATE``; hold met in both
       modes at the three corners (+0.049 ns at ff)
     - -0.141 ns, 14 endpoints
   * - electrical
     - 77 slew pins at ss (none at tt and ff, none over capacitance),
       worst ``u_cfg_ram_lo`` ``din0[19]`` 0.967 ns, the rest from 0.75 to
       0.78 ns, mostly antenna diodes and register inputs on repaired nets
     - 961 slew pins at ss, 22 over capacitance
   * - clocks
     - the test clock's port registers in shift at ss spread 1.346 ns
       against 1.2, 10 of 352 over
     - 1.362 ns, 11 over
   * - antenna
     - 3 nets into SRAM ``din0`` pins on met4, such as ``net59457`` at
       ``u_cfg_ram_hi`` ``din0[26]`` (13,892 against 11,668)
     - none

Own checks with the sign-off's parasitics: scan shift through every
chain, the four-state reset check, outline, chains and hold-fix
area (0.80%, 1,291 cells) pass, hold met in both modes at the three
corners; clk_core insertion 4.861 ns and skew 0.874 ns at ss (2.705 and
0.473 at tt, 1.765 and 0.299 at ff), clk_port 3.353 and 0.850 at ss, the
test clock in shift 2.358, 1.299 and 0.817 ns of skew.

What it decided: the wire loads took the slew misses from 961 to 77 and
the round's setup estimate near the extracted figure (-0.186 against
-0.104); the earlier fix gave the clock pin net its guides. Setup, the
shift port window and clk_core's insertion and skew are unchanged in
cause. The antenna rounds at a ratio margin of 10 left three SRAM data
nets on met4, where r30's rounds had left none.

The pictures of the README are drawn from r32's ECO database.
