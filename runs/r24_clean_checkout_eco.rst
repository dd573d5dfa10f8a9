r24: make signoff from a clean checkout, with the ECO round
===========================================================

r24 is ``make signoff NUM_CORES=12`` in a fresh clone of a04748b with an
empty build folder, on a new machine: synthesis to the routed and filled
base layout, the sign-off's extraction of it, and the ECO round. It is the
first run whose tree has clk_core's pin buffer (9458500), and the first in
which the ECO round's route session ran to its end.

The clone was brought forward three times while the ECO round ran, each
time between two of its sessions, so that the base stages ran on a04748b
and the round on later commits:

.. list-table::
   :header-rows: 1

   * - Stages
     - Commit
   * - synthesis to the base GDS, the pre-ECO extraction
     - a04748b
   * - first repair session; route sessions one and two
     - f73c533 and 933b45a (the route's restarts, a bench run)
   * - second repair session and route session three
     - e7695d8

Each ``make`` that ran after a pull found every base stage's inputs
unchanged by content and went on from the round; ORFS merged the base GDS
again once on its own timestamps, with the same database.

Base flow
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis, floorplan
     - 2.6 and 0.6 minutes; 46.11% at the floorplan (3,987,393 um\ :sup:`2`
       of cells and SRAMs in a core of 5,094.96 x 1,697.28 um)
   * - placement
     - global placement 14.8 minutes, 22 minutes in all
   * - tree
     - 1,431 taps in 1,399 rows; clk_core 1,031 gates in 5,630 copies, 955
       free leaf buffers, 224 region taps, 947 cluster buffers; clk_port 112
       gates in 613 copies, 26 slice taps; 87 hold buffers; setup +0.069 ns
       and hold +0.050 ns at ss on placement parasitics; 4.5 minutes
   * - shift hold
     - -0.928 ns before, 940 hold buffers on 391 endpoints (r21: 928 from
       -0.707)
   * - global route
     - no overflow after 12 extra iterations (met1 53.9%, met4 13.1%),
       13.37 m; antennas 2,080 nets to 2 (12,677 diodes, 1,676 jumpers); the
       second repair 454 slew misses to 4 pins, setup -0.000 and hold +0.048
       ns at ss on the global routes; 17 minutes and 2 for the repair
   * - detailed route
     - no violations at the eighth iteration (100,768, 34,990, 30,942,
       2,659, 125, 25, 3, 3, 0); antenna pass 397 nets, 1,526 diodes with
       151,329 cells held, routed clean again (18,609 at iteration 0), 61
       nets still over a ratio (r22: 42); 36 minutes in all

The route stage took 36 minutes (r22: 89) on the same 12 threads.

Before the round
----------------

The repair session reads the sign-off's parasitics of the base layout
(``signoff run --only parasitics -D stage=base``). At ss with them,
functional setup is -0.736 ns (TNS -9.433), shift hold -0.048 ns at ss
(+0.035 at tt, +0.014 at ff), functional hold +0.086, +0.041 and +0.014 ns,
and 82 pins are over the slew limit. The worst slews are the scan outputs
(``scan_out[5]`` 3.996 ns, ``scan_out[3]`` 2.126, ``[4]`` 1.130, ``[2]``
1.044), the inputs of clk_core's two west half buffers (1.017 ns, on the
root net across half the die), four clock-gate enable buffers of one gate
(up to 0.895 ns), and nets behind ``buf_16`` wire buffers, among them SRAM
data inputs (up to 0.79 ns).

The round's route, kept wires
-----------------------------

The first route session (route sessions one and two were the same script)
kept every untouched net's wires. It stopped three times on DRT-1231, each
time on a pin of an untouched reset net, and its restart routed the pin's
net again::

    [ERROR DRT-1231] Pin u_registers\/pending\[83\]$_DFF_PN0_/RESET_B does not have access point
    [ERROR DRT-1231] Pin g_port\[7\].u_dispatcher\/g_queue\[1\].write_index\[0\]$_DFFE_PN0P_/RESET_B does not have access point

The third start ran its 20 iterations and stalled from the fourth on::

    iteration   0     1     2     3     4     5 ... 20
    violations  5698  3459  3342  3178  3165  3165 ... 3165

2,790 of the 3,165 were shorts, on met1 to met3 between x = 400 and 2,600 um
and y = 600 and 1,000 um, many at new diodes and at the repeaters of
``scan_out[5]``. With the 927 nets named in the report routed again from
their guides, the next route began at 12,851 and ended at 3,165 again. The
route session was stopped there. Every net has guides after the round's
incremental global route (139,080 of 139,080), so the route session now
routes every signal net from its guides, and its antenna rounds place
diodes on the router's wires with every cell held and route again, as the
route stage's antenna pass does (e7695d8).

The repair session ran again on e7695d8 with the drivers of slew misses
sized up (d362e50): repair_design left 54 of the 82 slew misses on the
session's estimate, sizing 25 of 34 drivers up left 18; the 9 drivers left
are ``buf_16`` and ``clkbuf_16`` on long wires.

The round on e7695d8
--------------------

The second repair session added 408 cells (1,441.4 um\ :sup:`2`: 370
``diode_2``, 12 ``buf_12`` port repeaters on ``scan_out[1]`` to
``scan_out[7]`` and ``host_tx_data[12]``, 19 ``dlygate4sd3_1``, clk_port's
``clkbuf_1`` and five buffers) and resized 42. Its estimates after the
repairs, with the split nets unextracted: functional setup +0.005 ns at ss
(the 0.1 ns margin was not reached, RSZ-0062), hold in func +0.203, +0.095
and +0.052 ns and in shift +0.069, +0.095 and +0.052 ns at ss, tt and ff,
21 pins over the slew limit.

