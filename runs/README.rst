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
