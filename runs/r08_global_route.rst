r08: global routing overflows in the middle of the die
=======================================================

Global routing of the r07 clock-tree database (commit 426575a) read the
layer adjustments of flow/grt_pre.tcl (met1 0.45, met2 0.35, met3 and met4
0.1), spent 486 s on pin access, and then ran extra iterations to remove
overflow at about one a minute. The congestion reports of iterations 5 and 10
listed 20,024 and 20,018 congested cells (the report stops at 10,000 of each
direction), so the run was stopped at iteration 10::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 10/30

Reading the iteration-10 report by place gives 64,418 units of overflow.
Of them, 45,656 lie on cells with no capacity inside the SRAM outlines (their
LEF blocks met1 to met4), which the router crossed rather than go round, and
about 16,300 lie outside the SRAMs, almost all in the horizontal direction.
Nearly all of it lies between x = 1,280 and 3,840 um and y = 400 and
1,400 um, that is over the middle four SRAMs of the buffer row and in the
band above them. Overflow units by 640 x 200 um region:

.. code-block:: text

     y \ x    0   640  1280  1920  2560  3200  3840  4480
     1600     0     0    53   429   749   917   305     0
     1400     0     0    78  1322  2224  2610    36     0
     1200     0     2   356  3302  3831  3241   180     0
     1000     0     1   587  1989  2047  1412   126     0
      800     0     5   902  1909  2146  1591   163     0
      600     0    30  2915  5079  5562  2188    90     0
      400     0     0  4937  6856  1336   665     0     0
      200     0     0  1080   605   392   168     0     0

Standard cells take 17% of the core and 22% of the area left beside the
SRAMs, yet the placer packs the logic at its target density of 0.50 around
the middle of the die, so the west and east thirds carry almost no wires.
The nets named in the overflowing cells are mostly buffered segments of long
nets, the dispatchers' point and queue registers, the register unit's
pending bits, the buffer's descriptors and tables, and the transmit FIFO
write data.

Two runs follow from the same commit:

- r09: global routing of the same database with lighter layer adjustments
  (met1 0.3, met2 0.2, met3 and met4 0.05), which adds capacity outside the
  SRAMs but cannot help the cells over them.
- r10: placement at a target density of 0.30, so that the logic spreads over
  about 4.3 of the 5.8 mm\ :sup:`2` beside the SRAMs.

r09: lighter layer adjustments
------------------------------

The same database with met1 0.3, met2 0.2, met3 and met4 0.05 still reported
20,000 congested cells at the fifth extra iteration, and was stopped.

A quick global route of the placed databases (no clock tree, five
iterations, the r09 adjustments, scratch sessions of 2 minutes) then served
to judge placements before any clock-tree run:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow
     - Over SRAMs
     - Worst region
   * - r05, target density 0.50
     - 19,091
     - 13,137
     - buffer row, x = 640 to 2,560 um
   * - r10, target density 0.30
     - 2,430
     - 1,869
     - buffer row, x = 0 to 1,280 um

The named cells of r05 show where the logic went: 90% of the frame buffer's
cells lie above the buffer row, whose SRAMs have their data and address pins
on the south edge, so each bank's 70 pins are reached through the channels.
The dispatchers, policer, host port, registers and walker lie above the row
too, and the receive and transmit sides of the ports below it.
