r21: the SRAM abstract from its layout, and the misses of r20 at their causes
=============================================================================

r21 is the third layout of the one-row floorplan at the fixed outline, built
from an empty build folder on a new machine (the folders of r19 and r20 were
gone with the old one). It changes the flow, not the RTL, at five causes
that r19 and r20 left to the routed database; each change is in its own
commit, and each stage ran on the files of the commit named:

.. list-table::
   :header-rows: 1

   * - Cause (run)
     - Change
     - Stage, commit
   * - router violations and LVS shorts at the turned SRAMs' data pins
       (review row F-12; r19, r20)
     - the flow reads a run-time SRAM abstract whose met3 and met4
       obstructions within 5 um of the port 0 data edge are the SRAM
       layout's own shapes (``scripts/sram_abstract.py``)
     - floorplan on, a3555f7
   * - ``test_mode`` at 6.9 ns of slew at ss, an input under case analysis
       that no repair buffers (r20)
     - a buffer tree for ``test_mode`` after the clock tree
       (``flow/cts_post.tcl``)
     - tree, 72d0b81
   * - nine untapped cells in the north strip's windows (r20)
     - a row segment counts only the taps inside it (``flow/row_taps.tcl``)
     - tree, d097aa3
   * - slew misses and 0.6 ns of setup lost between the global and the
       detailed routes (r20)
     - repair on the global routes with 20% slew and capacitance margins and
       a 0.3 ns setup margin (``flow/grt_pre.tcl``)
     - global route, 267f4f6
   * - 432 nets over an antenna ratio after detailed routing, with no repair
       there (r19)
     - antenna repair after detailed routing while the router leaves at most
       100 violations (``flow/drt_post.tcl``), one pass
     - detailed route, df47c30

The one-SRAM case
-----------------

Before the whole layout was routed, ``scripts/sram_edge_case.tcl`` cut one
SRAM with its 70 data-edge nets and their cells from r21's placement (whose
database already holds the abstract copy) and routed it. The router ended
with no violation after four iterations for a turned SRAM of either hand::

    u_flow_tables/u_cfg_ram_hi (MXR90)   12   1   2   0
    u_frame_buffer/u_buf_ram2 (R90)      36   6   2   0

The same case with the kit abstract left 95 violations after eight
iterations in r19. The SRAM's layout, read with KLayout, has no met4 within
6.12 um of the data edge but the pin columns (0.38 um wide, which run on
into the array), and its first met3 there is the ``vssd1`` ring at 1.36 um,
a pin; the kit abstract obstructs both layers from 0.62 um. The copy keeps
every other line of the kit's abstract, and its script stops if any layout
shape of met3 or met4 inside the window lies outside the copy's obstructions
and pins.

Flow
----

The floorplan came out at 46.11% utilization, as r20's, and the databases of
the floorplan stage were bit for bit those of a second floorplan run made by
mistake (a stamp that dated the abstract copy back made it anew; fixed in
6ded047, and the placement was kept).

The tree stage cut 2,283 rows into 2,770 segments and added 1,427 taps
(r20: 1,415), built the ``test_mode`` tree (12 pins, 5 leaves, 34
repeaters), and ended at +0.042 ns of setup and +0.050 ns of hold with
placement parasitics; the shift step put in 928 hold buffers from -0.707 ns.

Global routing ended without overflow (41.4% of the resources, met4 12.9%)
and took 42 minutes, 10 of them in pin access:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``repair_design`` (20% margins)
     - 906 slew and 1 capacitance misses under the margins, 345 buffers,
       652 cells resized (r20: 204 misses, 135 buffers)
   * - ``repair_timing`` (0.3 ns setup margin)
     - 48 buffers, 192 cells resized, 50 hold buffers
   * - shift hold
     - from -0.068 ns, 3 buffers, to +0.051 ns
   * - func after the shift repair
     - setup +0.164 ns, hold +0.051 ns at ss (global-route parasitics;
       r20 -0.160 ns)
   * - antennas
     - 2,050 nets before, 1 after; 13,401 diodes and 1,723 jumpers

Detailed routing
----------------

Detailed routing took 103 minutes (8 threads, alone on the machine), 14 of
them in pin access, and stopped after its eighteenth iteration with 21
violations, against r20's 991::

    iteration   0       1      2      3     4    5   6   7   8 ... 17
    r21         100159  34615  30235  2707  246  68  41  41  21 ... 21
    r20         102276  35736  31745  4260  1243 1042 1015 ...     991

All 21 lie at the other long edge of the turned SRAMs, which the copy did
not redraw: 12 met4 spacing markers between the tie nets of ``clk1`` and
``addr1[1]`` (``net86``, ``net98`` and their like, each a ``conb_1`` output)
and the kit's obstruction 0.5 um inside the edge, and 9 met4 minimum-step
markers on the same nets. Commit 7d110bb redraws that edge too; it is not
in a run yet.

The antenna pass of ``flow/drt_post.tcl`` then found 448 nets over a ratio
(r19: 432), put in 1,565 diodes in three rounds, and routed again for 39
minutes: 45 nets were left over a ratio. The second route met 15,429
violations in its first iteration, most of them met1 shorts where the
legaliser had moved cells aside for the diodes (up to 500 sites allowed),
the worst at the south-west corner of ``u_flow_tables/u_cfg_ram_hi``; it
cleared them by its ninth iteration and ended with 42 markers, all met4, all
on 17 of the same port 1 tie nets (24 spacing, 18 minimum step)::

    iteration   0      1     2     3    4   5   6   7 ... 17
    r21 again   15429  2822  2027  252  87  86  86  41 ... 42

Sign-off
--------

A whole ``make signoff`` would not have ended inside the session, so the
final layout was judged by two ``--only`` runs side by side, started at
16:34: drc alone (2 jobs), and placement, routing, antenna, lvs,
electrical, slack, clocks, parasitics, corners, grid, macros, ir, power,
equiv, rtl and structure (8 jobs). At landing, 47 minutes in, they had
judged seven checks:

.. list-table::
   :header-rows: 1

   * - Check
     - r21
   * - structure
     - passes (9 listed latches, 1 listed constant output, 3 listed unread
       inputs)
   * - equiv
     - passes (compared with ``scan_en`` = 0)
   * - antenna
     - open: 45 nets break a rule, the same count as the flow's own check,
       such as ``_051588_`` on met3 at ``place52518/A`` (689.94 against
       400), ``_006701_`` on met1 (509.31) and ``_006570_`` on met2 (469.20)

   * - placement
     - open: 8 cells on wells without a tap, all on the first row above
       the SRAMs (y = 1,678.24 um) in the north strip's windows over the
       gaps, such as ``wire58909`` at x = 1,100.78 um and ``ANTENNA_2578``
       at 2,062.64 um (r20: 9 at the same height); counting only the taps
       inside a segment (d097aa3) did not reach the cause
   * - grid
     - passes
   * - power
     - passes
   * - rtl
     - passes: the final netlist matches the RTL

The rest, drc and lvs among them, had not ended; the project's own checks
did not run on r21.

