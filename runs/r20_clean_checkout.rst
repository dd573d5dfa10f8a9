r20: make signoff from a clean checkout
=======================================

r20 is ``make signoff NUM_CORES=8`` in a fresh clone of the repository, with
an empty build folder: synthesis, the floorplan, placement, the tree, global
and detailed routing, the final stage, the whole sign-off with ``--record``
and the project's own checks, as one command. It is the first run of the
RTL with the constant bit 0 of the dispatchers' span and of
``host_tx_keep`` (commit 6fdaa5f).

The clone was made at 6fdaa5f. Placement of r19's database showed that the
one-row floorplan's blockages left rows without taps (the early sign-off's
placement check), and the fix (commit 3da855d, ``flow/row_taps.tcl`` in
the tree stage) was pulled into the clone while r20 was still in global
placement, before its tree stage began. The stages up to placement have the
same inputs at both commits, so every stage of r20 ran on the files of
3da855d. The make that ran had read the Makefile of 6fdaa5f, whose list of
the tree stage's inputs lacks ``flow/row_taps.tcl``; the tree stage's stamp
was recorded again with the list of 3da855d after the stage, from the same
files. The sign-off ran where the lock is found, so its lock check judged.

Flow
----

Synthesis, floorplan and placement took 5, 1.5 and 26 minutes. The tree
stage cut 2,283 rows under the hard blockages into 2,770 segments and added
1,415 taps. Global routing ended without overflow and took 32 minutes:
``repair_design`` mended 204 slew misses with 135 buffers, ``repair_timing``
ended setup at -0.160 ns with global-route parasitics and put in 5 hold
buffers, the shift repair 8, and antenna repair took 2,018 nets to none with
12,140 diodes. Detailed routing ran its 20 iterations in 106 minutes,
beside another routing run for most of them, and ended, like r19's, with 991
violations on the turned SRAMs' data edges (review row F-12); the flow's
own check then counts 438 nets over an antenna ratio::

    iteration   0       1      2      3     4     5     6 ... 19    20
    violations  102276  35736  31745  4260  1243  1042  1015 ... 1027  991

Sign-off
--------

The whole sign-off started at 10:14 with 8 threads, beside r19's until the
kernel stopped that one. In the order the checks ended:

.. list-table::
   :header-rows: 1

   * - Check
     - r20
   * - passed
     - lock, design, size, structure, bench, equiv, coverage, crossings,
       gatesim, grid, mutants, macros, parasitics, corners, power,
       constrained, exceptions, sdc
   * - rtl
     - the final netlist equals the RTL (8 of 79,929 compare points on
       random cycles); the check failed only on the pending row that no
       longer matched, which is gone
   * - antenna
     - open, nets over a ratio after detailed routing
   * - placement
     - nine cells (repair buffers and antenna diodes, such as
       ``wire57527`` and ``ANTENNA_2563``) on wells without a tap in the
       strip north of the SRAM row, at y = 1,678.24 um
   * - electrical
     - slew over the limit at 1,756 pins at ss, 124 at tt, 58 at ff, worst
       6.9 ns on ``test_mode``; one pin over the capacitance limit at ss
       (``place40988/X``, 229 fF against 199)
   * - slack
     - setup -0.771 ns at ss, 84 endpoints (-24.14 ns in all), from
       ``u_registers/ct_marker[0]`` to ``clk_core_gate_1334/GATE``; hold met
       in both modes at the three corners
   * - clocks
     - the functional port windows and clock-pin slew pass; in shift at ss
       the port registers spread 1.436 ns against 1.2
   * - lvs
     - 8 shorts between a turned SRAM's ``din0`` and the neighbouring
       ``dout0``'s read-register net; VDD in three pieces at the untapped
       cells north of the SRAM row

The machine that held r20 was replaced while its sign-off was still running
ir, routing, drc, goals, record and the project's own checks, and its build
folder went with it: those checks were never judged, there is no verdict
and no ``runs/signoff.csv``. The figures above are the ones read from the
sign-off's report while it ran.

