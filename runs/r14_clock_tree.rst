r14: the clk_core tree built by the flow's own script
======================================================

The r10 tree reached the latest ``clk_core`` sinks in 8.27 ns at
ss_100C_1v60 with 4.32 ns of skew. Its root and branch nets carried 0.9 and
0.6 pF, the tree builder put up to four buffer levels under the taps, and the
gated registers sat one gate deeper than the free ones, so no setting of the
builder could balance them. A trace of the latest path of the new tree shows
that at ss a stage costs 0.4 to 0.9 ns whatever its load, so the tree is now
built with as few stages as possible and the same number for every sink:

.. code-block:: text

    stage                 delay at ss (ns)
    port                  0.06
    root, 0.46 pF         0.74
    half buffer           0.95
    slice tap             0.75
    region buffer         0.59
    cluster buffer        0.42
    clock gate            0.55

``flow/clock_trunk.tcl`` now builds the whole ``clk_core`` tree itself and
leaves only ``clk_port``, ``clk_apb`` and their gated nets to the tree builder.
Every clock gate is cloned for each group of up to 12 of its registers
within 150 um, the clones sharing the gate's enable and scan-enable nets,
and free registers get a ``clkbuf_4`` for each such group, so that every
register is one cell under a leaf. Leaves form clusters of up to ten within
300 um, clusters form regions of up to six within 400 um, and a slice tap
drives up to four regions. The two roots stand under the pin, one for each
half of the die, and each drives two half buffers in the band between the
SRAM rows, each of which drives a pair of slice taps at equal span. A lone
sink, mostly an SRAM clock pin, gets two ``clkbuf_1`` in series, which
places the SRAMs among the registers beside them.

Scratch sessions on the r13 placement (placement parasitics, no detailed
placement after the tree) measured each step; figures are insertion from
the earliest to the latest sink, with the skew in brackets, in ns:

.. list-table::
   :header-rows: 1

   * - Tree
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - Worst clock-pin slew at tt
   * - r10 tree
     - 3.69 to 8.60 (4.90)
     - 2.11 to 5.05 (2.95)
     - 1.43 to 3.52 (2.09)
     - 0.695 ns
   * - gates cloned, groups cut at gaps, trunk of root, half and slice
     - 3.87 to 5.46 (1.59)
     - 2.24 to 3.15 (0.91)
     - 1.54 to 2.17 (0.63)
     - 0.566 ns
   * - two roots, leaves of 12 within 150 um, regions of six clusters
     - 3.64 to 5.22 (1.58)
     - 2.10 to 3.01 (0.90)
     - 1.45 to 2.06 (0.62)
     - 0.311 ns
   * - slice taps for at most four regions, balanced half pairs
     - 2.83 to 4.05 (1.22)
     - 1.64 to 2.36 (0.71)
     - 1.14 to 1.64 (0.50)
     - 0.311 ns
   * - lone leaves merged into the nearest cluster, SRAM pins padded
     - 2.99 to 4.07 (1.09)
     - 1.73 to 2.36 (0.63)
     - 1.20 to 1.63 (0.43)
     - 0.311 ns

Downsizing the early clusters by their measured arrival raised slews and
moved the latest sinks later (1.45 ns of skew at ss), and was dropped.

In the flow (commit bdf33d8, r13 floorplan) the tree has 1,794 gate
clones, 479 free leaf buffers, 443 cluster buffers and 105 region buffers.
Setup WNS after the tree is +0.031 ns, and shift hold repair needed 1,120
buffers against 3,729 with the r10 tree. The own checks on the clock-tree
database, with placement parasitics, one corner a session:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_core insertion (limit 3.5 ns)
     - 4.350 ns
     - 2.517 ns
     - 1.739 ns
   * - clk_core skew (limit 0.6 ns)
     - 0.900 ns
     - 0.521 ns
     - 0.358 ns
   * - clk_port insertion
     - 5.876 ns
     - 3.369 ns
     - 2.284 ns
   * - clk_port skew
     - 2.570 ns
     - 1.477 ns
     - 0.961 ns
   * - Worst hold, func and shift
     - +0.263, +0.162 ns
     - passed
     - passed

Hold cells came to 1.15% of the standard-cell area (1,621 cells).

Left open. ``clk_core`` still misses both targets at ss; one trunk stage
fewer, or much lighter trunk loads, would be needed. The skew includes the
5% derates of the SDC, about 0.4 ns at this insertion. The clock-pin slew
at tt (0.31 ns at gates driving 12 registers) is over the sign-off bar of
150 ps. ``clk_port`` is still built by the tree builder from the middle of
the south edge and misses both targets. The gate clones are a netlist
change after synthesis; the sign-off's equivalence check judges them.
