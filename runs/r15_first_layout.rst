r15: the first whole layout
============================

The r14 clock-tree database went through global routing, detailed routing,
fill and the GDS, and the whole sign-off ran on the result.

Global routing
--------------

With the r14 tree, global routing after 30 extra iterations left 217 units
of overflow (178 on met3), against 431 with the r10-style tree on the same
floorplan (r13, stopped after global routing). The overflow left lies at the
top edge of the buffer row, around the channel mouths.

The flow then repairs slew, capacitance and timing with global-routing
parasitics, and routes the changed nets again. Two faults stopped that:

- The repair of slew and capacitance limits ran at about 1,500 nets a
  minute (58,000 of 133,000 nets in 40 minutes, 655 nets repaired with 589
  buffers) and would have taken well over an hour. Global routing now skips
  these repairs (``SKIP_INCREMENTAL_REPAIR``), and the misses they would
  have fixed are left to a repair on the routed database.
- The incremental route that follows, even with no repair, stops on any
  overflow, since the flow gives only its first route the allowance::

      [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
      Error: global_route.tcl, 121 GRT-0116

  ``flow/grt_pre.tcl`` now gives the incremental routes the same
  allowance.

- Antenna repair at global routing inserted 5,864 diodes and then re-routed
  their nets on one thread; its first round had not ended after 20 minutes.
  Global routing now skips antenna repair (``SKIP_ANTENNA_REPAIR``), and
  antennas are left to the routed database with the other repairs.

Global routing then took 14 minutes on 14 threads (pin access 5, routing
10), with the same 217 units of overflow, 178 of them on met3.

Detailed routing
----------------

Detailed routing took 34 minutes on 14 threads and stopped at its limit of
eight iterations with 36 violations:

.. code-block:: text

    iteration    0       1       2      3     4    5    6    7    8
    violations   118631  53518   48235  7885  785  99   39   36   36

    Viol/Layer        met1   met2   met3   met4
    Metal Spacing       18      0      2      1
    Short               13      2      0      0

Most of the early violations were met1 shorts (31,540 after the second
iteration): met1 carries 3.86 m of the 9.96 m of signal wire, met4 only
0.32 m. Of the last 36, 24 lie within 35 um of one spot in the south band
(x = 1,728 um, y = 148 um) on met1 between a handful of nets, and the rest
are single markers in the band between the rows, three of them against VSS
straps. The following pass lets detailed routing run to its default limit.

Fill, the final report with extraction, and the GDS merge took 9 minutes.
The GDS is 259 MB with the SRAMs merged in.

Sign-off
--------

``signoff run signoff/washboard_tts.toml -j 14`` ran on the r15 layout
(commit b4a1301), every group, in func and shift at the three corners. It
took 98 minutes and ended SIGNOFF FAIL::

    SIGNOFF FAIL washboard_tts (not signed off): 10 passed; failed: gatesim, equiv, macros, grid, power, ir, corners, parasitics, constrained; open: rtl, structure, crossings, routing, antenna, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Of the failed checks, all but constrained failed only because their rows in
``signoff/pending`` from the first pass no longer matched a miss; those rows
are gone. The checks that pass: lock, design, size, bench, coverage,
mutants, goals, sdc, exceptions, gatesim on the final netlist, equiv,
placement, macros, grid, power, corners, parasitics and IR drop. DRC found
12 markers (m1.2 10, m3.2 1, m4.2 1) at the router violations, and density
was not checked. The rtl check, the final netlist against the RTL, found
host_tx_keep[0] and the next states of 2,992 of 24,510 registers different,
with 1,767 RTL registers without a partner, while equiv, the final netlist
against the synthesized one, passed; this was not diagnosed in this pass. Static IR drop with the
supply fed at the 36 ends of each net's met5 straps is 25.8 mV on VDD and
25.4 mV on VSS (1.4%, limit 3%). Worst VDD drop in mV by region of 685 x
461 um, highest at the middle SRAMs of each row:

.. code-block:: text

     y \ x    0    685   1370   2055   2740   3425   4110   4795
     1383    8.8   16.6   21.6   23.5   23.4   21.7   16.8    9.0
      922    9.1   15.8   19.8   21.1   21.1   19.7   15.7    9.3
      461    9.1   17.6   23.0   25.8   25.6   22.6   17.4    9.3
        0    9.7   17.2   22.6   24.2   24.2   22.3   17.0    9.1

Worst slack by mode and corner (sign-off's reports, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Worst hold path
   * - func, ss_100C_1v60
     - -9.520 (525 endpoints)
     - -0.888 (52)
     - u_rmii_rx fifo_data to fifo_wr_en, port 1
   * - func, tt_025C_1v80
     - +1.137
     - -0.615 (73)
     - the same
   * - func, ff_n40C_1v95
     - +4.657
     - -0.397 (75)
     - the same
   * - shift, ss_100C_1v60
     - +12.911
     - -1.626 (115)
     - ``rmii_rxd[2]`` to u_rmii_rx rxd_q, port 1
   * - shift, tt_025C_1v80
     - +15.613
     - -0.805 (203)
     - the same
   * - shift, ff_n40C_1v95
     - +16.748
     - -0.516 (193)
     - u_rmii_rx byte_count to u_rx_fifo wr_full (scan data)

Diagnosis. The setup misses and the 28,672 slew misses at ss come from one
fault of the new tree: every clock gate's clones share its enable net, which
then reaches dozens of gates across the die, and no repair ran after the
cloning. The worst enable pins see slews of 16.8 ns at ss. The next pass
repairs slew and capacitance in the clock-tree stage after the tree
(``repair_design`` ahead of timing repair in ``flow/cts_post.tcl``). The hold misses lie on clk_port, whose tree the tree
builder still builds: routed, its registers spread 4.0 ns at ss, and it
reaches the RMII registers 3 to 4 ns after the mean arrival of the test
clock, against which shift mode times the RMII inputs. clk_port needs a tree
of its own like clk_core's, and the routed database a hold repair.

The own checks with the sign-off's parasitics: chains, outline and gray
pointer skew pass (worst 1.278 ns at ss, limit 3.0), the scan shift
simulation and the four-state reset check pass on the final netlist, and
hold cells take 1.15% of the standard-cell area (1,621 cells). Clock
insertion and skew:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_core insertion, skew (ns)
     - 4.864, 1.705
     - 2.708, 0.947
     - 1.740, 0.588
   * - clk_port insertion, skew (ns)
     - 7.461, 4.048
     - 4.142, 2.254
     - 2.611, 1.356
   * - clk_apb insertion, skew (ns)
     - 1.662, 0.099
     - 0.912, 0.066
     - 0.615, 0.051

The routed clk_core tree is 0.5 ns later and 0.8 ns wider at ss than the
placement estimate of r14, since its nets may use only met3 and met4.

The sign-off's structure and crossings checks failed for want of entries:
three unread input bits and one constant output bit, which the interface
defines (``apb_paddr[1:0]``, bit 0 of ``keep``), and the design's 2,520
crossings, which had no ``[[crossing]]`` entries. With the entries now in
``signoff/washboard_tts.toml``, a run of those two checks on the same layout
passed (structure 7 of 7, crossings 9 of 9).

Hand-off views
--------------

``make handoff`` then wrote the abstract (45 kB), a timing model for each
corner (246 pins each, written in a session with that corner alone and the
sign-off's parasitics of that corner), the parasitics, the netlist, the GDS
and the constraints of both modes. The models have not been read back at a
top level.
