Integration
===========

washboard-tts is hardened as one flat block, ``washboard_tts``, placed in the
strip between the port block on the south and the host complex on the north.
This document gives what the chip level needs to place, power, clock and
time it. The figures of the current layout are in the README with the run
that made them.

Outline and pins
----------------

The outline is 3:1, with the long edges north and south. Every signal pin is
on met2 (north and south edges) or met3 (west edge). Signals inside the block
use met1 to met4, and met5 carries only the supply.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - south
     - ``rmii_*`` of port *i* under its slice, ports 0 to 7 from west to east;
       ``clk_port`` and ``rst_port_n`` in the middle
   * - north, west part
     - ``host_rx_*``, ``host_tx_*``, ``host_irq``
   * - north, middle
     - ``clk_core``, ``rst_core_n``
   * - north, east part
     - ``apb_*``, ``clk_apb``, ``rst_apb_n``
   * - west
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``

Drivers and loads
-----------------

The block is timed with every input driven by a ``sky130_fd_sc_hd__buf_4``
and every output loaded with 10 fF. A driver of the chip level that is weaker,
or a load that is larger, moves the port budgets below and must be timed at
the chip level.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max
     - Output delay, min and max
   * - ``rmii_*``
     - ``clk_port``
     - 0.3 and 8 ns
     - 0.3 and 8 ns
   * - ``host_*``
     - ``clk_core``
     - 0.3 and 6 ns
     - 0.3 and 6 ns
   * - ``apb_*``
     - ``clk_apb``
     - 0.3 and 12 ns
     - 0.3 and 12 ns

Port delays count from the mean arrival of the clock at the block's port
registers, so the chip level sees the block's clock insertion delay added to
these budgets. Every output comes from a register and every input goes to a
register through at most shallow logic, so no path runs from an input to an
output.

Supply
------

The supply nets are ``VDD`` and ``VSS``. Their pins are the met5 straps,
which run across the whole width of the block and continue the chip's met5
grid. The block's IR drop is held to 3% of the supply with the supply taken at
the west and east ends of the straps only and every SRAM drawing 8 mW. The
chip grid that feeds those ends adds its own drop, so the chip level must
share the 3% between the two.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion budget at ss, tt, ff
     - Skew
   * - ``clk_core``
     - 13.333 ns
     - 3.0, 1.9, 1.4 ns
     - 0.6 ns
   * - ``clk_port``
     - 20 ns
     - 3.5 ns at most
     - 0.6 ns
   * - ``clk_apb``
     - 25 ns
     - 3.5 ns at most
     - 0.6 ns

The three clocks are asynchronous to each other, and every path between them
is bounded inside the block. In scan shift one 25 MHz test clock drives all
three clock pins together.

Resets and start-up
-------------------

Each reset is asserted asynchronously and may be released in any order. The
port crossings start when both ``rst_core_n`` and ``rst_port_n`` are high, and
the APB handshake when both ``rst_core_n`` and ``rst_apb_n`` are high. After
``rst_core_n`` rises, the flow state is cleared in 512 core cycles, during
which the ports and table accesses wait. The host then writes the flow
configuration, the schedule and the registers, and sets CONTROL and
PORT_ENABLE. In functional use ``test_mode`` and ``scan_en`` are held low.

Scan test
---------

Every register is a scan flop, in eight chains from ``scan_in[c]`` to
``scan_out[c]``. Each chain holds 3,309 or 3,310 registers and one or two
lockup latches, which add no shift cycle of their own because they are open
while the launching clock is low.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Value in shift
   * - ``test_mode``
     - 1, which bypasses the reset synchronizers
   * - ``scan_en``
     - 1, which selects the scan data of every register and opens every
       clock gate
   * - ``rst_core_n``, ``rst_port_n``, ``rst_apb_n``
     - 1
   * - ``clk_core``, ``clk_port``, ``clk_apb``
     - one 25 MHz test clock on all three pins

A pattern is shifted in for 3,310 cycles and out while the next one goes in.
The ten SRAMs are not in the chains, and their outputs are captured only
through the registers beside them.

Views
-----

``make handoff`` writes the views of the final layout to ``build/flow/handoff``
after the whole sign-off has run, since the parasitics are the sign-off's own.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``washboard_tts.gds``
     - the layout, with the SRAMs' GDS merged in
   * - ``washboard_tts.v``
     - the final netlist, with scan, clock trees, hold and antenna cells
   * - ``washboard_tts.lef``
     - the abstract, with obstructions on the layers used inside
   * - ``washboard_tts_CORNER.lib``
     - a timing model for each of ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95, each written in a session with that corner alone
   * - ``washboard_tts_CORNER.spef``
     - the extracted parasitics of each corner
   * - ``func.sdc``, ``func_scan.sdc``, ``shift.sdc``
     - the constraints of the functional and the shift mode

The timing models include the block's clock insertion delay in their arcs,
and carry no source latency.
