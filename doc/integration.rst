Integration
===========

washboard-tts is hardened as one flat block, ``washboard_tts``, placed in the
strip between the port block on the south and the host complex on the north.
It takes three asynchronous clocks, one supply and a scan test mode, and
holds ten SRAMs.

The block is laid out on the one-row floorplan at its fixed outline of
5,115.20 x 1,719.04 um since run r19. The signed-off layout is r49, on the
SRAM order of 228b7d3 (buffer SRAMs in the three western pairs, the flow
tables' four at the east end), made from a clean checkout by the flow of
cf8f308, with the clk_core H-tree of inverters, through three ECO rounds:
its whole sign-off gave SIGNOFF PASS. Its clock trees miss the project's
own clock check on clk_core's insertion and on the skew of clk_port and
the test clock (see the README), so a top balanced to its insertion
delays may change with a later layout. The supply figures, the clock
insertion delays and the timing models' check below are r49's, from that
sign-off and the project's own checks with its parasitics, where a
section does not name another run. The pin table (``make pin-table``), the hold
report in ``doc/hold_report.rst`` (``make hold-report``) and the scan chain
table (``make chain-table``) are generated and never edited by hand; each
names the run it was written from, r49 for all three. Figures marked r15
come from the first full layout on the old 40% floorplan and are kept until
they are measured again.

Outline and pins
----------------

The block is a rectangle with its long edges north and south. Each interface
has its own edge, and every signal pin starts at the die edge.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Edge
     - Layer
     - Pins
   * - south
     - met2
     - ``rmii_*`` of port *i* under its slice, ports 0 to 7 from west to
       east, with ``clk_port`` and ``rst_port_n`` in the middle
   * - north
     - met2
     - ``host_*`` west of the SRAMs, ``clk_core`` and ``rst_core_n`` in the
       middle, ``apb_*``, ``clk_apb`` and ``rst_apb_n`` east of the SRAMs
   * - west
     - met3
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``
   * - whole width
     - met5
     - ``VDD`` and ``VSS``, the supply straps

.. include:: pins.rst

Clocks
------

The three functional clocks are asynchronous to each other, and every path
between them is bounded inside the block. The block's clock trees start at
its clock pins, so the chip's tree must deliver each clock to the pin early
by the block's insertion delay, to balance the block's registers against the
chip's. The insertion delays are those of the timing models, from the pin to
the earliest and the latest sink, rising edge, from the project's clock
check on r49's layout, with the sign-off's extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 24 22

   * - Clock
     - Period
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk_core``
     - 13.333 ns
     - 3.05 to 3.63 ns
     - 1.76 to 2.08 ns
     - 1.18 to 1.38 ns
   * - ``clk_port``
     - 20 ns
     - 2.26 to 3.33 ns
     - 1.27 to 1.86 ns
     - 0.86 to 1.22 ns
   * - ``clk_apb``
     - 25 ns
     - 3.17 to 3.36 ns
     - 1.78 to 1.86 ns
     - 1.19 to 1.24 ns

The specification's budget is an insertion delay of at most 3.0 ns at ss,
1.9 ns at tt and 1.4 ns at ff, with a skew within 0.6 ns, against a limit of
3.5 ns. The r49 trees miss the budget on ``clk_core``, ``clk_port`` and
``clk_apb`` at ss and on ``clk_core`` at tt, the limit on ``clk_core`` at ss
(3.63 ns), and the skew limit on ``clk_port`` at ss (1.08 ns, its earliest
sink a scan
lockup latch); a top balanced to them may change with a later layout.

In scan shift one 25 MHz test clock (40 ns) drives all three clock pins
together, and the block times its shift paths with the three pins in phase.
The chains pass from ``clk_port`` registers to ``clk_core`` registers and,
in one chain, through ``clk_apb`` registers, so a skew between the pins at
the chip level adds to the block's own.

Port budgets
------------

Each input is timed as driven by a ``sky130_fd_sc_hd__buf_4`` and each output
as loaded with 10 fF. A weaker driver or a larger load at the chip level
moves the budgets below, and must then be timed at the chip level. Port
delays count from the mean arrival of the port's clock at the block's
registers, so at the pins the chip sees each budget shifted by the mean
insertion delay of that clock.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Ports
     - Mode
     - Clock
     - Input delay, min and max
     - Output delay, min and max
     - Uncertainty, hold and setup
   * - ``rmii_*``
     - func
     - ``clk_port``
     - 0.3 and 8.0 ns
     - 0.3 and 8.0 ns
     - 0.05 and 0.6 ns
   * - ``host_*``
     - func
     - ``clk_core``
     - 0.3 and 6.0 ns
     - 0.3 and 6.0 ns
     - 0.05 and 0.4 ns
   * - ``apb_*``
     - func
     - ``clk_apb``
     - 0.3 and 12.0 ns
     - 0.3 and 12.0 ns
     - 0.05 and 0.75 ns
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - ``clk_core``
     - 0.3 and 0.3 ns
     - 0.3 and 0.3 ns
     - 0.05 and 0.4 ns
   * - every port but the clocks
     - shift
     - ``clk_test``
     - 0.3 and 0.3 ns
     - 0.3 and 0.3 ns
     - 0.05 and 1.2 ns

In functional use ``test_mode`` and ``scan_en`` are held low, and the reset
inputs are bounded to their synchronizers by a maximum delay of 10 ns
without a hold check. ``scan_in`` is timed against ``clk_port`` in both
modes, since every chain starts among the ``clk_port`` registers. Every output comes from a register, and every input
reaches a register through shallow logic, so no path runs from an input to
an output.

Resets
------

Each reset is active low, asserted asynchronously and released through a
two-flop synchronizer in its own clock, and the resets may be released in
any order.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect when asserted alone
   * - ``rst_core_n``
     - Clears the core, its queues and counters, and both ends of the port
       FIFOs. Buffered frames are lost, ``host_rx_ready`` and
       ``host_tx_valid`` fall, and APB accesses end with ``apb_pslverr``.
       After release the flow state is cleared over 512 core cycles.
   * - ``rst_port_n``
     - Resets the receivers, transmitters and FIFOs of all eight ports at
       both ends. Frames in flight are cut and counted, and the core, the
       host streams and APB go on.
   * - ``rst_apb_n``
     - Resets the APB slave and its handshake into the core. A staged
       flow-entry low word is lost, and the core goes on.

The port crossings start when both ``rst_core_n`` and ``rst_port_n`` are
high, and the APB handshake when both ``rst_core_n`` and ``rst_apb_n`` are
high. In shift the three resets are held high and ``test_mode`` bypasses the
synchronizers.

Scan test
---------

Every register is a scan flop, in eight chains from ``scan_in[c]`` to
``scan_out[c]``. Each chain starts with ``clk_port`` registers and ends with
``clk_core`` registers. A ``dlxtn`` lockup latch stands wherever a chain
passes from one clock tree to another. It is open while the launching clock
is low, so it adds no shift cycle.

.. include:: scan_chains.rst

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

The ten SRAMs are not in the chains, and their outputs are captured only
through the registers beside them.

Supply
------

The supply nets are ``VDD`` and ``VSS``. Their pins are met5 straps 10 um
wide across the whole width of the block, 17 for each net at a pitch of
100 um, the two nets alternating every 50 um, and one more 3.2 um strap a net
on the SRAM rings (positions in the strap table above). They continue the chip's met5 grid. Every SRAM's supply pins are
joined to the straps that cross it.

The block is fed at both ends of every strap, 36 points a net on its west
and east edges. The sign-off's power figure of r49's layout is 186.7 mW at tt_025C_1v80, about 104 mA at 1.8 V (r41 before its
ECO round: 187.9 mW, 100.9 mW of it in the SRAMs and 62.3 mW in the clock
nets). With the supply held ideal at those points, its static drop is
19.2 mV on VDD (1.07%) and 29.6 mV on VSS (1.64%), both worst at
``u_buf_ram4``. On the 3.2 um straps of r19 it was 34.2 mV (1.90%) and
46.7 mV (2.60%) at r15's 164.7 mW. Turned, each SRAM's ring is fed from one
strap a net on one side (``doc/plan.rst``, Power), which the higher drop on
VSS shows.

The block's drop adds to the chip grid's. Of the 3% allowed in all, the plan
gives the block 2% (36 mV) and the chip grid 1% (18 mV). On the 10 um straps
r49 keeps within its share on both rails (the sign-off's ``ir`` check at
2%), and leaves the chip grid at least 1% (18 mV) at that current, 1.36%
(24.4 mV) on VSS and 1.93% (34.8 mV) on VDD.

SRAMs
-----

The block holds ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x
416.54 um in R0), turned a quarter in one row along the north edge (R90 and
MXR90 in mirrored pairs), the data pins of port 0 facing each pair's shared
channel and its address and control pins facing south. The six buffer SRAMs
take the three western pairs, and the configuration pair and the schedule
and state pair the two eastern ones.
Port 1, the read port, is tied off inside the block: ``csb1`` is held high
by a tie cell, ``clk1`` and ``addr1`` are held low, and ``dout1`` is left
open. None of their pins reaches the block's boundary. The SRAMs have only a
typical Liberty view, which the block times at every corner with a derate of
15% instead of 5%.

