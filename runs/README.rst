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
