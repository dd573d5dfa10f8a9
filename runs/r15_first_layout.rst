r15: the first whole layout
============================

The r14 clock-tree database went through global routing, detailed routing,
fill and the GDS, and the whole sign-off ran on the result.

Global routing
--------------

With the r14 tree, global routing after 30 extra iterations left 217 units
of overflow (178 on met3), against 431 with the r10-style tree on the same
floorplan (r13, stopped after global routing). The overflow left lies at the
top edge of the buffer row, around the channel mouths.

The flow then repairs slew, capacitance and timing with global-routing
parasitics, and routes the changed nets again. Two faults stopped that:

- The repair of slew and capacitance limits ran at about 1,500 nets a
  minute (58,000 of 133,000 nets in 40 minutes, 655 nets repaired with 589
  buffers) and would have taken well over an hour. Global routing now skips
  these repairs (``SKIP_INCREMENTAL_REPAIR``), and the misses they would
  have fixed are left to a repair on the routed database.
- The incremental route that follows, even with no repair, stops on any
  overflow, since the flow gives only its first route the allowance::

      [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
      Error: global_route.tcl, 121 GRT-0116

  ``flow/grt_pre.tcl`` now gives the incremental routes the same
  allowance.

- Antenna repair at global routing inserted 5,864 diodes and then re-routed
  their nets on one thread; its first round had not ended after 20 minutes.
  Global routing now skips antenna repair (``SKIP_ANTENNA_REPAIR``), and
  antennas are left to the routed database with the other repairs.

Global routing then took 14 minutes on 14 threads (pin access 5, routing
10), with the same 217 units of overflow, 178 of them on met3.

Detailed routing
----------------

Detailed routing took 34 minutes on 14 threads and stopped at its limit of
eight iterations with 36 violations:

.. code-block:: text

    iteration    0       1       2      3     4    5    6    7    8
    violations   118631  53518   48235  7885  785  99   39   36   36

    Viol/Layer        met1   met2   met3   met4
    Metal Spacing       18      0      2      1
    Short               13      2      0      0

Most of the early violations were met1 shorts (31,540 after the second
iteration): met1 carries 3.86 m of the 9.96 m of signal wire, met4 only
0.32 m. Of the last 36, 24 lie within 35 um of one spot in the south band
(x = 1,728 um, y = 148 um) on met1 between a handful of nets, and the rest
are single markers in the band between the rows, three of them against VSS
straps. The following pass lets detailed routing run to its default limit.

Fill, the final report with extraction, and the GDS merge took 9 minutes.
The GDS is 259 MB with the SRAMs merged in.
