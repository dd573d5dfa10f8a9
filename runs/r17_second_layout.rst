r17: the second whole layout, with buffered enables and the clk_port tree
=========================================================================

r17 takes the RTL with the fixes of W-1 to W-3, synthesis that keeps every
register as written, the tree stage of r16c, the bounded scan links and
timing repair after the tree bounded to 300 iterations, through the whole
flow on the 40% floorplan of r15. The flow files are those of commit
3094eb5, and the stage stamps of the build match every later commit of
this pass. The two arrangements at 46% (r16a, r16b) had not routed when the
run started, so the floorplan is unchanged. The flow ran at 8 threads to
placement and 10 after, beside other runs, and the whole sign-off at 14.

Flow
----

Synthesis gave 106,052 cells and 3.803 mm\ :sup:`2` (105,718 and 3.796 in
r15), since memories are no longer widened and state machines keep their
encoding. Placement met setup at ss with placement parasitics (clk_core
+0.255 ns). After the tree, ``repair_design`` fixed 426 slew and 18
capacitance misses with 347 buffers, timing repair found 12 setup endpoints
and ended at +0.011 ns, and 84 functional and 849 shift hold buffers went
in (1,120 shift buffers in r15).

Global routing ended with 198 units of overflow after 30 extra iterations
(217 in r15), and detailed routing, for the first time, with none:

.. code-block:: text

    extra iteration   5      10     15    30
    overflow          6,972  2,807  168   198 (met1 3, met2 84, met3 101, met4 10)

    iteration    0       1       2       3     4    5   6   7   8
    violations   125503  56964   52486   7973  782  78  25  25  0

Met4 still carries little (7% of its resources against 38% on met1). The
stages took 18 min (global placement), 7 min (tree), 21 min (global
routing), 69 min (detailed routing) and 9 min (final report).

Sign-off
--------

The whole sign-off ran with ``--record`` from 04:51. When this record was
written it had judged every check but drc, lvs, goals and record (listed in
the README), so its verdict and ``runs/signoff.csv`` are not here. Against
r15:

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r17
   * - Functional setup at ss
     - -9.520 ns, 525 endpoints
     - -5.579 ns, 1,797 endpoints
   * - Functional hold at ss, tt, ff
     - -0.888, -0.615, -0.397 ns
     - -0.229, -0.179, -0.108 ns
   * - Shift hold at ss, tt, ff
     - -1.626, -0.805, -0.516 ns
     - -0.949, -0.614, -0.407 ns
   * - Pins over the slew limit at ss
     - 28,672
     - 3,733
   * - Pins over the capacitance limit at ss
     - 414
     - 198
   * - Port windows of ``clk_port`` in both modes
     - 1.745 ns at ss (func), 2.698 (shift)
     - within their limits
   * - Clock-pin slew at tt
     - 486 ps at 6,799 pins
     - 939 ps at 10 pins
   * - Nets over the antenna ratio
     - 2,077
     - 1,988
   * - rtl check, registers whose next state differs
     - 2,992, and 1,767 RTL registers without a partner
     - 64, and 10 without a partner
   * - Scan links between clock domains in func
     - unbounded
     - bounded, ``constrained`` passes

The worst setup path runs from ``u_frame_buffer/write_after[4]`` to
``g_port[2].u_rx_port/hold[2][18]``, and the slew misses left are the inputs
of the top enable buffers of cloned gates (7.2 ns at
``clk_core__107709__enable_0_buffer/A``) and long nets of placement buffers
(``place37793/X`` at 938 fF). Global routing's own repair is still skipped,
so nothing repairs them with routed wire. The hold misses left are scan
links into ``u_frame_buffer/rd_data`` and the receive FIFOs' read words in
shift, which the tree stage's estimates did not show.

The rtl check's differences now lie only in the dispatchers and one output.
In each of the eight dispatchers synthesis merged ``span[0]`` with another
register and named the result ``target_offer``, so eight registers of the
RTL and eight of the netlist have no partner and the 64 registers that read
them differ. ``host_tx_keep[0]`` is a register without reset that is only
ever written 1, which synthesis made a constant. Neither was changed in this
pass.

Own checks
----------

``scripts/physical_checks.sh`` on the sign-off's parasitics: outline, chains
and gray pointer skew pass; hold cells are 933 (9,331 um\ :sup:`2`, 0.60% of
standard-cell area). Clock insertion and skew, latest sink and spread over
all sinks, in ns:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss
     - tt
     - ff
   * - ``clk_core``
     - 5.261, 1.936
     - 2.920, 1.066
     - 1.859, 0.648
   * - ``clk_port``
     - 3.658, 1.263
     - 2.034, 0.668
     - 1.308, 0.388
   * - ``clk_apb``
     - 2.914, 0.079
     - 1.631, 0.059
     - 1.093, 0.047

The latest ``clk_core`` sink, ``g_port[7].u_rx_port/al_prev[6]``, lies
0.9 ns behind most of the tree at ss (r15: 4.864 ns insertion, 1.705 skew).
The earliest ``clk_port`` sink is a lockup latch's ``GATE_N``.
``scripts/scan_shift.sh`` passes (eight chains of 3,296 or 3,297 registers,
nine lockup latches) and ``scripts/reset_xcheck.sh`` passes on the final
netlist.

Not run: the ECO stage (it has not completed a run, r16e), the hand-off
views and their check on this layout, and ``make signoff`` as one command
from a clean checkout.
