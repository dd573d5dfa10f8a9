r07: scan chains and the first clock trees
==========================================

The placed database of r05 was rebuilt from a clean build folder at commit
fc890a0 with the same figures (clk_core WNS +0.414 ns at ss_100C_1v60). The
clock-tree stage then ran four times, each on the same placement.

Attempt A: repair_design stalls on the scan enable
--------------------------------------------------

The stage stitched 26,473 scan flops into eight chains of 3,309 or 3,310 with
nine lockup latches, and then called repair_design to buffer the scan enable
and the long chain links. repair_design printed its first line and made no
progress in 13 minutes at 100% of one core::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |    123488

The scan enable then had 27,608 loads on one net. The stitching script now
builds the enable tree itself, with leaf buffers for groups of at most 40 pins
in 80 um squares and middle buffers for groups of 40 leaves in 640 um
squares (1,011 leaf and 37 middle buffers). repair_design then took 40 s and
inserted 160 buffers.

Attempt B: chain links timed as functional paths
------------------------------------------------

Functional repair after the tree found 17 setup endpoints, all scan data pins,
the worst at -7.808 ns::

    0* | ... | -7.808 | -114.0 | -60.1 | 17 | g_port\[6\].u_rmii_rx\/rxd_q\[0\]$_DFF_P_/SCD

and hold misses of -2.6 ns on scan data pins behind lockup latches. The chain
links cross clock trees, and OpenSTA does not carry the case value of scan_en
through the scan mux inside the cell. constraints/func_scan.sdc now removes
the scan data pins from functional timing, with that reason. The stage then
stopped when it read the shift constraints in the same session::

    Error: shift.sdc, 35 apb_penable already has an input delay with a
    reference pin, which OpenSTA can't replace or unset

Shift hold is now repaired in a session of its own (flow/shift_hold.tcl,
database 4_2_shift_hold.odb), which reads only the shift constraints.

Attempt C: a tree, but slow and skewed
--------------------------------------

The stage completed. Figures with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Functional setup WNS, ss_100C_1v60
     - -0.141 ns (u_host_port/q_space[0])
   * - Functional hold after repair
     - +0.050 ns, 1,286 hold buffers
   * - Shift hold before and after repair
     - -3.556 ns, +0.048 ns, 3,994 hold buffers
   * - clk_core latency, ss_100C_1v60
     - 3.80 to 7.14 ns
   * - clk_core latency, ff_n40C_1v95
     - 1.52 to 2.90 ns

Global routing then stopped at once::

    [ERROR GRT-0029] Pin load_slew44276/X does not have geometries below the
    max routing layer (met4).

The cell was a probe_p_8, whose output is on met5. The clock-tree hook had
called repair_design before the flow applied its don't-use list. The hook now
applies that list first.

The clk_core tree misses the 3.5 ns insertion and 0.6 ns skew targets by far.
The trunk's root in the middle band took 0.22 ns at ff_n40C_1v95 only to
receive the clock from the pin, and drove 0.58 pF. The tree builder put three
levels of clkbuf_16 under every clock gate, even under gates of 4 to 19
registers. Three variants were compared on the same stitched placement, with
placement parasitics, in scratch sessions:

.. list-table::
   :header-rows: 1

   * - Variant
     - clk_core latency, ss (ns)
     - clk_core latency, ff (ns)
   * - stock tree, no trunk
     - 5.16 to 7.03
     - 2.04 to 2.75
   * - trunk with its root under the pin
     - 3.36 to 6.45
     - 1.35 to 2.58
   * - the same, sdlclkp_4 gates, no tree under gates of 16 registers or less
     - 3.37 to 6.24
     - 1.36 to 2.50

The last variant is the flow's from here on (run r08). It still misses the
clock targets, and a tree with fewer levels is open work.
