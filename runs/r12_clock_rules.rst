r12: non-default rules on clock nets keep global routing going
===============================================================

The r10 global route ran for more than 110 minutes without finishing, and
its log repeated the five extra iterations over and over. A quick global
route of the r10 clock-tree database in a scratch session, with the clocks
read from its SDC, the flow's layer adjustments and five extra iterations,
showed why::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_trunk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_tap_5_south

While overflow stands, the router drops the rule of one net and runs its
extra iterations again, once for each net with a rule. The tree builder had
given its own double-spacing rule to the root net of every subtree (976
nets), and the trunk had 37 more. Each round takes about a minute at this
size.

.. list-table::
   :header-rows: 1

   * - Rules kept (r10 tree database)
     - Overflow after five iterations
     - Time
   * - all 1,013
     - not reached, stopped
     - more than 110 minutes in the flow
   * - trunk and taps (37)
     - not reached, six rules dropped in 14 iterations, stopped
     - more than 10 minutes
   * - none
     - 9,133
     - 157 s

With no rule the same database ends at 9,133 units of overflow, against
2,430 for the placed database before the tree, the chains and hold repair.
Of it, 5,103 units lie over the buffer row's SRAMs in the vertical direction
(met2 5,201 of the total by layer, met4 only 12% used), that is, nets that
cross the row through the SRAMs rather than through its channels and ends.
Overflow units by 640 x 200 um region:

.. code-block:: text

     y \ x    0   640  1280  1920  2560  3200  3840  4480
     1400     0     0     0    56     0     0     0     0
     1200     0     0     0   403   447    72     6     0
     1000     0     0     0   281   370    74     3     0
      800     0     0     1   334   295    89     3     0
      600   223   290   315   760   900   399    35    24
      400   261   427   394   437   609   380     0     0
      200    81   174   167   139   189   126     2     0

Fix. The trunk is built with no rule and the tree builder is called with
``-apply_ndr none`` (flow/clock_trunk.tcl). The trunk is still routed on met3
and met4 only. The crossing of the buffer row is taken up in r13.

The same commit adds the typical corner to the flow's corners, so that hold
is repaired at tt_025C_1v80 as well. The own hold check had found misses of
-0.097 ns there (r11) that the flow, repairing at the slow and fast corners
only, did not see.
