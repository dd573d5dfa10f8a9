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
