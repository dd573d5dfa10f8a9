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
but the check counts 923 more hold cells than the flow logs report and fails
on that, which is not yet explained. The hold misses at tt and ff are not seen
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

The latest sinks arrive at about 8.4 ns whatever the top of the tree, so the
depth below the taps and the clock gates sets the insertion. At every corner
the latest sink is one of the host port's frame_stamp registers, and on r07
only 139 of 22,739 clk_core sinks arrived after 6.5 ns at ss, so a few late
gated branches set the insertion and much of the skew. That is the next work
on the tree.

Global routing of r10 ran with ``-allow_congestion`` and ten extra iterations
a round, so that detailed routing could judge the layout. Its repair and
incremental rounds were still running at the time of this record.
