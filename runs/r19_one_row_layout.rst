r19: the one-row floorplan to a GDS
===================================

r19 takes the database of r18 after the tree (the one-row floorplan at the
fixed outline, flow commit 90d700f, whose stage inputs are r18's) through a
changed global-routing stage (commit 9b84cf5, on branch work-r19 as 945fe5a)
to a GDS, and runs the whole sign-off on it. The RTL is that of r17; the
changes of the RTL and of the tree stage that came later in this pass are in
r20. Global routing ran at 8 threads, detailed routing at 8 beside another
run of 8, and the sign-off at 6.

Global routing
--------------

Three things changed at this stage, each for a miss that r17 left to the
routed database:

- The flow's repairs on the global routes run again
  (``SKIP_INCREMENTAL_REPAIR = 0``). On r18's global routes
  ``repair_design`` took 38 s in a session of its own (4 threads), so the
  rate of about 1,500 nets a minute seen on r15 belonged to that layout's
  congestion and not to the repair.
- Shift-mode hold is repaired on the global routes under the shift
  constraints (``flow/grt_post.tcl``), then the func constraints are read
  back before the stage writes its database.
- Antennas are repaired on the global routes with a ratio margin of 30%
  (``repair_antennas -iterations 5 -ratio_margin 30``), with the SRAM inputs
  given their gate area from the run-time LEF copy.

Figures from the stage's log (global-route parasitics, ss unless named):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - global route
     - no overflow at the end (102 units at extra iteration 5); 13.28 m
       of wire
     - 254 s, and 349 s of pin access before it
   * - ``repair_design``
     - 167 slew misses, 116 buffers, 75 cells resized
     - 139 s
   * - ``repair_timing``
     - setup from -1.455 ns on 144 endpoints to -0.126 ns on 2; 42 hold
       endpoints mended with 39 buffers
     - 475 s
   * - shift hold
     - from +0.046 ns, 2 endpoints under the margin of 0.05 ns, 2 buffers
     - 132 s
   * - antennas
     - 2,062 nets before, none after; 14,762 diodes and 1,657 jumpers in
       five rounds
     - 175 s

The worst setup path before repair ran from a configuration SRAM's read
register at the west end of the row to the policer, 2.6 ns of it in five
buffers along the wire (``u_flow_tables/u_cfg_ram_hi/rdata[0]`` to
``u_policer/header_min_delta[2]``). After repair the worst endpoint is the
enable of a clock gate (``clk_core_gate_1355/GATE``), whose clock arrives a
leaf earlier than its registers'. The stage took 29 minutes.

Detailed routing
----------------

Detailed routing ran all 20 iterations and stopped with 980 violations::

    iteration   0       1      2      3     4     5     6 ... 19    20
    violations  101834  34649  30011  3431  1209  1046  1024 ... 1004  980

    Viol/Layer     met3  met4
    Metal Spacing    84   810
    NS Metal          0    10
    Short             2    74

Almost all lie on the data edges of the turned SRAMs, between a routed
met4 or met3 shape and the SRAM's own shapes, about 100 an SRAM. Turned a
quarter, an SRAM's port 0 data pins are met4 stubs 1.06 um long across its
edge, in pairs (``din0[i]`` beside ``dout0[j]``) 0.68 um apart with 0.30 um
between them; the SRAM's met4 obstructions begin 0.62 um inside the edge,
and its met3 obstructions 0.62 um inside it too. For ``dout0[2]`` of
``u_cfg_ram_hi`` the router came in on met3, went up to met4 0.5 um outside
the edge, and then ran met4 north-south inside the edge at 0.07 to 0.37 um,
0.25 um from the obstruction, where 0.30 is the rule. In R0, as in r17, the
same pins are reached straight along met4's own direction, and r17 routed
clean.

A case of one SRAM and its 70 data-edge nets, cut from r19's global-routed
database, reproduces it in two minutes: 95 violations after eight
iterations. Neither ``-via_in_pin_bottom_layer met3 -via_in_pin_top_layer
met4`` nor ``-via_access_layer met4`` changed the count (97 each). met4
obstructions over the strip between the pins, with 0.3 um of clearance, sent
the router onto the pins by via and gave 177 violations on met3 against the
SRAM's met3 obstruction; obstructions over the part of the strip within
0.3 um of the SRAM's met4 shapes, with no spacing of their own, gave 190;
met4 obstructions between the pins with a met3 obstruction over the whole
strip inside the edge gave 318. Each pin's access drawn before routing, a
met4 stub 0.3 um wide from 0.35 um inside the edge to a ``M3M4_PR`` via
0.7 um outside it, behaves three ways: drawn as the net's own wire, the
router takes the net as routed and routes nothing more (69 minimum-area
markers at the lone vias, the nets open); drawn as special wire before
global routing, global routing skips the nets; drawn as special wire after
it, the router ignores the stubs and reaches the pins as before (95). The
fix is open (review row F-12).

After detailed routing the flow's own check counts 432 nets over an
antenna ratio (no margin), which no repair after routing mends; the stage
took 95 minutes, slowed by a second routing run beside it.

Sign-off
--------

The whole sign-off (``make signoff`` in the run's worktree, 6 threads) ran
beside r20's and was stopped by the machine's memory after 85 minutes: its
Python process held 15.6 GB when the kernel killed it, with r20's at 17 GB
and a DRC run of 7.6 GB beside them. It had judged 23 checks; clocks, sdc,
constrained, exceptions, routing, drc, goals and record were not judged,
and there is no verdict. The lock check is N/A, since the worktree has no
lock beside it. The project's own checks ran after it, on its parasitics.

.. list-table::
   :header-rows: 1

   * - Check
     - r19
   * - passed
     - design, size, structure, bench, coverage, equiv, gatesim, crossings,
       mutants, grid, power, ir, macros, parasitics, corners
   * - antenna
     - 432 nets over a ratio, worst 1,604 on met3 at ``place54111/A``
   * - rtl
     - ``host_tx_keep[0]`` and 64 dispatcher registers, as in r17 (the RTL
       change is in r20)
   * - placement
     - one cell (``wire59246``, a repair buffer) on a well without a tap,
       in the strip north of the SRAM row, whose rows kept no taps
   * - lvs
     - 7 shorts, each a turned SRAM's ``din0`` pin with the net of the
       neighbouring ``dout0``'s read register (for example
       ``u_state_ram/u_sram/din0[16]`` with ``u_state_ram/rdata[5]``), at
       the router violations; one VDD open at ``wire59246``'s well
   * - electrical
     - slew over the limit at 1,725 pins at ss (1,644 of them counted by the
       check): 58 at 6 to 7 ns on ``test_mode`` and one other net whose
       diodes hang on them, 153 between 1 and 2 ns, the rest under 1 ns,
       most of them SRAM address pins; 64 at tt, 57 at ff
   * - slack
     - setup -0.969 ns at ss (44 endpoints, from ``u_policer/header_port[0]``
       to ``clk_core_gate_1355/GATE``); shift hold -0.039 ns at tt and
       -0.041 ns at ff in port 7's receive FIFO; all else met
   * - ir
     - VDD 34.2 mV (1.90%), VSS 46.7 mV (2.60%), against 3%

``test_mode`` is held by case analysis in both modes, so no repair sees its
net, and ``buffer_ports`` skips it; it drives twelve gates across the die.

Own checks (``scripts/physical_checks.sh``, ``scan_shift.sh``,
``reset_xcheck.sh``): outline, chains, gray pointer skew, scan shift and the
reset check pass; hold cells are 984 (9,849 um\ :sup:`2`, 0.62%). Hold
misses only in shift at tt and ff, as above. Clock insertion and skew, latest
sink and spread over all sinks, in ns:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss
     - tt
     - ff
   * - ``clk_core``
     - 5.025, 1.152
     - 2.800, 0.637
     - 1.791, 0.395
   * - ``clk_port``
     - 3.273, 0.815
     - 1.836, 0.438
     - 1.197, 0.260
   * - ``clk_apb``
     - 3.386, 0.188
     - 1.886, 0.087
     - 1.250, 0.047
   * - test clock in shift
     - 5.025, 2.577
     - 2.800, 1.401
     - 1.791, 0.855

Against r17 on the 40% floorplan: ``clk_core`` 5.261 and 1.936 ns at ss,
``clk_port`` 3.658 and 1.263 ns; functional setup -5.579 ns, hold -0.229
(func) and -0.949 (shift) ns at ss, 3,733 slew misses at ss.

``make hold-report``, ``make pin-table``, ``make pictures`` (the congestion
picture from the report of extra iteration 5 alone, since global routing
ended without overflow and wrote no end report), ``make handoff`` and
``make views-check`` ran on r19. The views check passes the abstract, GDS
and netlists and fails the timing models, as on r15 (see
``doc/integration.rst``).
