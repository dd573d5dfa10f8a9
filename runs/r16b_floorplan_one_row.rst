r16b: one SRAM row along the north edge
=======================================

In r13 and r15 every wire between the south port band and the rest of the
die crossed the buffer row through its five 60 um channels, and global
routing overflowed at the channel mouths (r15: 217 units after 30 extra
iterations, 178 of them on met3). This floorplan takes the SRAMs out of the
logic's way. All ten stand in one row along the north edge, each turned a
quarter, in five mirrored pairs whose port 0 data pins face each other across
a 100 um data channel and whose address pins face south. The logic lies in
one block under the row. The outline is fixed at 5,115.20 x 1,719.04 um
(core 5,094.96 x 1,697.28 um, 46.0% utilized), and the widths across the row
are derived in the plan's Floorplan section. The flow was built from commit
cb37810 through placement, the clock trees and global routing, with the
global-route layer adjustments of met1 0.5, met2 0.3, met3 0.1 and met4 0.05,
routability-driven placement and a target density of 0.31 (standard cells
at the floorplan, 1.231 mm\ :sup:`2` with taps, over the 5.802 mm\ :sup:`2`
of core left by the SRAMs, plus 0.10). Runs used four threads.

Floorplan
---------

The SRAMs are R90 (data east) and MXR90 (data west). Pin positions printed
after placement confirm it, for example for the middle pair::

    u_buf_ram2  R90    2090.74 994.40 2507.28 1677.50  din0[0] (2506.8,1110.2)  addr0[8] (2322.8,994.9)  clk0 (2465.6,994.9)
    u_buf_ram3  MXR90  2607.56 994.40 3024.10 1677.50  din0[0] (2608.1,1110.2)  addr0[8] (2792.0,994.9)  clk0 (2649.2,994.9)

Turned, each SRAM's met4 ring sides run east to west along its bottom and
top edges, so the pitch-100 met5 straps, which crossed the R0 rings, miss
them. Two more 3.2 um met5 straps across the whole width lie on the bottom
VDD side and the top VSS side of the row (y = 998.43 to 1001.63 and 1673.67
to 1676.87 um). A strap on each of the four sides was tried first, at 1.6 um,
but pdngen drops the second strap of each edge pair (1.8 um apart, above the
met5 spacing of 1.6 um) without a message, whichever net comes first. With
one side a net, the grid check on the placed database reads::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

``scripts/check_floorplan.tcl`` passed on the placed database (die
8,793,233 um\ :sup:`2`, aspect 2.976, 46.04% at the floorplan, row 30.7 um
below the north edge) and failed on the r15 placement with 229 faults, among
them the outline, the utilization and every SRAM's orientation.

The floorplan review found that ``dout0`` may drive only 27.56 fF, which a
register at a channel mouth cannot meet. The data channels therefore carry no
blockage, and a hook after global placement (``flow/read_registers.tcl``)
moves each of the 320 read registers beside its ``dout0`` pin before
legalization. After placement the ``dout0`` nets have a median length of
7.6 um and at most 13.9 um.

Detailed placement first stopped in ``improve_placement``::

    [INFO DPL-0314] Found 1669 site alignment problems.
    [INFO DPL-0311] Found 1884 overlaps between adjacent cells.
    Error: detail_place.tcl, 38 bad optional access

The flagged cells lay legally in the data channels, below y = 1,411 um,
inside the outline an unturned SRAM would have from the turned one's origin.
``improve_placement`` is now left out (``ENABLE_DPO = 0``), and only the
detailed placement step was run again, with the stamps of synthesis and the
floorplan recorded again for the changed settings file.

Placement and clock trees
-------------------------

Nets down the openings of the row on the placed database
(``flow/row_crossings.tcl``, met2 and met4 tracks less the met4 straps)::

    opening      width   nets   met2   met4  straps    use   pins   met3
    west end    153.2um     77    333    133      11  16.5%      4   1004
    data        100.3um    130    218     88       7  42.5%    154   1004
    gap          30.4um     19     66     27       2  20.4%      8   1004
    data        100.3um    133    218     88       7  43.5%    154   1004
    gap          30.4um     24     66     27       2  25.8%      8   1004
    data        100.3um    100    218     88       7  32.7%    154   1004
    gap          30.4um     20     66     27       2  21.5%      8   1004
    data        100.3um     74    218     88       7  24.2%    154   1004
    gap          30.4um     18     66     27       2  19.4%      8   1004
    data        100.3um    207    218     88       7  67.6%    154   1004
    east end    153.5um     34    333    133      11   7.3%      4   1004

