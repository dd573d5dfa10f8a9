r45: where clk_core's insertion goes, and a trunk that can meet 3.5 ns
======================================================================

A study on r44's ECO layout, with no new layout: OpenROAD read
``eco/6_final.odb`` of r44's build folder, the ss Liberty of the cells and
SRAMs, ``constraints/func.sdc`` and ``func_scan.sdc``, and the sign-off's
ss parasitics of that layout (the copy in r44's hand-off). It reproduces the
clock check's figures exactly: clk_core at 4.527 ns latest and 3.735 ns
earliest, with the SDC's late derate of 1.05 (4.312 ns without it). Wire
lengths come from the routed wires, resistance and capacitance from the
SPEF.

The clk_core pin is at (2558.8, 1718.8), the middle of the north edge. The
farthest sink lies 4,143 um away (Manhattan) in the south-west corner, but
the latest sink lies only 2,096 um away, so arrival does not follow
distance.

Latest path
-----------

``g_port[0].u_dispatcher/g_queue[3].entries[0][12]`` at 4.527 ns. Times are
derated ns at ss, loads are pin and wire capacitance in fF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - In slew
     - Load (pin + wire)
     - Cell delay
     - Wire delay
     - Arrival
     - Sinks
     - Routed wire (um)
   * - port
     - SDC driving cell ``buf_4``
     -
     - 8 + 11
     - 0.076
     - 0.000
     - 0.076
     - 1
     - 81
   * - pin buffer
     - ``clkbuf_16``
     - 0.102
     - 16 + 118
     - 0.377
     - 0.018
     - 0.471
     - 2
     - 735 (met4 692)
   * - west root
     - ``clkbuf_16``
     - 0.227
     - 8 + 182
     - 0.487
     - 0.050
     - 1.008
     - 1
     - 889 (met1 166)
   * - west mid
     - ``clkbuf_16``
     - 0.315
     - 16 + 200
     - 0.546
     - 0.048
     - 1.603
     - 2
     - 882
   * - west half a
     - ``clkbuf_16``
     - 0.352
     - 142 + 277
     - 0.783
     - 0.016
     - 2.402
     - 18
     - 1,355
   * - slice 2_7
     - ``clkbuf_16``
     - 0.636
     - 33 + 288
     - 0.801
     - 0.046
     - 3.248
     - 5
     - 1,417
   * - region 110
     - ``clkbuf_16``
     - 0.502
     - 47 + 53
     - 0.525
     - 0.003
     - 3.776
     - 6
     - 234
   * - cluster 465
     - ``clkbuf_16``
     - 0.180
     - 25 + 22
     - 0.324
     - 0.002
     - 4.102
     - 6
     - 100
   * - gate 4545
     - ``sdlclkp_4``
     - 0.104
     - 10 + 21
     - 0.424
     - 0.002
     - 4.527
     - 6
     - 108

Cause
-----

Cell delay is 4.34 ns of the 4.527, wire delay 0.18 ns, so the resistance
of met3 and met4 (about 0.23 ohm/um extracted at ss) is not the cause.
Eight cells stand in series from the pin to the register, and a
``clkbuf_16`` costs 0.22 to 0.32 ns at ss even lightly loaded, which puts a
floor near 2.4 ns under the chain before any load. The half buffer is one
``clkbuf_16`` driving 419 fF (18 slice taps over 1,274 um of met3), so its
output slew is 0.64 ns, and the slice tap then drives 320 fF from that slow
edge. The two stages take 1.63 ns together. The west root's met3 run is
broken by 166 um of met1, which brings the west half 0.17 ns behind the
east.

Skew (0.792 ns) comes mostly from unequal loads: 0.150 ns arises in the
trunk, 0.140 at the slices, 0.231 at the regions (six loads against one),
0.111 at the clusters and 0.161 at the leaves, where a clock gate drives
gated registers and a ``clkbuf_4`` drives free ones.

A trunk that can meet it
------------------------

Estimates from a small OpenSTA model with the ss Liberty, built from the
routed path's own R and C, which gives the routed path within 2% (4.617 ns
against 4.527). Delay per stage in a chain of equal stages, raw ss:

.. list-table::
   :header-rows: 1

   * - Driver
     - Wire
     - 1,000 um a stage
     - ns/mm at 1,000 um
   * - ``clkbuf_16``
     - met3/met4, minimum width
     - 0.563
     - 0.56
   * - ``clkbuf_16``
     - met3/met4, double width and spacing
     - 0.539
     - 0.54
   * - ``clkbuf_16``
     - met5
     - 0.433
     - 0.43
   * - ``clkinv_16``
     - met3/met4, double width and spacing
     - 0.319
     - 0.32
   * - ``clkinv_16``
     - met5
     - 0.240
     - 0.24

Drive is the lever, not wire width. Two cells driving one net are not an
option, since OpenSTA takes the load slews as if one cell drove it: a tree
of pairs that is 3.02 ns in an equivalent model read 3.57 ns with real
parallel instances.

The proposal keeps one driver a net and seven cells in series: a
``clkinv_16`` at the pin driving 1,170 um of met4 down the middle channel
to the centre of the logic, two ``clkinv_16`` there driving 1,274 um of
met3 to the quarter points, one ``clkbuf_16`` a slice at the quarter point
on a length-matched net of 952 um, one a row of two regions, one a half
region, the clusters as now, and the gate. Its estimate is 3.371 ns derated
at ss (3.167 with met5 for the two long runs, 3.473 without the double-width
rule), with about 0.31 ns of skew if the slice nets are length-matched and
the free registers get a leaf matched to the gate (0.61 ns with unmatched
slice nets). It has 168 ``clkbuf_16`` and 3 ``clkinv_16`` above the
clusters, against 311 cells there now.

Not measured
------------

The proposal has not been placed, routed or extracted. Its wires are
Manhattan with no detours (each 100 um of detour on a slice net costs about
0.03 ns), the double-width and met5 figures are assumed R and C, not
extraction, and the region and cluster loads are today's averages. The tt
and ff corners, hold, the channel's tracks for matched wires, the SRAM
clock pins and the 372 sinks above y = 996 um are outside the model.
The margin is 0.13 ns on met3 and met4 against the 0.5 ns by which a routed
tree has come out later than its estimate here (r15), so the met5 variant
(0.33 ns in hand, a clock layer range up to met5 between the 10 um straps)
is the one to try first.
