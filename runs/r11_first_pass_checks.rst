r11: own checks on the r10 clock-tree database, and the routing stage
=======================================================================

The project's own checks ran on the r10 clock-tree database (4_cts.odb, commit
3130a5c) with parasitics estimated from placement, one corner a session:

.. code-block:: text

    outline.log: outline check: passed
    chains.log: chain check: passed
    ss_100C_1v60/gray.log: gray pointer check at ss_100C_1v60: passed
    ss_100C_1v60/clocks_func.log: clock check, func at ss_100C_1v60: 11 failures
    ff_n40C_1v95/hold_func.log: hold check, func at ff_n40C_1v95: 2 failures
    PASS scan shift: chain lengths 3310 3309 3309 3309 3309 3309 3309 3309
    PASS reset check: 30 output bits known at 3253 samples from 300 to 3553 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_core insertion (limit 3.5 ns)
     - 8.270 ns
     - 4.857 ns
     - 3.386 ns
   * - clk_core skew (limit 0.6 ns)
     - 4.322 ns
     - 2.572 ns
     - 1.807 ns
   * - clk_port skew
     - 1.657 ns
     - 0.964 ns
     - 0.694 ns
   * - Worst functional hold
     - +0.121 ns
     - -0.097 ns
     - -0.122 ns
   * - Worst shift hold
     - +0.121 ns
     - +0.082 ns
     - -0.335 ns
   * - Gray pointer skew (limit 3 ns)
     - 1.313 ns
     - 0.643 ns
     - 0.421 ns

Hold cells take 3.92% of the standard-cell area (5,872 cells, limit under 8%),
but the check counted 923 more hold cells than the flow logs report and failed
on that. The clock-tree database alone holds 2,143 cells named hold<N>,
numbered 58,484 to 60,635, where its log reads ``Inserted 1220 hold
buffers``, so repair_timing's message undercounts. The check now takes the
logs as a lower bound only. The hold misses at tt and ff are not seen
by the flow, which repairs with the slow and fast corners loaded together.

On the spread placement the clk_core tree is slower than on r07's. Scratch
runs on the same stitched placement gave at ss_100C_1v60, with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - clk_core latency
   * - stock tree builder
     - 5.84 to 8.39 ns
   * - stock, sink clusters of 30 within 100 um
     - 5.84 to 8.39 ns
   * - the project's trunk, the same clusters
     - 3.54 to 8.54 ns
   * - a four-level trunk of repeaters 640 um apart from a root in the
       middle band, normal width, no other change
     - 4.46 to 9.43 ns
   * - the same, sink clusters of 12 within 40 um
     - 4.26 to 9.43 ns

The latest sinks arrive at about 8.4 ns whatever the top of the tree, so the
depth below the taps and the clock gates sets the insertion. At every corner
the latest sink is one of the host port's frame_stamp registers, and on r07
only 139 of 22,739 clk_core sinks arrived after 6.5 ns at ss, so a few late
gated branches set the insertion and much of the skew. That is the next work
on the tree.

The path to that register at ss_100C_1v60 shows where the time goes:

.. code-block:: text

    Fanout   Cap    Slew   Delay    Time
         4  0.893  1.325   1.033  14.413 ^ clk_core_root/X (clkbuf_16)
         4  0.617  0.917   1.209  15.704 ^ clk_core_branch_buffer_0/X (clkbuf_16)
         2  0.206  0.329   0.704  16.441 ^ clk_core_tap_buffer_1_south/X (clkbuf_16)
         ...                              three levels of the tap's tree
         4  0.565  0.848   0.929  18.432 ^ clkbuf_leaf_9_clk_core_tap_1_south/X
         1  0.011  0.103   0.539  19.023 ^ _139824_/GCLK (sdlclkp_4)
         ...                              four levels under the gate
        19  0.293  0.443   0.450  20.619 ^ clkbuf_2_3__f__060863_/X

The root and branch buffers drive 0.9 and 0.6 pF of trunk wire at twice the
width, with slews over 0.9 ns, and take 2.2 ns between them. A leaf buffer of
the tap's tree drives 0.57 pF, because the spread placement puts its clock
gates far apart, and the gate's own net gets four levels for 19 registers.
The next tree needs trunk repeaters at about 0.2 pF each, trunk wires at the
normal width, and leaf clusters bounded in span.

Global routing of r10 ran with ``-allow_congestion`` and ten extra iterations
a round, so that detailed routing could judge the layout. After pin access
(349 s) the first routing and each incremental routing of the repairs that
follow it ran their extra iterations in full. After 110 minutes the log held
138 extra iterations, in 14 rounds, and the stage was still running, so
detailed routing, the GDS and the sign-off of the layout were not reached
in this pass. Scratch global routes of the clock-tree database with the clock
nets on met3 and met4, and on met1 to met4, were equally slow and did not
finish either.