Keep-outs and antennas
----------------------

The abstract obstructs met1 to met4 over the whole outline, and met5 between
the supply straps, so the chip routes nothing over the block and joins the
straps only. Chip cells stay outside the outline, and every signal pin is
reached from outside on its own layer.

The abstract gives an ``ANTENNAGATEAREA`` for every input, the gate area
that the pin's net reaches inside the block, and an ``ANTENNADIFFAREA`` for
every output, its driver's. The exceptions are the inputs that reach no gate
(``apb_paddr[1:0]`` and ``host_rx_keep[0]``, which the design does not read)
and the constant output ``host_tx_keep[0]``, whose tie cell has no diffusion
area in its view. The metal area inside the block on each pin's net is not
given, so the chip's antenna check counts only its own wire into a pin.

Views
-----

``make handoff`` writes the views of the final layout to
``build/flow/handoff``. It needs the whole sign-off to have run, since the
parasitics are the sign-off's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``washboard_tts.gds``
     - the layout, with the SRAMs' GDS merged in and pin labels on the pin
       layers
   * - ``washboard_tts.v``
     - the final netlist without supply pins and without cells that have
       no signal pin
   * - ``washboard_tts.pwr.v``
     - the final netlist with supply pins, taps included and fill left out,
       for LVS
   * - ``washboard_tts.lef``
     - the abstract, with pins, obstructions and antenna areas
   * - ``washboard_tts_func_CORNER.lib``, ``washboard_tts_shift_CORNER.lib``
     - the late timing model of each mode at ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95, for setup
   * - ``washboard_tts_func_CORNER_early.lib``,
       ``washboard_tts_shift_CORNER_early.lib``
     - the early timing model of each mode and corner, for hold
   * - ``washboard_tts_CORNER.spef``
     - the extracted parasitics of each corner
   * - ``func.sdc``, ``func_scan.sdc``, ``shift.sdc``
     - the block's constraints of both modes, as the block is timed