The route session destroyed the wires of 138,868 nets and routed them from
their guides in 33 minutes to no violations; the two antenna rounds placed
552 and 49 diodes with every cell held and routed clean again, and 5 nets
were still over a ratio at no margin after them::

    iteration    0       1      2      3     4    5   6   7   8
    route        101009  36036  31855  3219  294  67  51  51  0
    antenna 1    10328   1721   1205   116   50   33  33  0
    antenna 2    640     46     28     0

Fillers (535,455) and metal fill followed: 120,973 shapes on met2, 284,029
on met3 and 776,598 on met4; ``density_fill`` found no area to fill on met1
(``Filling 0 areas``).

Sign-off
--------

``make signoff`` went on to the whole sign-off with ``--record`` on 12 jobs
at 16:51 and ended at 18:00 with SIGNOFF FAIL: 23 checks pass, structure
fails, antenna, slack, clocks and electrical are open; ``runs/signoff.csv``
is its record, copied from the build clone. The clone lay outside the project's folder, so the sign-off found
no lock to compare (``lock``: N/A); a later run should run where the lock
is. In the order the checks ended (time from the start):

.. list-table::
   :header-rows: 1

   * - Check
     - r24, the ECO round's layout
     - r22
   * - design, size, bench (17 items, ``scan_reset`` among them), equiv,
       coverage, power, gatesim (24 items), mutants, crossings, rtl,
       parasitics, corners, grid, macros, ir
     - pass
     - pass
   * - structure
     - fails 2 of 7 items: ``clk_port_pin_buffer.A`` undriven and two
       drivers on ``clk_port``: the round moved the port to a new net and
       left the tree on the net of the port's name, which the netlist gives
       the port (fixed in e904ef1, not yet in a run)
     - pass
   * - placement
     - pass: every cell on tapped wells after the round (20 min)
     - pass
   * - electrical
     - open: 38 pins over the slew limit at ss in both modes, none at tt
       and ff, none over a capacitance limit; worst the inputs of
       clk_core's west half buffers, 1.001 ns (33 min)
     - 98 at ss, 1 at tt and 1 at ff
   * - slack
     - open: functional setup -0.155 ns at ss, 11 of 59,416 endpoints,
       -0.654 ns in all, worst ``host_tx_ready`` to the clock-gate enable
       ``clk_core_gate_1944/GATE``; hold met in both modes at the three
       corners (33 min)
     - -0.639 ns, 23 endpoints, -6.93 ns
   * - antenna
     - open: 5 nets, such as ``net48075`` on met1 at a dispatcher
       register's D (688.86 against 400) and nets into SRAM ``din0`` pins
       on met4 (``net58800``, 16,774.53 against 10,459.16) (36 min)
     - 42 nets
   * - lvs
     - pass, with metal fill (43 min)
     - pass, without fill

The project's clock, hold, outline, chain and gray checks ran by hand on
the sign-off's parasitics of this layout (``scripts/physical_checks.sh``,
the command that ``make signoff`` runs after the sign-off):

.. list-table::
   :header-rows: 1

   * - Clock at ss
     - Insertion (ns)
     - Skew (ns)
     - r22
   * - clk_core
     - 4.730
     - 1.032
     - 4.859, 0.856
   * - clk_port
     - 3.361
     - 0.825
     - 2.997, 0.750
   * - clk_apb
     - 3.363
     - 0.194
     - 3.372, 0.197
   * - test clock, shift
     - 4.730
     - 2.217
     - 4.859, 2.612

At tt clk_core takes 2.660 ns (skew 0.590) and clk_port 1.881 (0.436), at
ff 1.717 (0.365) and 1.245 (0.271); the test clock's skew is 1.224 ns at tt
and 0.748 at ff. clk_core's latest sink is an SRAM clock pin
(``u_frame_buffer/u_buf_ram2/u_sram/clk0``), its earliest register 3.720
ns. Hold passes in both modes at the three corners with 1,192 hold cells,
11,913 um\ :sup:`2`, 0.74% of the standard-cell area. Outline, chains and
gray skew pass.

The trunk sets clk_core's insertion: at ss its root buffers drive 462 fF
(west) and 375 fF (east) of wire to the half buffers, whose inputs see
1.00 ns of slew, and each half buffer takes 1.2 to 1.46 ns into 400 to
463 fF. The pin buffer brought the trunk 0.13 ns earlier than r22's
(placement estimate: 0.30 ns).

Checks that ended later: exceptions, constrained, sdc and routing pass (the
routing check after 55 minutes, every item). clocks passes 15 of 16
items: the shift port window, which r22 missed by 0.436 ns, passes with the
round's ``clkbuf_1`` at clk_port's pin, and the one miss is clk_core's port
registers in func at ss, 0.530 ns against 0.5 (``u_host_port/ev_tx_frame``
at 4.483 ns, mean 3.953).

drc ended last, after 69 minutes, and passes every item, the kit's density
deck among them, on the layout with metal fill.

The own checks that ``make signoff`` runs after the sign-off then ran on
the final netlist: the physical checks with the figures above, the
four-state reset check passes (30 output bits known at 3,253 samples, 5,154
flops with reset known at the release), and the scan shift check fails on
the same netlist fault as structure::

    FAIL scan shift: net clk_port has two drivers: clk_port and clk_port_pin_buffer

The whole ``make signoff`` took 5 hours 20 minutes from 12:40, of which the
ECO round's three route sessions and its second repair took about 2 hours;
run once from one commit with the round as it now stands, r24's stage
times add up to about 4 hours 20 minutes.
