r29: make signoff with the trunk repeater, ended by a machine stop
==================================================================

r29 was ``make signoff NUM_CORES=12`` in a fresh clone of 9dafe07 under
the project's parent folder, with an empty build folder. It was the first
layout with the repeater on clk_core's root nets (r28). Its clone was
brought forward to 7156f83 before the ECO round began; the commits between
changed only the ECO round's scripts, the runs folder and a probe script,
so the base stages' inputs were unchanged by content and the base layout
was 9dafe07's.

The machine it ran on was shut down about 1 hour 50 minutes into the run,
in the antenna pass of the base detailed route. Its build folder was on
that machine and is gone; the figures below were read from its logs while
it ran. It decided no sign-off figure; r30 repeats it from one commit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (ss_100C_1v60, func)
   * - tree
     - setup +0.049 ns, hold +0.050 ns on placement parasitics (r24:
       +0.069, +0.050)
   * - global route
     - no overflow (met1 53.85%, met4 13.01%), 13.37 m; the second repair
       490 slew misses to 2 pins (r24: 454 to 4); setup +0.171 ns and hold
       +0.048 ns on the global routes (r24: -0.000, +0.048)
   * - detailed route
     - no violations after about 27 minutes; the antenna pass had begun
       with 407 nets (r24: 397) when the machine stopped

What it showed: with the repeater the global route still closes without
overflow and with the same wire length, and setup on the global routes
is 0.17 ns better than r24's. The setup gain is on the global routes'
parasitics, not the sign-off's.
