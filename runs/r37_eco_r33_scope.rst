r37: the ECO round at r33's scope with port-window cells and useful skew
=========================================================================

r37 is ``make signoff NUM_CORES=12`` in r36's clone, pulled to d065f31,
on r36's build folder: the base stages were skipped (their inputs had not
changed by content), and the ECO round and all that follows it ran again.
Its base layout is the one that r36 built from a clean checkout of
b8325ef; d065f31 changes only ``flow/eco.tcl``, ``flow/eco.mk`` and
``flow/eco_route.tcl``. It is not itself a clean-checkout run. It started
at 19:09.

The round (19:13 to 19:32)
--------------------------

From ``6_0_eco.log``, at ss in the round's own timing:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - Note
   * - before
     - -0.579
     - slew 63 pins
   * - port window (shift)
     - 
     - 26 cells, earliest port register 2.842 to 3.131 ns, mean 3.942
   * - SRAM pins, long nets
     - 
     - 56 SRAM pin buffers on the round's nets (r36: 446), no base net cut
       (r36: 390)
   * - setup repair
     - -0.128
     - as in r33
   * - after the second split
     - -0.186
     - as in r33
   * - useful skew, hold in both modes, final
     - +0.108
     - 32 skew cells; hold +0.051 ns at ff, slew 3 pins

566 cells added (4,316.6 um\ :sup:`2`), 509 resized.

The route session
-----------------

The first attempt routed every signal net from its guides to no
violations in 1,871 s (r36: 2,579 s and 20 left). The antenna rounds
found 271, 18 and 5 nets at global route (462, 62 and 42 diodes), each
routed again to no violations (536 s, 452 s and 541 s); the fourth round
found 2 and routed them in 434 s. After it the router reports no marker
and no net is without wires, and check_antennas finds 1 net:
``net59063``, a base net into ``u_flow_tables/u_cfg_ram_lo`` ``din0[18]``
on met4 (side-area ratio 15,460 against 14,980), like r33's one net into
``u_cfg_ram_hi``. The route session ended at 20:40.

Sign-off
--------

The fill and GDS ended at about 20:45 and the sign-off (``--record``) at
21:54, with SIGNOFF OPEN: 25 checks pass (routing, lvs, drc with the
density deck, parasitics, ir, equiv, rtl and structure among them) and
four are open, each item under a row of ``signoff/pending``:

- antenna: 1 net, ``net59063`` on met4 at ``u_cfg_ram_lo`` ``din0[18]``
  (15,460.40 against 14,980.04), a base net (r33: 1 at ``u_cfg_ram_hi``);
- slack: setup -0.037 ns at ss in func, 1 of 59,416 endpoints,
  ``u_policer/header_stamp[1]`` to ``clk_core_gate_1360/GATE`` (r33:
  -0.107 ns, 10 endpoints); the round's estimate was +0.108, so it read
  0.145 ns better than the sign-off here (r33: 0.079 worse). Hold met in
  both modes at the three corners, worst +0.046 ns at ff in func;
- electrical: 7 slew pins at ss in each mode (r33: 11), worst
  ``place42296/A`` 0.776 ns and ``u_cfg_ram_hi`` ``din0[16]`` 0.760 ns;
- clocks: clk_core's port registers in func at ss spread 0.815 ns against
  0.5, 3 of 211 over, latest ``u_host_port/host_tx_data[22]`` at 4.933 ns
  against a mean of 4.118. These registers took useful-skew cells
  (``useful_skew`` does not leave port registers out), which is the cause.
  The test clock's port window in shift, open in r33 (1.362 ns against
  1.2), passes with the round's 26 delay cells.

``runs/signoff.csv`` is r37's record.

Own checks
----------

Scan shift through every chain (eight chains of 3,296 or 3,297 registers,
nine lockup latches), the reset check, outline, chains, gray pointer skew,
hold in both modes at the three corners and hold-fix area (1,303 cells,
13,002 um\ :sup:`2`, 0.80%) pass. The clock checks fail as in r33, and
further: clk_core's insertion at ss is 5.180 ns (r33: 4.881; 2.858 at
tt, 1.854 at ff) and its skew 1.183 ns at ss and 0.606 at tt (r33: 0.892
and 0.475), since the useful-skew cells lengthen the branches that they
delay; clk_port's skew at ss 0.858 ns, and the test clock's in shift
2.683, 1.443 and 0.899 ns. ``make signoff`` therefore ends with an error.

Hand-off
--------

``make handoff`` and ``make views-check`` ran from the main clone at
696c7bc (whose hand-off scripts are d065f31's) on r37's build folder,
beside the own checks at 2 threads. The views check passes; by kind, the
model's slack less the block's, inputs setup -0.086, -0.045 and
-0.029 ns (shift at tt -0.044), inputs hold +0.072, +0.045 and
+0.029 ns (shift at tt +0.046), outputs within
0.002 ns at ss, tt and ff. ``make pin-table`` and ``make hold-report``
then ran on r37 (every pin unchanged; hold worst +0.046 ns at ff in both
modes, 1,303 hold cells, 0.80%); ``doc/integration.rst`` was not
regenerated from r37.

What it decided
---------------

r33's scope of pin buffers with the port-window cells and useful skew
routes clean and closes the shift port window; setup at ss went from
-0.107 to -0.037 ns. Next: leave port registers out of ``useful_skew``
(its three cells on ``host_tx_data`` opened clk_core's func window), and
find why the round's estimate reads 0.145 ns better than the sign-off at
the one endpoint left; and weigh useful skew against clk_core's insertion
and skew, which its cells made worse.

