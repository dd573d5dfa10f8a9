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
its timing repair started from -0.750 ns and was at -0.258 ns (252
endpoints, clock-gate enables) after 70 iterations.