Each model is written by ``flow/handoff.tcl`` in an OpenROAD session with
that corner alone, since with several corners loaded the fast model gets the
slow corner's clock-to-output. The session reads the sign-off's parasitics
ahead of the constraints, and the constraints from a copy without
``set_driving_cell``, because ``write_timing_model`` counts the input
driver's delay into every arc and the chip counts its own driver again. The
output load of the constraints is left out for the same reason.

``write_timing_model`` takes no derate into the model. The session records
the constraints' derates instead of setting them, writes the block's delays
to SDF, scales each cell and net delay by its early and late derate (0.95
and 1.05, the SRAMs 0.85 and 1.15) and reads the scaled delays back before
the model is written. The library's setup and hold times are not scaled.
The model is written twice. The late model has the late delays and is meant
for setup. The early model has the same input arcs and clock-to-output arcs
from the early delays, and is meant for hold. A chip reads them with
``read_liberty -max`` and ``read_liberty -min``. Because the model already
carries the block's derates, the chip must hold the model cell at a derate
of 1.0 (``set_timing_derate -early -cell_delay 1.0`` and ``-late`` on
``*/washboard_tts``) while its global derates apply to its own cells.

Two further sessions time the block with its own constraints, one with the
10 fF output load and one without, and their port timing goes into the
model:

