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

The rest of the sign-off, a session later
-----------------------------------------

The machine and r21's build folder outlived the stop, so the checks that
had not ended ran again on the same final layout (build clone at df47c30),
as one ``--only`` run of parasitics, slack, electrical, clocks, corners,
macros, routing, ir and lvs (6 jobs, out ``r21-rest``), then drc alone
(4 jobs, out ``r21-drc2``, which ran the routing check's strips again first):

.. list-table::
   :header-rows: 1

   * - Check
     - r21
   * - macros
     - passes
   * - lvs
     - open: no shorts (r20: 8, at the SRAMs' din0 pins); VDD in 4 pieces,
       the smallest at ``wire58909/VPB`` (1,103.54, 1,679.60), the nwell of
       an untapped row segment (see placement above)
   * - electrical
     - open: slew over 0.75 ns at 758 pins at ss, 37 at tt and 1 at ff in
       both modes (r20: 1,756, 124 and 58); worst ``scan_out[5]`` at
       3.524 ns (ss), 2.446 (tt) and 1.715 (ff); one pin over its
       capacitance limit at ss (``place41305/X``, 221.2 fF against 198.7)
   * - parasitics
     - passes
   * - slack
     - open: functional setup -0.667 ns at ss, 48 of 59,370 endpoints,
       -12.57 ns in all (r20: -0.771); every other mode and corner, and hold
       everywhere, pass
   * - corners
     - passes
   * - clocks
     - open: in func at ss, clk_core's port registers spread 0.648 ns
       against 0.5 (``u_host_port/ev_tx_frame`` at 4.697 ns, mean 4.049); in
       shift at ss 1.238 ns against 1.2 (``g_port[6].u_rmii_tx/txd[0]`` at
       2.650, mean 3.888), one register over in each (r20: 12 over in shift)
   * - ir
     - passes (static, feed points at the 36 points of ``power.sources``)
   * - drc
     - open after 106 minutes: 18 markers, all of rule m4.1 (met4 width
       0.3 um) at the port 1 tie nets, such as (3,023.99, 1,648.65), where
       the router left its met4 markers; every other rule of the kit's deck
       passes, the GDS holds every shape and cell of the database, and the
       SRAMs are black boxes. Density was not checked: the configuration
       does not ask for it, and the flow adds no metal fill

The own checks of ``make signoff`` ran by hand on the same layout and the
sign-off's parasitics: ``scan_shift.sh`` passes (chains of 3,297 and 3,296
flops, 9 lockup latches, two PRBS31 runs matched at every ``scan_out``) and
``reset_xcheck.sh`` passes (5,154 flops with a reset all known at release).

Why the slews are over
~~~~~~~~~~~~~~~~~~~~~~

A session on r21's global-route database (``5_1_grt.odb``, the ss library,
parasitics estimated from the global routes) found 469 pins over the slew
limit after the flow's repairs, 351 of them diodes, 19 the inputs of
clk_port's slice taps and ``scan_out[5]`` the worst (2.265 ns). The flow's
``repair_design`` had found 906 misses and left none, but the antenna repair
ran after it and added 13,401 diodes and 1,723 jumpers. ``repair_design``
run again in that session took 35 s and left 25 pins; with
``-max_wire_length 1000`` as well it left only the 4 diodes on clk_port's
west half net, with 681 buffers. ``scan_out[5]`` is 4.3 mm of wire from one
``buf_16`` (3,504 um, 536 um) to the west edge, mostly met1 and met2: the
driver's own slew was 0.087 ns and the far end's 1.93 ns, so only a cut of
the wire mends it. clk_port's west half buffer drove 23 slice taps over
2,087 um of met3 and gave 0.905 ns of slew; the east one drove 4. Commit
9835e2e puts a second repair after the antenna repair and gives each half
of clk_port two side buffers. Run through the flow's run target on the same
database, the plain second repair took setup at ss from -0.001 to
+0.161 ns; with the 1,000 um wire limit its 681 buffers took it to
-0.751 ns (TNS -3.859), so 0e169f0 drops the limit and ``scan_out[5]``
stays over. Inside ``grt_post.tcl`` the repair stopped the stage with
EST-0104, so it is a step of its own (``flow/grt_repair.tcl``, 53782fa).

Why setup is missed
~~~~~~~~~~~~~~~~~~~

The worst path, ``u_registers/head_index[4]`` to
``u_registers/stage_pending[5]``, has 12.92 ns of data path at ss, most of
it in buffers on 80 to 320 fF nets. It runs four legs of about 2.2 mm
between the east end and the middle of the die: the register's first
buffer stands at x = 4,735 um, its first gate at 2,550, the next at 4,767,
the next at 2,514 and the endpoint's last buffer at 4,514. Global
routing's repair had left +0.164 ns under a 0.3 ns margin, so the routed
parasitics cost this path about 0.83 ns. Timing-driven placement is on; the
placement of this cone is the cause, and no change for it was made.

Why the routing check takes long
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's routing check reads the nets back and runs the router's
check in strips. Its reports show, besides the met4 markers at the port 1
tie nets, li1 "Metal Spacing" markers inside ``sdfxtp_1`` cells on the nets
of the scan enable leaves, 0.17 x 0.04 um at 2.475 um, 0.595 um from the
cell's origin: where the ``L1M1_PR_MR`` via onto the ``SCE`` pin meets the
pin's 0.02 um strip. The flow's own router report has none of them.

