r04 Synthesis settings on the smaller RTL
=========================================

After the reductions of r01 (commit 7438780, FIFO_DEPTH 4), two synthesis
settings were taken through floorplan and placement side by side, 4 threads
each, to choose between them on cell count and placed slack at
ss_100C_1v60.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Cells
     - Buffers and ties
     - Cell area (mm\ :sup:`2`)
     - clk_core WNS (ns)
   * - A
     - ``SYNTH_ARGS = -noabc``, no enable flops
     - 112,048
     - 4,369
     - 0.979
     - +0.225
   * - C
     - generic ABC pass, enable flops allowed
     - 105,737
     - 4,255
     - 0.951
     - +0.871

Both meet the placed target. In A the worst path ran 30 cells from the
policer's chain-release request back into its own commit state, in C 33 cells
from an ``rx_port`` chain-release request through the buffer's chain arbiter
into the policer's queue-drop event. TNS was 0 in every group of both.

Trial C was run with ``DONT_USE_CELLS`` emptied on the command line, which
also dropped the platform's own list, and its netlist held 1,573
``lpflow_clkbufkapwr_1`` and other ``lpflow`` cells, which need a supply that
this block does not have. C is therefore not a usable netlist. Enable flops
were used only 41 times in it, so they explain nothing of the difference.

Decision. The generic ABC pass stays in (``SYNTH_ARGS`` empty), with the
platform's list of cells not to use and the enable flops kept out, and the
main flow was run again with that setting (r05). A trial in which placement
regions held each port slice's registers in its part of the south band
stopped global placement at once:

.. code-block:: text

   [INFO GPL-0014] Region name: slice_0.
   [INFO GPL-0017] Fixed instances area:       202511.725 um^2
   [INFO GPL-0018] Movable instances area:      51039.318 um^2
   [ERROR GPL-0301] Utilization 617.717 % exceeds 100%.

The placer counts every cell outside the group as fixed inside an inclusive
region, and only registers keep names that tie them to a slice, so an
exclusive fence would push each slice's logic out of the band. The slices are
left to the pin placement and the placer.
