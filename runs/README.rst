Runs
====

One row a run that reached a stage, newest last. Figures are at
ss_100C_1v60 unless the row says otherwise. A record of each run that decided
something is in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm\ :sup:`2`)
     - Record
   * - r01
     - 1902cf3
     - synthesis (Yosys alone)
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 1.408
     - r01_first_synthesis.rst
   * - r02
     - 4b6138e (working tree)
     - placement
     - +1.123
     - 0
     - not timed
     - not routed
     - not routed
     - 1.6 (187,944 cells)
     - r02_first_placement.rst
   * - r03
     - 8a0bebe, 7438780
     - mutants
     - none
     - none
     - none
     - none
     - none
     - none
     - r03_first_mutants.rst
   * - r04 A
     - 7438780
     - placement
     - +0.225
     - 0
     - not timed
     - not routed
     - not routed
     - 0.979
     - r04_synthesis_settings.rst
   * - r04 C
     - 7438780
     - placement
     - +0.871
     - 0
     - not timed
     - not routed
     - not routed
     - 0.951
     - r04_synthesis_settings.rst
   * - r05
     - 93a8e30
     - placement
     - +0.414
     - 0
     - not timed
     - not routed
     - not routed
     - 0.951
     - r05_placement.rst
   * - r06
     - 7ba5dae
     - mutants
     - none
     - none
     - none
     - none
     - none
     - none
     - r06_mutants.rst
   * - r07
     - 426575a
     - clock trees (four attempts)
     - -0.091 (placement parasitics)
     - not read
     - +0.049 (1,429 + 3,516 hold buffers)
     - not routed
     - not routed
     - not read
     - r07_clock_tree.rst
   * - r08, r09
     - 426575a
     - global routing, stopped
     - not read
     - not read
     - not read
     - 64,418 at iteration 10
     - not routed
     - not read
     - r08_global_route.rst
   * - r10
     - 3130a5c
     - global routing
     - -0.031 after the tree
     - not read
     - +0.049 (1,220 + 3,729 hold buffers)
     - 40,074 at iteration 5
     - not routed
     - not read
     - r10_spread_placement.rst
   * - r11
     - 3130a5c
     - own checks after the tree; global routing with overflow allowed
     - -0.031 (r10)
     - not read
     - -0.122 at ff, estimate (own check)
     - 40,074 at iteration 5 (r10)
     - not routed
     - not read
     - r11_first_pass_checks.rst
   * - r12
     - 3130a5c (r10 database), 0d13e00
     - global routing in scratch sessions
     - -0.031 (r10)
     - not read
     - not read
     - 9,133 at iteration 5, no clock rules
     - not routed
     - not read
     - r12_clock_rules.rst
   * - r13
     - 72b5b35
     - clock trees, global routing in scratch sessions
     - +0.005 after the tree (40%)
     - not read
     - +0.050 after repair
     - 9,271 (46%), 3,546 (40%), 3,915 (36%) at iteration 5
     - not routed
     - not read
     - r13_core_size.rst
   * - r14
     - bdf33d8
     - clock trees, own checks
     - +0.031 after the tree
     - not read
     - +0.162 at ss, no misses at tt and ff, estimate
     - 217 after 30 iterations
     - not routed
     - not read
     - r14_clock_tree.rst
   * - r15
     - b4a1301
     - GDS, whole sign-off
     - -9.520 (func, ss)
     - -1,536 (func, ss)
     - -1.626 (shift, ss)
     - 217 after 30 iterations
     - 36 router violations, 6 LVS shorts
     - 1.405 (standard cells)
     - r15_first_layout.rst
   * - r16a
     - aac795c to 8c69ea3
     - global routing, first attempt stopped at iteration 15, second at
       iteration 5 (two SRAM rows against the north edge, 46%)
     - +0.675 (placed, first attempt)
     - 0
     - not timed
     - 3,019 at iteration 15; second attempt 16,752 at iteration 5
     - not routed
     - 1.232 (standard cells)
     - r16a_floorplan_two_rows.rst
   * - r16b
     - cb37810 to 412bad4
     - global routing, stopped at iteration 15 (one turned SRAM row, 46%)
     - +0.489 (placed)
     - 0
     - not timed
     - 6,030 at iteration 15
     - not routed
     - 1.231 (standard cells)
     - r16b_floorplan_one_row.rst
   * - r16c
     - 536ce30, 2f53f3c
     - tree stage in scratch sessions
     - not read
     - not read
     - not read
     - none
     - none
     - none
     - r16c_clock_enables.rst
   * - r16d
     - 117c8d3, f9bc5f6
     - tree stage in scratch sessions
     - not read
     - not read
     - not read
     - 21,622 (two-row placement)
     - none
     - none
     - r16d_core_trunk.rst
   * - r16e
     - 0946f87
     - ECO on the r15 routed database, stopped in detailed routing
     - -7.859 (func, ss, old parasitics)
     - -958
     - +0.050 (all corners and modes, old parasitics)
     - none
     - DRT-1231 at 70% of the first iteration
     - none
     - r16e_eco_stage.rst
   * - r16f
     - 4802836
     - CI placement variant and two lanes
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
     - r16f_ci_time.rst
   * - r17
     - 3094eb5
     - GDS, whole sign-off (40% floorplan)
     - -5.579 (func, ss)
     - -4,020 (func, ss)
     - -0.949 (shift, ss)
     - 198 after 30 iterations
     - none after detailed routing; DRC not judged at landing
     - 1.552 (standard cells)
     - r17_second_layout.rst
   * - r18
     - 11cf096 to e00f1d0
     - global routing (one turned SRAM row, 46%, clean flow run)
     - -0.002 (after the tree, placement parasitics)
     - not read
     - +0.050 (after the tree, placement parasitics)
     - none at the end (102 at extra iteration 5)
     - not routed
     - not read
     - r16b_floorplan_one_row.rst
   * - r19
     - 90d700f, 945fe5a from global routing
     - GDS, sign-off stopped by memory after 23 checks (one turned SRAM row at the fixed 46% outline)
     - -0.969 (func, ss)
     - not read
     - -0.041 (shift, ff)
     - none (102 at extra iteration 5)
     - 980 router violations at the turned SRAMs' data pins; DRC not judged
     - 1.593 (standard cells)
     - r19_one_row_layout.rst
   * - r20
     - 6fdaa5f to placement, 3da855d from the tree
     - ``make signoff`` from a clean checkout: GDS and whole sign-off
     - -0.771 (func, ss)
     - -24.14 (func, ss)
     - met in both modes at the three corners
     - none
     - 991 router violations at the turned SRAMs' data pins
     - not read
     - r20_clean_checkout.rst
   * - r21
     - a3555f7 to placement, 72d0b81 tree, 267f4f6 global routing,
       df47c30 detailed routing
     - GDS; sign-off as ``--only`` runs over two sessions, every check but
       drc judged, own checks by hand (SRAM abstract from its layout, new
       machine)
     - -0.667 (func, ss; +0.164 on the global routes)
     - -12.57 (func, ss)
     - met in both modes at the three corners
     - none
     - 42 router violations (21 before the antenna pass), all at the SRAMs'
       port 1 tie nets; the sign-off's routing check 21; DRC not judged
     - 1.601 (standard cells, own hold-area check)
     - r21_sram_abstract.rst
   * - r22
     - acf13d5 to placement, 9835e2e tree, 0e169f0 global routing and
       after
     - GDS and whole sign-off (``make signoff``, ``--record``): SIGNOFF
       FAIL, routing, drc and lvs clean, open antenna, slack, clocks and
       electrical (taps of every row, both SRAM edges redrawn, slew
       repaired after the antennas, diodes placed without moving cells)
     - -0.639 (func, ss)
     - -6.93 (func, ss)
     - met in both modes at the three corners
     - none
     - no router violations, before and after the antenna pass (42
       antenna nets left); DRC clean (density not checked)
     - not read
     - r22_taps_slew.rst

   * - r23
     - r22's routed database; ECO stage of dfbad69 to a04748b
     - ECO round: repair session done, route session cut off by the
       machine's replacement (no routed result)
     - +0.113 (func, ss, the round's estimate; -0.585 before it)
     - -6.438 before the round
     - +0.053 (func and shift, ff, estimate)
     - not read
     - first route stopped by DRT-1231 at 40% of iteration 0
     - +908.4 um\ :sup:`2` in 307 cells
     - r23_eco_round.rst
   * - r24
     - a04748b, clean checkout, to the base GDS; ECO round on e7695d8
     - ``make signoff`` from a clean checkout with the ECO round: GDS with
       fill and whole sign-off with ``--record``: SIGNOFF FAIL, 23 pass,
       structure fails on the round's clk_port pin buffer, slack,
       electrical, antenna and clocks open; own scan shift check fails on
       the same fault
     - -0.155 (func, ss)
     - -0.654 (func, ss)
     - met in both modes at the three corners
     - none
     - no router violations; routing, drc (with density) and lvs pass
     - 1.609 (standard cells, own hold-area check)
     - r24_clean_checkout_eco.rst
   * - r25
     - f96ab5a, f73c533
     - mutants check (``--only lock,design,bench,mutants``) before and
       after the bench run ``scan_reset``; induction proofs of mutants 104
       and 107
     - none
     - none
     - none
     - none
     - none
     - none
     - r25_mutant_tests.rst
   * - r26
     - b6ef0cb to 24f9b4e, on r24's base layout
     - hand-off views and their check, the three corners, both modes
     - none
     - none
     - none
     - none
     - none
     - none
     - r26_timing_models.rst
   * - r27
     - f08cc6c, clean checkout under the project's parent folder
     - ``make signoff``, stopped in global routing after 38 minutes to take
       9dafe07 into one run
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - r28_trunk_repeater.rst
   * - r28
     - 9dafe07's flow/clock_trunk.tcl, on r24's placement
     - tree stage alone: a repeater on each of clk_core's root nets; root
       nets 392 to 197 fF, latest sink 4.556 to 4.764 ns on placement
       parasitics
     - not read
     - not read
     - +0.050 after the tree, placement parasitics
     - not routed
     - not routed
     - not read
     - r28_trunk_repeater.rst
   * - r29
     - 9dafe07, clean checkout; ECO round on 7156f83
     - detailed route of the base layout; ended by a machine stop in its
       antenna pass
     - +0.171 on the global routes
     - not read
     - +0.048 on the global routes
     - none
     - not read
     - not read
     - r29_trunk_repeater_layout.rst
   * - r30
     - 7156f83, clean checkout
     - ``make signoff`` to the end: SIGNOFF FAIL, 21 checks pass;
       ``clk_port_pin_tree`` open (routing, lvs, parasitics), 961 slew pins
     - -0.141
     - -0.940
     - +0.045 (ff)
     - none
     - none (drc passes)
     - 1.614
     - r30_clean_checkout_repeater.rst
   * - r31
     - c807589, ECO round alone on r30's base layout (copied build folder)
     - stopped in the route session after 10 minutes to take 28beca2
     - not read
     - not read
     - not read
     - not routed
     - not read
     - not read
     - r32_eco_wire_loads.rst
   * - r32
     - 28beca2, ECO round and sign-off alone on r30's base layout (copied
       build folder)
     - ``make signoff`` to the end: SIGNOFF FAIL, 24 checks pass; routing,
       lvs and parasitics pass; 77 slew pins at ss, 3 antenna nets
     - -0.104
     - -0.524
     - +0.049 (ff)
     - none
     - none (drc passes)
     - 1.615
     - r32_eco_wire_loads.rst
   * - r32b
     - 574508e, ECO round alone on r30's base layout (r32's clone)
     - stopped in its third antenna round once r33 had overtaken it
     - -0.186 on the round's estimate
     - -1.821 on the estimate
     - +0.051 (ff) on the estimate
     - none
     - not read
     - not read
     - r33_clean_checkout_sram_pins.rst
   * - r33
     - 574508e, clean checkout
     - ``make signoff`` to the end: SIGNOFF OPEN, 25 checks pass; open
       antenna (1 net), slack, electrical (11 slew pins), clocks
     - -0.107
     - -0.471
     - +0.051 (ff)
     - none
     - none (drc passes)
     - 1.615
     - r33_clean_checkout_sram_pins.rst
   * - r34
     - 7fb010c, ECO round and after on a copy of r33's build
     - stopped in the round's route session (iteration 9, 388 violations) once r34t had read 0.3 ns more
     - -0.212 on the round's estimate
     - -1.204 on the estimate
     - +0.051 (ff) on the estimate
     - none
     - not read
     - not read
     - r34_eco_skew_window.rst
   * - r34t
     - 64f66c8's eco.tcl, the round alone at 3 threads on r34's base layout (variant ecotest)
     - ECO database
     - +0.104 on the round's estimate
     - 0 on the estimate
     - +0.051 (ff) on the estimate
     - none
     - not read
     - not read
     - r34_eco_skew_window.rst
   * - r35
     - 64f66c8, ECO round and after on r34's copied build
     - ended in the round's route session (second attempt, 99 violations) when the machine was replaced; build folder lost
     - +0.104 on the round's estimate
     - 0 on the estimate
     - +0.051 (ff) on the estimate
     - none
     - not read
     - not read
     - r34_eco_skew_window.rst
   * - r36
     - b8325ef, clean checkout, new build folder
     - stopped in the ECO route session's first antenna round: 20 to 21 router violations at u_cfg_ram_hi's south-west corner after each attempt
     - +0.104 on the round's estimate
     - 0 on the estimate
     - +0.051 (ff) on the estimate
     - none
     - 21 router markers, not cleared
     - not read
     - r36_clean_checkout_route_stall.rst
   * - r37
     - d065f31, ECO round and after on r36's build folder (base layout of the clean checkout of b8325ef)
     - ``make signoff`` to the end: SIGNOFF OPEN, 25 checks pass; open antenna (1 net), slack, electrical (7 slew pins), clocks (clk_core's func port window)
     - -0.037
     - -0.037
     - +0.051 (ff) on the estimate
     - none
     - none (drc passes)
     - 1.616
     - r37_eco_r33_scope.rst
   * - r38
     - 8cb5e9d, base variant in a clone
     - detailed placement, and the grid analysis of OpenROAD on it
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - r38_grid_study.rst
   * - r39
     - a working-tree snapshot during the fault mends, new grid
     - detailed placement
     - -0.439 (ideal clocks, one crossing bit not yet in the SDC)
     - -0.44
     - not timed
     - not routed
     - not routed
     - not read
     - r38_grid_study.rst
   * - r40
     - db9eba3, clean checkout, new build folder
     - stopped in the global routing stage: setup -2.247 after the tree's repair (123 endpoints), global routing overflow 5,545 after 30 extra iterations
     - -4.917 at placement (ideal clocks), -2.247 after the tree
     - -273.09 at placement
     - +0.050 after the tree (flow's corners)
     - 5,545
     - not routed
     - not read
     - r40_clean_checkout_split_tables.rst
   * - r41
     - 228b7d3 after placement (r40's synthesis; floorplan and placement at 3 threads on the new SRAM order)
     - stopped for the landing in the detailed route of the ECO round (88,672 violations after its 0th iteration); no GDS of the round, no whole sign-off; power and ir pass on the base route (``--only power,ir -D stage=base``: VSS 1.64%, VDD 1.07%)
     - -0.179 on the routed layout before the ECO round (sign-off's extraction), +0.106 on the round's estimate
     - -0.972 before the round (the round's timing)
     - +0.041 (ff, shift) before the round, +0.055 (ff) on the estimate
     - none
     - 0 router violations after the base route
     - not read
     - r41_east_tables.rst
   * - r42
     - 1840077, clean checkout, new build folder
     - stopped in the global routing stage: its timing repair held at -2.626 (239 endpoints) from the 1,040th to the 1,110th iteration; overflow cleared after 5 extra iterations
     - -1.586 at placement (ideal clocks), -2.314 after the tree, -2.626 in global routing's repair
     - -23.80 at placement
     - +0.051 after the tree (flow's corners)
     - none
     - not routed
     - 4.027 (cells and SRAMs at the floorplan)
     - r42_clean_checkout_verdict_path.rst
   * - r43
     - 1840077, r42's synthesis and floorplan, placement at 3 threads
     - placement; the same figures as r42 to the last digit
     - -1.586 at placement
     - -23.80 at placement
     - not timed
     - not routed
     - not routed
     - 4.027
     - r42_clean_checkout_verdict_path.rst
   * - r44
     - 396c572, clean checkout, new build folder (placement at 4 threads, then ``make signoff NUM_CORES=14``)
     - the whole sign-off of the ECO round's layout (next session, same build folder): SIGNOFF FAIL, 24 checks pass, DRC and LVS among them; crossings failed on a register's flat name, antenna and clocks only on pending rows no longer needed; slack and electrical open on one net with three dead clones (``runs/signoff.csv``)
     - -0.267 (1 endpoint); +0.175 at placement (ideal clocks), -0.026 on the routed layout before the ECO round
     - -0.267
     - +0.053 (ff, func and shift)
     - none
     - none (sign-off ``routing`` and ``drc``)
     - 4.027 at the floorplan; 1.653 of standard cells after the ECO round (sign-off)
     - r44_verdict_register.rst
   * - r45
     - r44's ECO layout, read only
     - a study of clk_core's tree at ss with the sign-off's parasitics: 4.527 ns latest, 3.735 earliest, 4.34 ns of it cell delay over eight stages; a trunk proposal estimated at 3.37 ns
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not changed
     - r45_clk_core_stage_study.rst
   * - r46
     - r44's build folder: 3cd77cd (second ECO round), e9610c2 (third)
     - the second ECO round's layout, whole sign-off: SIGNOFF FAIL, 28 checks pass, electrical on one SRAM address pin; the third round's layout (one driver upsized), whole sign-off: SIGNOFF PASS, 29 checks pass (``runs/signoff.csv``); own clock check fails clk_core's insertion and skew
     - +0.230 (second and third rounds)
     - 0
     - +0.053 (ff, func and shift)
     - none
     - none (sign-off ``routing`` and ``drc``, both rounds)
     - 1.653 of standard cells (sign-off)
     - r46_eco2_eco3.rst
   * - r47
     - c568d3c's tree on r44's placement, read only; ``make cts`` and ``make grt`` at 3 threads
     - global route: clk_core at ss 3.446 ns latest, 0.414 ns skew in the global-route estimate (r44's tree 4.414 and 0.593)
     - +0.180 after global route (flow's corners)
     - not read
     - +0.057 after global route (flow's corners)
     - none after 6 extra iterations
     - not routed
     - not read
     - r47_h_tree_trunk_cts.rst
   * - r48
     - clean checkout of 44b191c, 43cf437 before the ECO rounds; ``make signoff NUM_CORES=14``
     - the H-tree routed to no violations; own clock check on the routed layout with the sign-off's parasitics: clk_core 3.632 ns latest, 0.572 ns skew at ss; the ECO rounds were running at the landing (see the record)
     - +0.180 after global route (flow's corners)
     - not read
     - +0.057 after global route (flow's corners); own hold check passes
     - none after 6 extra iterations
     - none after detailed route (router)
     - not read
     - r48_clean_checkout_h_tree.rst
   * - r49
     - clean checkout of cf8f308; ``make signoff NUM_CORES=14``
     - SIGNOFF PASS from a clean checkout (29 checks); the third ECO round routed the 456 reset nets to no violations; own clock check fails: clk_core 3.626 ns at ss, clk_port skew 1.076 ns, test clock 1.370 / 0.814 ns
     - +0.242
     - 0.000
     - +0.050 (ff)
     - none after 6 extra iterations
     - none (router, sign-off drc)
     - 1.641
     - r49_clean_checkout_eco3.rst
