r44: the marker test in a register, clean checkout of 396c572
=============================================================

A clone of 396c572 in an empty build folder: ``make place NUM_CORES=4``
first, to judge the policer's change at placement, then ``make signoff
NUM_CORES=14``, which took the synthesis, floorplan and placement by their
stamps and ran every later stage. r43 showed that placement does not depend
on the thread count, so this is the layout that ``make signoff`` alone gives
from an empty folder.

Synthesis and placement
-----------------------

111,806 cells in Yosys's count (r42: 111,944). Utilization at the floorplan
46.56%. Global placement took 1,285 s at 4 threads.

Setup at ss with placement parasitics and ideal clocks (``make
place-timing``)::

    group            wns_ns       tns_ns    failing
    clk_core          0.175         0.00          0
    clk_port          7.663         0.00          0
    clk_apb           9.411         0.00          0
    path delay        2.839         0.00          0

    worst clk_core endpoints
       slack  depth  start -> end
       0.175     35  u_flow_tables/ch_req$_DFFE_PN0P_ -> u_frame_buffer/queue_dec[0][3]$_DFFE_PP_/D
       0.387     37  u_policer/decide_slot[0]$_DFFE_PN0P_ -> u_policer/vd_valid[7]$_DFF_PN0_/D

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - clk_core WNS (ns)
     - TNS (ns)
     - Failing
   * - r41
     - r40's, before the flow-state mend
     - +0.124
     - 0
     - 0
   * - r42, r43
     - 1840077
     - -1.586
     - -23.80
     - 25
   * - r44
     - 396c572
     - +0.175
     - 0
     - 0

The header port's paths have left the worst endpoints. The worst is the
release request of the flow tables into the buffer's queue counters, as in
r41.

Tree and global routing
-----------------------

The tree's repair (``cts_post.tcl``) took setup from -0.750 ns (25
endpoints, clock-gate enables) to 0.000 ns in 39 iterations and 66 s, with
61 hold buffers, hold +0.050 ns in the flow's corners (r42: -2.314 ns after
300 iterations). Global routing (met1 to met4) cleared its overflow in 7
extra iterations, 164 s: met1 49.53%, met2 40.26%, met3 44.86%, met4
11.43%, 12.55 m of wire (r41: 12.73 m). Its repair_design took 321 s, and
its timing repair (setup margin 0.3 ns) went from -0.750 ns (252
endpoints, clock-gate enables) to its margin in 188 s. After the hold
repair of ``grt_post.tcl`` (443 s), worst setup +0.157 ns and hold
+0.051 ns in the flow's corners, no overflow (r41: +0.061 and +0.053).
``grt_repair.tcl`` then took setup from -0.074 ns to +0.127 ns, hold
+0.051 ns.

Detailed routing
----------------

The first detailed route took 2,929 s to no violations (88,318 after the
0th iteration, 2,554 after the 3rd, 2 after the 5th, 0 after the 7th; r41:
2,225 s). The antenna rounds of ``drt_post.tcl`` found 338 nets, repaired
them and routed again to no violations, and left 31 nets (31 pins) by the
flow's own antenna check after 1,012 s (r41: 351 and 31); the ECO round's
antenna repair follows.

Before the ECO round
--------------------

The sign-off's extraction of the routed layout (``signoff run --only
parasitics -D stage=base``, the step whose SPEF the ECO round reads) gave,
worst slack of each timing report:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func, ss_100C_1v60
     - -0.026 (``host_tx_ready`` to the clock-gate enable
       ``clk_core_gate_1765``; the next path +0.019)
     - +0.238
   * - func, tt_025C_1v80
     - +3.143
     - +0.063
   * - func, ff_n40C_1v95
     - +4.521
     - +0.016
   * - shift, ss, tt, ff
     - +17.349, +18.109, +18.219
     - +0.018, +0.063, +0.016

r41 before its round: -0.179 ns at ss, 5 endpoints from the same input;
hold +0.041 ns at ff. The slew reports were not read against the
sign-off's limits (the raw
report holds the SRAM pins' 0.04 ns limit of the kit's view, which the
sign-off replaces under ``[[timing.macro_pin]]``).

Stopped
-------

The landing stopped r44 after that extraction, before the ECO round. Its
build folder holds every stage up to the routed layout and its GDS, by
content stamps, so ``make signoff`` there continues from the ECO round's
inputs. No whole sign-off has run.
