r16c: buffered gate enables, the clk_port tree and the scan-enable tree
========================================================================

In r15 the clones of each clock gate shared the gate's enable and scan-enable
nets unbuffered, and nothing repaired them after the tree. The sign-off found
28,672 pins over the slew limit at ss_100C_1v60, up to 16.8 ns on those
nets, and functional setup missed by 9.52 ns behind them. ``clk_port`` was
built by the tree builder and spread over 4 ns at ss, and the clock-pin slew
at the gate clones reached 486 ps at tt against 150 ps.

The tree step now does the following (``flow/clock_trunk.tcl``,
``flow/port_tree.tcl``, ``flow/scan_stitch.tcl``, ``flow/cts_post.tcl``):

- A gate is cloned for each group of up to six registers within 60 um, and a
  free register group gets a ``clkbuf_4`` leaf. At tt an ``sdlclkp_4`` or
  ``clkbuf_4`` reaches 150 ps at about 45 fF, and the groups keep the
  placement estimate near 37 fF.
- The enable of a cloned gate reaches its copies through a ``buf_4`` for each
  group of up to eight copies within 200 um, under one ``buf_16`` where
  there are several groups. The enables are driven by small gates (mostly
  ``nor2_1`` and ``nand2_1``), so the enable register could not be cloned
  instead. A ``buf_4`` over all groups took 2.24 ns at ss on 0.536 pF.
- ``clk_port`` gets its own tree: two roots at the pin, a half buffer in the
  middle of each four slices, a tap in the middle of each slice (one for
  every six clusters, shared evenly), clusters and leaves as for
  ``clk_core``, five cells from pin to every register.
- The scan enable is a buffer tree by place with a fanout of at most 16.
- ``clk_apb`` has a delay of three cells at its pin, so that in shift its
  mean insertion lies within 0.05 ns of ``clk_port``'s.
- ``repair_design`` runs after the tree, ahead of ``sta::clear_sta``. In a
  session that had built the tree it crashed (signal 11) when run after
  ``clear_sta``; the cause was not found.

Scratch sessions measured each change with placement parasitics, first on
the r15 placement and then on the placement of the two-row candidate
(r16a). Figures in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r15 tree)
     - After
   * - Enable slew and capacitance misses at ss
     - 16.8 ns worst (sign-off of r15)
     - none after ``repair_design`` (292 buffers, 51 s)
   * - Scan-enable slew misses at ss
     - 22,757
     - none at any corner, worst 0.287 ns
   * - Clock-pin slew at tt
     - 0.395, 7,200 pins over 150 ps
     - 0.134 worst, none over
   * - ``clk_port`` window at ss, tt, ff
     - 1.92, 1.13, 0.78
     - 0.549, 0.318, 0.221
   * - 56 RMII registers, largest distance from their mean at ss
     - 0.408
     - 0.258
   * - Mean insertion in shift at ss: ``clk_core``, ``clk_port``, ``clk_apb``
     - 3.75, 3.22, 1.70
     - 3.78, 3.10, 3.15

The ``clk_port`` window at ss (0.549) is still over the aim of 0.5 ns, and
the RMII spread at ss over 0.2 ns. ``clk_apb`` matches ``clk_port``, not
``clk_core``, which is itself over the insertion limit. On the two-row
placement, timing repair after the tree then swung for hundreds of
iterations on 22 to 35 clock-gate enables, about 10 ns of policer logic from
``u_policer/header_port`` with the gate clocked 0.8 ns before the launching
register, and was stopped. Repair after the tree is now bounded to 300
iterations. None of these figures are routed; r17 carries the changes
through routing.