- Each input of the model session takes the rising and falling edge that
  its ``buf_4`` gives it in the block, since the model's input arcs are
  scalars that hold for one edge.
- Each output's delay tables are tilted about the pin's own capacitance so
  that the delay moves from no load to 10 fF as the block's arrival does.
  ``write_timing_model`` lets the delay follow the load through the
  driver's table alone, which leaves out the resistance of the wire between
  the driver and the pin. The transition tables stay the driver's.

In shift one test clock drives the three clock pins. ``write_timing_model``
relates each arc to every pin of its clock, so the session splits the test
clock into one clock a pin with the same waveform, and each arc is related
to the pin whose tree it uses. The model carries the block's insertion delay
in clock tree arcs, which count only on a propagated clock. The supply pins
are ``pg_pin`` entries at the corner's voltage.

The abstract is written by ``flow/handoff_abstract.tcl`` with
``write_abstract_lef -bloat_occupied_layers``, which gives the pins and a
full obstruction on every layer. The script then adds the antenna areas from
the cells' LEF and replaces the met5 obstruction by the bands between the
straps. The same session writes both netlists.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Builds
   * - ``make handoff``
     - every view above
   * - ``make views-check``
     - the check of the views, with ``SELFTEST=1`` also its run on bad views
   * - ``make hold-report``
     - ``doc/hold_report.rst``, hold by corner and mode with the hold cells
   * - ``make pin-table``
     - ``doc/pins.rst``, the outline, pins and straps of this document
   * - ``make chain-table``
     - ``doc/scan_chains.rst``, the scan chains of this document, from the
       chain check's trace of the final database

Each takes ``BUILD`` for the flow's folder and ``NUM_CORES`` for its
threads. ``RUN`` names the run in the generated files.

Checking the views
------------------

``scripts/check_views.py`` reads the views back and compares them with the
layout and with the block's own timing.

The abstract is checked against the GDS and the floorplan. Every pin of the
abstract must have a label of its name in the GDS on its layer, inside its
shape, and a pin shape covering it. Every GDS label must be a pin of the
abstract. Each signal pin must lie on the edge and layer of its interface,
as in the table at the top, and the supply pins on met5 alone with straps
across the whole width. The abstract must obstruct met1 to met4 over the
outline and must not obstruct the straps. The GDS must have the outline of
the abstract and hold the ten SRAMs with their layout merged in. Both
netlists and every model must have exactly the pins of the abstract, with
the same directions.

Each model is then read beside the abstract at a small top level, a wrapper
that instantiates ``washboard_tts`` and brings every port out, and timed in
OpenSTA with the late model for max and the early model for min. The flat
block is timed with the sign-off's parasitics of the same corner and the
same constraints. For each port the worst setup and hold slack of the flat
block is compared with that of the wrapper. The wrapper's clocks have the
block's periods and uncertainties and are propagated, its inputs have the
same driver and its outputs the same load, and each port delay is the one
that puts the port at the same time from the clock edge as in the flat
block, where the budget counts from the registers' mean clock arrival. The
block's global derates apply to the wrapper's drivers, and the model cell is
held at 1.0 as a chip must hold it.