Setup at ss on the placed database (``make place-timing``)::

    group            wns_ns       tns_ns    failing
    clk_core          0.489         0.00          0
    clk_port          7.788         0.00          0
    clk_apb           8.025         0.00          0
    path delay        2.910         0.00          0

The layout picture of the placed database is ``build/flow/checks/place.png``
in the build folder (not committed).

The clock trunk now takes the pin net down the middle data channel to the
two roots at its south mouth, and the half buffers and slice taps stand
halfway up the logic (y = 502.6 um). The tree script built 1,719 gate clones,
468 free leaf buffers, 439 cluster buffers and 106 region taps, with the same
stages for every register as before. After the tree and its repair, setup
WNS is -0.716 ns against +0.031 ns in r15, with placement parasitics.

Global routing
--------------

Global routing (``make grt``, four threads) took 10.6 minutes for pin
access and then started its extra iterations. The tool prints no overflow
for each iteration, so the figures come from its congestion reports every
five iterations (``reports/.../congestion-5.rpt`` and so on, one marker a
congested global-routing cell):

.. list-table::
   :header-rows: 1

   * - Extra iteration
     - Overflow
     - Horizontal
     - Vertical
     - Inside the SRAM row's band
   * - 5
     - 11,801
     - 7,447
     - 4,354
     - 11,402
   * - 10
     - 6,590
     - 3,623
     - 2,967
     - 6,416
   * - 15
     - 6,030
     - 2,958
     - 3,072
     - 5,868

With over 6,000 units left after 15 iterations the route was stopped there,
so the tool's final report with overflow and wire length by layer was not
written. Its resources before routing, with the new layer adjustments::

    Layer     Direction    Resources     Resources    Reduction (%)
    met1       Horizontal    1741560        844609          51.50%
    met2       Vertical      1598140       1048678          34.38%
    met3       Horizontal    1174669       1041691          11.32%
    met4       Vertical       786988        664564          15.56%

Where the overflow stood after 15 iterations, by region (from
``congestion-15.rpt``)::

    row band   buf4   horizontal 867  vertical 772
    row band   buf3   horizontal 665  vertical 650
    row band   buf2   horizontal 702  vertical 395
    row band   buf1   horizontal 647  vertical 438
    row band   gaps   horizontal  42  vertical 559
    row band   data   horizontal   9  vertical 201
    row band   buf0   horizontal  23  vertical  48

Almost all of it lies over the middle four buffer SRAMs, where every marker
reads ``capacity:0 usage:1``. The nets there join cells in one data channel
or gap to cells in the next one, straight across an SRAM, for example::

    net50654: place50654/A (buf_4) at 2603,1289  place50655/X (buf_4) at 3049,1289
    net54234: place54234/A (buf_4) at 3026,1191  place54235/X (buf_2) at 2604,1191

The placer had put logic and repair buffers into the data channels and, in
spite of the soft blockages, into the gaps, all within the row's band. It
sees no routing obstacle between two channels 416 um apart, while the router
has no horizontal track over an SRAM and must either cross it in overflow or
detour below the row, 683 um down and back. The buffer pairs' channels,
where the frame buffer's read and write logic gathers, are the worst.

Second attempt: an empty band
-----------------------------

The fix first tried, hard blockages over the gaps and over each data channel
but for a 20 um strip along either SRAM, would still have let the placer fill
the strips and the strip above the row. The second attempt keeps every cell
out of the row's band but the read registers and the SRAM ties:

- ``flow/macros.tcl`` blocks the gaps, the whole of each data channel and
  the strip above the row over the row's width (``row_blockages`` in
  ``flow/geometry.tcl``). The ends stay open for the host and APB logic.
- After global placement, ``flow/read_registers.tcl`` takes the buffers that
  timing-driven placement put on ``dout0`` nets off them, moves the 320 read
  registers beside their ``dout0`` pins and the 150 SRAM ties beside their
  pins (those of pins facing a gap go into the north strip above the gap).
  It then opens the 20 um strips and a window 10 um either side of each tie
  in the north strip, and removes the taps left under the blockages.
- Before detailed placement, ``flow/row_band.tcl`` moves every other cell
  over the row straight down under it. These are cells that global
  placement left over the blocked band and buffers that the resizer put on
  the straight line from a read register to its loads.

The run took four tries at detailed placement. With the taps in place it
failed its check on them::

    [WARNING DPL-0004] Placed in rows check failed (4874).
    [ERROR DPL-0033] detailed placement checks failed.

