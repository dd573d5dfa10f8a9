r41: the flow tables' SRAMs together at the east end
====================================================

The first layout of the mended RTL that reached detailed routing, on the SRAM
order of 228b7d3: buffer banks 0 to 5 in the three western pairs, then the
configuration pair, then the schedule and state pair at the east end.

How it was built: a clone of main in a new build folder, given r40's
synthesis (r40 is ``make signoff NUM_CORES=12`` from a clean checkout of
db9eba3; synthesis inputs are the same at 228b7d3, and the content stamps
kept it). The floorplan and placement ran with ``make place NUM_CORES=3``
on the new order, before it was committed, to judge it at placement; the
clone was then moved to 228b7d3 (the same file content, so the stamps kept
both stages) and ``make signoff NUM_CORES=14`` ran every stage after
placement. It is not a one-command run from an empty build folder.

Placement
---------

Setup at ss with placement parasitics and ideal clocks (the script of
``make place-timing``)::

    group            wns_ns       tns_ns    failing
    clk_core          0.124         0.00          0
    clk_port          7.586         0.00          0
    clk_apb           9.247         0.00          0
    path delay        2.836         0.00          0

r40, the same netlist on the old order: clk_core -4.917 ns, 128 endpoints.
Global placement took 1,413 s at 3 threads (r40: 1,509 s at 12).
Utilization at the floorplan 46.58% (cells and SRAMs, the floorplan
check's count).

Tree and global routing
-----------------------

The tree's repair (``cts_post.tcl``) ended at +0.001 ns setup and +0.049 ns
hold in the flow's corners in 76 s (r40: -2.247 ns after 635 iterations),
with 76 hold buffers. Global routing (met1 to met4) cleared its overflow in
7 extra iterations, 194 s (r40: 5,545 left after 30, 3,199 s): met1 50.90%,
met2 40.53%, met3 45.59%, met4 11.58%, 12.73 m of wire (r33: 13.37 m).
After its repair, worst setup +0.061 ns and hold +0.053 ns in the flow's
corners, no overflow.

Detailed routing
----------------

The first detailed route took 2,225 s to no violations (89,201 after the
0th iteration, 12 after the 5th, 0 after the 8th). The antenna rounds of
``drt_post.tcl`` found 351 nets, repaired them and routed again to no
violations, and left 31 nets (33 pins) by the flow's own antenna check after
993 s; the ECO round's antenna repair follows.

Before the ECO round
--------------------

The sign-off's extraction of the routed layout (the parasitics step that
the ECO round reads, ``signoff run --only parasitics -D stage=base``, which
also times both modes at the three corners) gave, from its reports:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func, ss_100C_1v60
     - -0.179 (5 endpoints, all ``host_tx_ready`` to ``u_host_port/flush_left``)
     - +0.286
   * - func, tt_025C_1v80
     - +3.159
     - +0.098
   * - func, ff_n40C_1v95
     - met
     - +0.041
   * - shift, ss, tt, ff
     - +17.045, +17.925, +18.196
     - +0.163, +0.098, +0.041

Its slew report at ss in func lists ``scan_out[5]`` at 3.60 ns and
``scan_out[3]`` at 1.97 ns against 0.75 (the outputs 3,575 and 3,192 um
from their drivers), besides the SRAM address pins that the configuration
lists under ``[[timing.macro_pin]]``.

``signoff run --only power,ir -D stage=base -j 2`` on the same layout
passed both checks but for the pending row of ``ir``, which nothing failed
under: 187.9 mW at tt_025C_1v80 (100.9 mW in the SRAMs, 62.3 mW in the
clock nets), static drop 19.2 mV on VDD (1.0663%) and 29.6 mV on VSS
(1.6424%), both worst at ``u_frame_buffer/u_buf_ram4/u_sram``, against the
2% share. The 10 um met5 straps of 91bcc27 thus meet the share on this
layout, the first attempt of three; r19 on 3.2 um straps read 1.90% and
2.60%.

ECO round
---------

``flow/eco.tcl`` on that extraction: its own timing before the round read
setup -0.177 ns (TNS -0.972) at ss in func and 410 slew misses with the
round's wire loads. It put 13 delay cells on the clock pins of early port
registers for the test clock's port window in shift, repaired slew and setup, put repeaters on ``host_irq``
and ``scan_out[2..7]`` (11 ``buf_12``), found no endpoint for useful
skew, and repaired antennas (263 diodes): 473 cells, 2,866.5 um\ :sup:`2`,
203 resized. Its estimate after the round: setup +0.106 ns at ss in func,
hold +0.286, +0.128 and +0.055 ns at ss, tt and ff in func (+0.357,
+0.128, +0.055 in shift), no slew or capacitance miss.

Stopped
-------

The round's route (``flow/eco_route.tcl``, every signal net again from its
guides) reached 88,672 violations after its 0th iteration and was in its
1st at 62,483 when the run was stopped for the landing, about two hours
short of the whole sign-off. No GDS of the round was written and the whole
sign-off did not run on r41, so the ECO round's estimate above is not a
sign-off figure. The next run is ``make signoff`` from a clean checkout in
an empty build folder.