An output's slacks must agree within 0.02 ns, which covers the
interpolation of the model's tables between their load points, the rounding
of the model's values and the pin's wire taken as one load. An input's
slacks must agree within 0.02 ns plus half of the port's transition in the
flat block. That allowance was derived for input arcs taken with an ideal
edge at the pin, since a sky130hd cell's delay moves by 0.33 to 0.48 of its
input transition at ss. The arcs now hold for the block's own edge, and what
is left at an input is the port's wire, which the two timings treat
differently. The flat block, with the ``buf_4`` as the port's driving cell,
times the driver into the net and shows no delay on the wire behind it. The
model session sets the edge at the pin and times the wire
from there, with its RC delay, and the wrapper's ``buf_4`` then drives the
model pin's capacitance as one load. An allowance of its own for this
difference has not been derived, and the allowance for the ideal edge is
kept. A larger difference means that the model does not stand for the block.

Ports without a path in a mode (the reset inputs in functional use, the test
inputs held by case analysis, and the unread inputs) and the reset inputs'
maximum-delay exceptions are listed by the check and not compared. The
shift models are compared as the functional ones.

The abstract's obstructions and antenna areas, the SPEF files and the
copied constraints are not compared with anything else, the GDS is not run
through DRC or LVS here (it is the file that the sign-off judges), and the
models' transition and capacitance limits and their clock tree arcs are
judged only through the slacks. No port check depends on an output's
transition, so the output transition tables are not judged.

The check's self-test (``SELFTEST=1``) runs it again on the bad views of
``tests/cases/bad_views.py`` at ss in func, and every one of these must
fail:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bad view
     - Failure expected
   * - ``scan_in[0]`` moved to the south edge on met2
     - the pin's edge, and no GDS label on met2
   * - ``apb_pwrite`` without ``ANTENNAGATEAREA``
     - the missing antenna area
   * - 0.5 ns added to the setup arc of ``apb_psel``
     - its setup slack, about 0.5 ns below the flat block's
   * - the late model given as the early one
     - the hold slack of ``host_tx_valid``, among every output's

Results on r49
~~~~~~~~~~~~~~

``make handoff`` and ``make views-check`` ran on r49's signed-off layout,
with the sign-off's extraction of it. The check of the abstract, the GDS
and the netlists passes (244 signal pins on the outline, 18 met5 straps a
net, obstructions on every layer, 246 pin labels, the ten SRAMs merged),
and every model passes: 464 port checks of each mode at each corner, none
outside its tolerance. Each model is written in a session of its own, one
corner and one mode loaded.

.. list-table::
   :header-rows: 1

   * - Corner
     - Outside of 464, func and shift
     - Inputs, setup
     - Inputs, hold
     - Outputs
   * - ss_100C_1v60
     - 0 and 0
     - -0.083 ns (shift -0.084)
     - +0.075 ns
     - within 0.003 ns
   * - tt_025C_1v80
     - 0 and 0
     - -0.047 ns
     - +0.042 ns
     - within 0.002 ns
   * - ff_n40C_1v95
     - 0 and 0
     - -0.032 ns
     - +0.025 ns
     - within 0.001 ns

Each difference is the largest of its kind, the model's slack less the flat
block's.

Results on r46
~~~~~~~~~~~~~~

``make handoff`` and ``make views-check`` ran on r46's signed-off layout,
with the sign-off's extraction of it. The check of the abstract, the GDS
and the netlists passes (244 signal pins on the outline, 18 met5 straps a
net, obstructions on every layer, 246 pin labels, the ten SRAMs merged),
and every model passes: 464 port checks of each mode at each corner, none
outside its tolerance. Each model is written in a session of its own, one
corner and one mode loaded.

.. list-table::
   :header-rows: 1

   * - Corner
     - Outside of 464, func and shift
     - Inputs, setup
     - Inputs, hold
     - Outputs
   * - ss_100C_1v60
     - 0 and 0
     - -0.077 ns
     - +0.070 ns
     - within 0.002 ns
   * - tt_025C_1v80
     - 0 and 0
     - -0.045 ns
     - +0.041 ns
     - within 0.001 ns
   * - ff_n40C_1v95
     - 0 and 0
     - -0.030 ns
     - +0.027 ns
     - within 0.001 ns

Each difference is the largest of its kind, the model's slack less the flat
block's, and both modes give the same figures.

