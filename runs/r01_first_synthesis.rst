r01 First synthesis
===================

The first whole RTL (commit 1902cf3 with the dispatcher, walker, time base
and host port as they stood in the working tree) was synthesized flat with
Yosys 0.69 (``synth -flatten``, ``dfflibmap`` and ``abc`` on
sky130_fd_sc_hd tt_025C_1v80) at FIFO_DEPTH 8, to take the cell count before
any flow setting. Each unit was also synthesized alone with the same script.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells each
     - Copies
     - Cells
   * - dispatcher
     - 5,596
     - 8
     - 44,768
   * - registers
     - 13,139
     - 1
     - 13,139
   * - frame_buffer
     - 11,509
     - 1
     - 11,509
   * - cdc_fifo (36 bits, depth 8)
     - 649
     - 16
     - 10,384
   * - rx_port
     - 1,090
     - 8
     - 8,720
   * - policer
     - 4,478
     - 1
     - 4,478
   * - schedule_walker
     - 3,639
     - 1
     - 3,639
   * - host_port
     - 3,135
     - 1
     - 3,135
   * - rmii_rx
     - 384
     - 8
     - 3,072
   * - rmii_tx
     - 364
     - 8
     - 2,912
   * - flow_tables
     - 1,583
     - 1
     - 1,583
   * - time_base
     - 1,354
     - 1
     - 1,354
   * - guardian, apb_bridge
     - 465
     - 1
     - 465

The flat design came to 112,965 cells and 1.408 mm\ :sup:`2` of standard
cells, 63% of it in 34,756 flip-flops, against a plan of 38,000 cells and
0.44 mm\ :sup:`2`. The plan had counted neither the 69 event counters of the
register map nor the per-cell tables of the buffer at their real cost, and
the dispatchers' queues and time arithmetic came to three times the estimate.

Decisions. FIFO_DEPTH is set to 4, the allowed depth nearest 38,000, which
takes about 4,500 cells off the sixteen FIFOs, and line rate still holds at
that depth (the plan's verdict-time margin is derived at depth 4). The
register file's counters move to one shared incrementer, the buffer's tables
to shared update logic, and the dispatcher's arithmetic is shared between its
queues. None of these removes a function. The count after these changes is
recorded in the next synthesis run, and the plan's size is corrected to it.
