r34: the ECO round with SRAM pin buffers on every far input, long-net cuts, port-window delay cells and useful skew (stopped in its route)
=====================================================================================================================================

r34 is ``make signoff NUM_CORES=12`` in a clone of 7fb010c whose build
folder is a copy of r33's, so that only the ECO round and what follows it
run again (the stages are stamped by the content of their inputs, and the
base stages' inputs have not changed since r33). It was stopped in the
round's route session, at its ninth iteration with 388 violations, once a
trial of a different order of the round's steps (r34t below) read 0.3 ns
more setup slack. It decided that order.

What r33 left, read from its layout
-----------------------------------

The figures are from sessions of one corner at ss on r33's ECO database
with its sign-off parasitics (``openroad`` scripts under the build's cache
folder, not committed).

- Antenna and slew: ``net59067`` (the antenna net) runs about 850 um from
  the wire buffer ``wire59068`` (buf_16) to ``u_cfg_ram_hi`` ``din0[18]``
  with no other sink; ``din0[16]`` (0.852 ns) is 770 um from ``wire59067``,
  and ``place42296/A`` (0.803 ns) 930 um from ``place42297``. All three are
  base nets that the round's route session routed again. In r33's layout
  1,449 signal nets reach farther than 500 um from their driver and 748
  farther than 800 um; 332 of those over 500 um have a sink over 0.55 ns
  and 173 a sink over 0.6 ns.
- Setup: the misses are the enables of clock gates at ``clk_core``'s west
  half (``_146671_``, ``clk_core_gate_1359``, ``1944`` to ``1946``) and
  ``u_host_port/host_tx_data`` registers. The worst, from
  ``u_policer/header_stamp[1]`` clocked at 4.73 ns through the east half,
  crosses the die on six buf_16 wire buffers to a gate clocked at 3.61 ns.
  The registers below these gates launch with 2.7 to 10.9 ns to spare.
- Shift port window: the sign-off's earliest port register,
  ``g_port[6].u_rmii_tx/txd[0]``, 2.582 ns at ss, is 2.711 ns as the
  latest arrival in a session of that corner alone; the sign-off judges it
  with the early derate.

What 7fb010c changes in the round (``flow/eco_util.tcl``, ``flow/eco.mk``)
----------------------------------------------------------------------------

- ``sram_pin_buffers`` takes every net with an SRAM input
  (``sram_input_nets``), not only the round's own.
- ``slow_long_nets``: base nets longer than 500 um with a sink over
  0.55 ns at ss (``ECO_SLOW_NET_SLEW``) are cut in the first round of
  ``cap_new_nets``.
- ``port_window_cells``: in shift, each port register whose latest
  arrival lies more than the window less the margin (1.2 - 0.4 ns) before
  the mean gets a delay cell at its clock pin, the shortest of clkbuf_1 and
  clkdlybuf4s15, s18, s25 and s50 that brings it inside. Port registers are
  traced in the database from each non-clock input and to each output
  through combinational cells; inputs that reach more than 256 registers
  (the resets, ``scan_en``, ``test_mode``) are left out. 372 registers
  against the sign-off's 352.
- ``useful_skew``: each register or clock gate whose input is still under
  +0.1 ns (``ECO_SKEW_TARGET``) after the setup repair gets a delay cell at
  its clock pin when the paths that it launches (for a gate, those of the
  registers below it) keep +0.1 ns with it.

A first try at 06cb376 read the earliest arrival over the three corners,
the fast corner's, and put a cell on every APB port register; it was
stopped in the round and 7fb010c judges by the latest arrival with the
early derate in the margin.

The round
---------

From the round's log (``6_0_eco.log``), at ss in the round's own timing:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - Note
   * - before
     - -0.579
     - as in r33
   * - port window
     - (shift)
     - 26 cells, 372 port registers, mean 3.929 ns, earliest 2.842 to 3.131
   * - SRAM pins, long nets
     - 
     - 446 SRAM pin buffers, 390 base nets and 47 new nets cut
   * - setup repair
     - -0.381
     - r33: -0.128
   * - useful skew
     - +0.057
     - 41 cells
   * - after the hold repairs, parasitics read again
     - -0.070
     - 
   * - after the second split
     - -0.212
     - r33's round ended at -0.186

1,344 cells added (13,482 um\ :sup:`2`), 548 resized. The skew cells'
slack was lost in two steps: reading the parasitics again gives the nets
that the round edited their parasitics back (until then the timer sees
them without wire), and the second split moved loads on the skewed paths.

r34t: the order of 64f66c8
--------------------------

The same round with ``useful_skew`` moved to the end, after the second
split and the port repeaters, on the parasitics read again and followed by
the hold repairs of both modes and a final reading, ran as the variant
``ecotest`` at 3 threads on the same base layout: -0.445 ns before the
skew, 73 skew cells, and +0.104 ns at ss with hold +0.051 ns at ff and 13
slew pins in the round's final timing. r35 runs that order.

The timer's worst slack
-----------------------

After the skew cells, the timer's ``worst_slack`` reads -10.2 ns at ss in
both the trial on r33's layout and r34t, while ``find_timing_paths`` and
``report_checks`` find no path end under +0.069 ns. ``worst_slack_vertex``
names an antenna diode's pin (``ANTENNA_9591/DIODE``), whose own slack
reads infinite: no path ends there, and the figure is not a path's. The
round's reports use ``worst_slack_scene``, which gave +0.104 ns in r34t.
What sets the -10.2 ns was not found; r35's sign-off is read for any
path that it might stand for.

r35: the order of 64f66c8 in a full run, ended by a machine restart
---------------------------------------------------------------------

r35 was ``make signoff NUM_CORES=12`` in r34's clone, pulled to 64f66c8,
on the same copied build folder, so that the ECO round and what follows it
ran again. Its round repeated r34t's figures (73 skew cells, +0.104 ns at
ss in the round's final timing): the round is deterministic at a fixed
thread count. Its route session's first attempt ran 1,903 s and left 14
nets in the router's violations; the session destroyed their wires and
was in its second attempt (99 violations) when the machine was replaced,
which ended the run and took its build folder with it. Nothing of r35 past
the round's log was read, and no sign-off ran on it. The next run (r36)
starts from a clean checkout, since no build folder was left to copy.