Results on r32
~~~~~~~~~~~~~~

``make handoff`` and ``make views-check`` ran on r32's layout after its
ECO round (``runs/r32_eco_wire_loads.rst``), with the sign-off's
extraction of it; the layout is not signed off. The check of the
abstract, the GDS and the netlists passes (244 signal pins on the
outline, 18 met5 straps a net, obstructions on every layer, 246 pin
labels, the ten SRAMs merged), and every model passes: 464 port checks
of each mode at each corner, none outside its tolerance, the largest
difference 0.085 ns at ss, 0.046 ns at tt and 0.029 ns at ff. By kind,
as ``scripts/check_views.py`` prints them since the commit that added the
line, read again from r32's session logs without new sessions:

.. list-table::
   :header-rows: 1

   * - Corner
     - Outside of 464, func and shift
     - Inputs, setup
     - Inputs, hold
     - Outputs
   * - ss_100C_1v60
     - 0 and 0
     - -0.085 ns
     - +0.071 ns
     - within 0.002 ns
   * - tt_025C_1v80
     - 0 and 0
     - -0.045 ns (shift -0.044)
     - +0.046 ns
     - within 0.001 ns
   * - ff_n40C_1v95
     - 0 and 0
     - -0.029 ns
     - +0.029 ns
     - within 0.001 ns

Each difference is the largest of its kind, the model's slack less the flat
block's; func and shift give the same figures but for the one named.

Results on r24
~~~~~~~~~~~~~~

The views and models were built from r24's routed layout before its ECO
round (``6_final.odb`` and ``6_final.gds`` of the base variant) with the
sign-off's extraction of that layout, and checked at every corner in both
modes. The layout is not the signed one, so the figures stand for r24
before its ECO round alone. The check of the abstract, the GDS and the
netlists passes: 244 signal pins on the outline of 5,115.2 x 1,719.04 um, 18
met5 straps a net, obstructions on every layer, 246 pin labels and the ten
SRAMs merged. Every model passes:

.. list-table::
   :header-rows: 1

   * - Corner
     - Outside of 464, func and shift
     - Inputs, setup
     - Inputs, hold
     - Outputs
   * - ss_100C_1v60
     - 0 and 0
     - -0.132 ns
     - +0.108 ns
     - within 0.002 ns
   * - tt_025C_1v80
     - 0 and 0
     - -0.080 ns
     - +0.057 ns
     - within 0.001 ns
   * - ff_n40C_1v95
     - 0 and 0
     - -0.042 ns
     - +0.038 ns
     - within 0.001 ns

Each difference is the largest of its kind, the model's slack less the flat
block's, and both modes give the same figures.

The largest input differences are on the longest port wires
(``apb_paddr[4]`` with 0.165 pF and an edge of 0.717 ns at ss,
``rmii_rxd[10]`` with 0.149 pF). There the model is pessimistic for setup
and optimistic for hold by up to 0.20 of the port's transition. In the flat
block the wire from ``apb_paddr[4]`` to its first cell shows 0.000 ns behind
the driver's 0.576 ns, while timed from an ideal edge at the pin it takes
0.129 ns, and the wrapper's driver into the lumped 0.165 pF takes 0.539 ns.

As first built by the rework, without the output tables fitted, the setup
and hold of ``scan_out[3]`` and ``scan_out[5]`` lay outside at ss in both
modes, 4 of 464 port checks, by 0.032 to 0.044 ns. Their drivers stand 2.3
and 3.5 mm east of the pins, with 0.39 and 0.73 pF of wire, through whose
resistance the top's load is charged, and the driver's own table does not
show that resistance. On r19 and r21, before the rework, 291 to 377 of the
464 checks lay outside, by up to 0.55 ns. The models then had no derate in
their check arcs, one model served setup and hold, and the test clock's
three pins shared every arc of shift.


Hold
----

Hold at every corner and mode, with the worst paths and the hold cells, is
in ``doc/hold_report.rst``, which ``make hold-report`` writes from the final
database and the sign-off's parasitics.
