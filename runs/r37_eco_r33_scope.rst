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

The sign-off had not ended when this record was first written; its
figures are added below once read.

