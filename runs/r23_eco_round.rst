r23: the ECO round on r22's routed layout, cut off in its detailed route
========================================================================

r23 is the first run of the ECO stage of commit dfbad69 and its follow-ups
(14d485e to a04748b) on r22's routed database, in r22's build clone: the
repair session (``flow/eco.tcl``) on the sign-off's parasitics of r22, then
the route session (``flow/eco_route.tcl``). It decided the stage's repairs
and found two faults in the route session. Its machine was replaced while
its second route session ran, so it has no routed result, no GDS and no
sign-off; nothing after the repair session was measured.

The sign-off's extraction of r22 (``signoff run --only parasitics`` with
``-D stage=base``) gave the three SPEF files that the round reads.

Repair session
--------------

Figures are the session's own, with the sign-off's parasitics of r22 read
per corner; nets that the round splits or adds have no parasitics until the
layout is extracted again, so the figures after a repair are estimates.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - before
     - shift hold at ss, tt, ff +0.163, +0.097, +0.040 ns; func hold
       +0.238, +0.097, +0.040 ns; func setup at ss -0.585 ns (TNS
       -6.438; the sign-off read -0.639); 98 slew misses, no capacitance
       miss; 42 antenna nets
   * - clock pins
     - ``clkbuf_16`` at clk_core's pin, 5 um inside the core's top edge;
       ``clkbuf_1`` at clk_port's pin, 5 um inside its bottom edge. The port
       moves to a new net ``PORT_pin_input``; the routed net keeps its name
       and its parasitics, behind the buffer, and its SPEF capacitance goes
       back on as a load (the timer drops a net's wire when the file names
       the port as its driver)
   * - ``repair_design``
     - 53 slew nets, 3 cells resized, 4 buffers (the timer's count then read
       73 to 79, on the stale parasitics of split nets)
   * - ``repair_timing -setup`` (0.1 ns margin)
     - 34 endpoints, 33 cells upsized, 3 pin swaps, 1 clone; WNS +0.113 ns
       on the session's estimate
   * - ``port_repeaters``
     - two ``buf_12`` on ``scan_out[5]``'s 4.3 mm wire, one each 1,000 um
   * - hold, func and shift
     - 5 ``dlygate4sd3_1`` in func, none needed in shift; after: shift hold
       +0.163, +0.116, +0.053 ns, func +0.238, +0.116, +0.053 ns
   * - antennas on the incremental global routes
     - 45 pin violations, 293 diodes
   * - in all
     - 307 cells added (908.4 um\ :sup:`2`: 293 ``diode_2``, 2 ``buf_12``,
       5 ``dlygate4sd3_1``, 2 ``clkbuf_16``, 1 ``buf_6``, 1 ``clkbuf_2``,
       2 ``buf_4``, 1 ``clkbuf_1``), 31 resized; 132 nets changed, their 87
       wires destroyed. About 25 minutes

The first repair session stopped in its legalisation check with DPL-0033:
five ``conb_1`` ties of the SRAM wrappers stand closer to their neighbours
than the padding that the flow gives ``conb_1`` against npc.2, as they
were placed before that padding. The check now runs with the ties' padding
at zero and restores it after (commit b6ef0cb; the same before the fillers
in the route session, 7830eac).

Route session
-------------

The first route session's detailed route stopped in its first iteration,
at 40% with 793 violations, on::

    [ERROR DRT-1231] Pin u_registers\/guard_clear\[4\]$_DFF_PN0_/RESET_B does not have access point.

a pin of a net that the round did not touch. The session's retry destroys
the wires of the nets that such lines name and routes again; it did not
find the instance, since it looked up the name with the router's escapes.
The database keeps the name as printed, brackets' escapes included, which a
lookup in a session on the same database confirmed; the retry now tries the
printed name among others (a04748b). The second route session started with
the repaired database and was running when the machine was replaced.

Clock pins, measured on r22's placement
---------------------------------------

Measured in sessions on r22's placed database, in shift, with placement
parasitics and 400 port registers found by connectivity: the
``clkbuf_16`` at clk_core's pin brings its port registers 0.306 ns
earlier; a ``clkbuf_1`` at clk_port's pin makes its tree 0.42 ns later
(a ``clkdlybuf4s25_1`` 0.71 ns). With r22's sign-off figures that gives a
shift port window of about 0.84 ns (limit 1.2) and a clk_port insertion of
about 3.42 ns at ss (limit 3.5): an estimate, not a measurement.

What follows
------------

The clk_core pin buffer is part of the tree stage since 9458500 (instance
``clk_core_pin_buffer``); on a layout built with it the round finds the
buffer in place and adds only clk_port's. The round runs next in r24, a
``make signoff`` from a clean checkout.