With the taps removed it could not place one resizer buffer in a gap
(``wire55454``). Its chain began at a buffer that timing-driven placement
had put on a ``dout0`` net, which the hook had moved beside the pin in place
of the register. With those buffers taken off, it failed again on a resizer
buffer in a gap, on the net from a configuration read register (676.5,
1,449.4) to a buffer 890 um east::

    [INFO DPL-0035]  wire55758
    [ERROR DPL-0036] Detailed placement failed.

The hook's later steps were applied to the databases of global placement
(``3_3_place_gp.odb``) and of the resizer (``3_4_place_resized.odb``) as the
hooks now do, rather than repeating global placement, and ``row_band.tcl``
was added to the settings only after the run. Global placement was therefore
run once, with the blocked channels and north strip of ``flow/macros.tcl``.
The hook lines of this run::

    read registers: 146 buffers taken off the dout0 nets
    read registers: 320 cells moved beside their dout0 pins
    sram ties: 150 cells moved beside their pins, 84 in the north strip
    row blockages: 38 replaced by 34
    row blockages: 4778 taps removed from under them
    row band: 460 read registers and ties kept, 417 cells moved under the row

After detailed placement the strips hold the 320 read registers, 60 ties and
5 buffers, and no net joins cells in two openings of the row apart from
``clk_core`` before its tree. After the tree and its repair the flow's own
report gave::

    worst slack max 0.044
    worst slack min 0.050

Global routing (four threads) took 15.8 minutes in all and converged after
11 extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            844994        423968           50.17%             0 /  0 /  0
    met2           1048678        413393           39.42%             0 /  0 /  0
    met3           1041691        478141           45.90%             0 /  0 /  0
    met4            664564         73522           11.06%             0 /  0 /  0
    Total          3599927       1389024           38.58%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 12403702 um

.. list-table::
   :header-rows: 1

   * - Extra iteration
     - First run
     - Second run
     - Second run, over SRAMs (capacity 0)
   * - 5
     - 11,801
     - 132
     - 13
   * - 10
     - 6,590
     - 3
     - 0
   * - 15
     - 6,030
     - 0 (converged at 11)
     - 0

At iteration 5, 117 of the 132 units lay under the row and 15 over
``u_buf_ram3``. All three left at iteration 10 lay under the row.

Against r15
-----------

.. list-table::
   :header-rows: 1

   * - 
     - r15 (two rows, 40%)
     - r16b, first run
     - r16b, empty band
   * - Die (um)
     - 5,481.36 x 1,844.16
     - 5,115.20 x 1,719.04
     - 5,115.20 x 1,719.04
   * - Setup WNS at ss after the tree
     - +0.031 ns
     - -0.716 ns
     - +0.044 ns
   * - Overflow at global routing
     - 217 after 30 extra iterations (178 on met3)
     - 6,030 after 15, stopped
     - 0 after 11
   * - Where
     - the buffer row's channel mouths
     - over the middle four buffer SRAMs
     - none

Not done
--------

- Detailed routing and sign-off of this layout. The sign-off's grid, power,
  IR and tap checks were not run, nor was any check on the windows of the
  north strip, whose ties keep only the taps inside them.
- The IR drop of the ring straps, where each SRAM takes its current from one
  strap a net.
- The slew and capacitance of the read registers' outputs, which now run up
  to 683 um down their channel before the first buffer, were not read.
- The path behind the -0.716 ns setup WNS of the first run was not read.
- Neither ``flow/read_registers.tcl`` nor ``flow/row_band.tcl`` is among the
  placement stage's inputs in the Makefile, so a change to them alone does
  not redo placement.
- The Floorplan section of the plan still describes the blockages of the
  first fix.

Clean run of the second attempt (r18)
-------------------------------------

The second attempt above was placed partly by hand. r18 ran the committed
one-row flow, with this pass's RTL, synthesis and tree stage merged in
(commits 11cf096 to e00f1d0), from synthesis through global routing with
``make grt`` at 4 to 6 threads beside the r17 sign-off. Its first tree step
stopped on a setting that the one-row flow had dropped (``SOUTH_BAND``,
which the ``clk_port`` tree reads), now set with the tree's settings.

After the tree, setup at ss with placement parasitics was -0.002 ns and
hold +0.050 ns, and the shift repair added 888 hold buffers. Global routing
ended with no overflow (102 units at extra iteration 5, none over an SRAM):

.. code-block:: text

    met1   837173   450048   53.76%   0 / 0 / 0
    met2  1048678   432959   41.29%   0 / 0 / 0
    met3  1041691   521923   50.10%   0 / 0 / 0
    met4   664564    80693   12.14%   0 / 0 / 0
    Total wirelength: 13275965 um

Detailed routing, the sign-off and the IR drop of this layout were not run.
