r02 First placement
===================

The flow's own synthesis script and the designed floorplan were first run on
the RTL as it stood before the reductions of r01 (the working tree between
commits 1902cf3 and 4b6138e, FIFO_DEPTH 8), on 7 threads.

.. code-block:: text

   synthesis     187,944 cells, 181,522 without buffers and ties
                 36,036 flops, 1,355 clock gates
   floorplan     Die BBox: ( 0.000 0.000 ) ( 5431.680 1825.120 ) um
                 Effective utilization: 0.435
   placement     3_3_place_gp  2536 s
   group            wns_ns       tns_ns    failing
   clk_core          1.123         0.00          0
   clk_port          7.982         0.00          0
   clk_apb           7.063         0.00          0
   path delay        2.977         0.00          0

Diagnosis. Timing met at ss_100C_1v60 with 1.1 ns to spare, but the flow's
mapping (no generic ABC pass, Kogge-Stone adders, no enable flops) gave 1.6
times the cells of r01, well over the sign-off limit of 114,000 cells
(1.5 times the locked 76,000), and global placement took 42 minutes. The
worst clk_core paths ran 29 to 36 cells deep from one dispatcher's read
request through the buffer's read grant into the other readers, and 13 cells
from ``host_tx_ready`` into the host port.

Fix. The reductions of r01 (FIFO_DEPTH 4, the shared counter adder, the
buffer's shared tables, the dispatcher's shared arithmetic and shorter
queues) went in before the next synthesis, and the synthesis settings were
tried again on the smaller RTL (r04).
