r06 Mutants after the bench was widened
=======================================

The bench of r03 reached PCF, TT and RC traffic through only a few egress
ports, so most surviving mutants sat in one copy of a replicated unit. Its
runs now send PCFs with a transparent clock and a permanence wait to all eight
ports, put a TT point on the ports whose launch and length logic were not
reached, bursts of runt frames on every port with exact error counts, a flow
with six windows whose search wraps, a newer TT frame committed while the
older is still on the wire, and a table access cut by an APB reset. Every new
check takes its expected result from the interface document or the plan.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 120 s
   PASS  mutants      2 of 2 items passed, 725 s
     note: survivor 13 (all): rtl/guardian.sv:25: u_guardian.ev_block is never reset
     note: survivor 104 (control): rtl/dispatcher.sv:919: 'read_state == READ_WRITE
       && !read_stop && !txf_full' inverted as the condition of 'if (...)', in the
       logic of g_port[5].u_dispatcher.txf_wr_data
     note: survivor 107 (control): rtl/dispatcher.sv:543: g_port[2].u_dispatcher.
       permanence_wanted stuck at 0 in '!permanence_wanted', in the logic of
       g_port[2].u_dispatcher.sweep_start

.. list-table::
   :header-rows: 1

   * - Draw
     - r03
     - r06
     - Bar
   * - all modules
     - 19 of 30
     - 29 of 30
     - 26 of 30
   * - control logic
     - 12 of 20
     - 18 of 20
     - 14 of 20

The nine runs take 12.9 s of simulation together. The three survivors are
listed as weaknesses, not proved equivalent: by reading, 13 differs only in
the first cycle of a reset while the register file is held in reset too, 104
writes back an unchanged value at each FIFO write, and 107 changes only a load
of a distance that is always loaded again before it is used. The catches of
mutants 0 and 8 rest on stimulus timed to the present latencies (a PCF 82
cycles ahead of a dispatch point, PCF headers a few cycles before the RC scan
visits), so an RTL change that moves those latencies can make them survive
again while every run still passes.
