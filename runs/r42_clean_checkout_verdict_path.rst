r42: clean checkout of the flow-state mend, stopped at global routing
=====================================================================

``make signoff NUM_CORES=14`` from a clean checkout of 1840077 in an empty
build folder: the RTL with every fault mend, the 10 um met5 straps and the
SRAM order of 228b7d3. It was meant as the whole sign-off of the current RTL.
It was stopped in the global routing stage, where the flow's timing repair
made no progress.

Synthesis
---------

111,944 cells in Yosys's count (r40: 111,829), in 6 min 45 s. Utilization at
the floorplan 46.57% (cells and SRAMs, 4,027,252 um\ :sup:`2`).

Placement
---------

Setup at ss with placement parasitics and ideal clocks (``make
place-timing``'s script on ``3_place.odb``)::

    group            wns_ns       tns_ns    failing
    clk_core         -1.586       -23.80         25
    clk_port          7.441         0.00          0
    clk_apb           9.294         0.00          0
    path delay        3.340         0.00          0

    worst clk_core endpoints
       slack  depth  start -> end
      -1.586     37  u_policer/header_port[1]$_DFFE_PN0P_ -> u_policer/vd_valid[0]$_DFF_PN0_/D
      -1.550     37  u_policer/header_port[1]$_DFFE_PN0P_ -> u_policer/viol_port[1]$_DFFE_PN0P_/D
      -0.637     36  u_policer/header_port[1]$_DFFE_PN0P_ -> _156618_/GATE
      -0.115     35  u_policer/header_port[1]$_DFFE_PN0P_ -> u_policer/commit_state[1]$_DFFE_PN0P_/D

r41 placed r40's netlist (the RTL before the flow-state mend) on the same
floorplan at +0.124 ns, with no failing endpoint. Global placement took
1,486 s at 14 threads (r41: 1,413 s at 3); its timing-driven passes report a
worst slack of -12 ns in both runs.

Every failing endpoint starts at the policer's header port register and ends
at its verdict: the eight ``vd_valid`` bits, the violation report, the verdict
word's clock gate (``_156618_``) and the commit state. The path selects the
waiting header of the chosen port (``hdr_da[header_port]``), decides whether
it is critical, and turns that, or the window search's decision, into the
verdict (``emit``). Its registers are placed where their other loads pull
them: ``header_port`` at x = 1,870 um and ``vd_valid`` at 1,960 um beside
the receive ports, the verdict word ``vd`` at 4,490 um beside the search
slots and the flow tables, its clock gate at 2,789 um. The worst path
crosses the die's width five times (cell x in um, from the path report)::

    header_port 1,870 -> 4,166 (decode) -> 1,310..1,120 (23 loads)
      -> 1,869 -> 2,196 -> 4,303 -> 2,790 -> vd_valid[0] 1,967

and 15 of its 37 stages are repeaters of long wires (buf_12). In r41 the
same registers stood at nearly the same places (``header_port`` 1,650,
``vd_valid`` 1,680, ``vd`` 4,520) and the path met timing, so the path
depends on where the placer happens to put a few decoders, not on the
floorplan.

Tree and global routing
-----------------------

The tree's repair (``cts_post.tcl``) went from -3.536 ns (77 endpoints) to
-2.314 ns in 667 s and ended at its 300 iterations; hold +0.051 ns. The worst
endpoints are the verdict word's clock gate and the gates
``clk_core_gate_1499`` to ``1503``, whose clock arrives 0.8 ns before the
launching register's (3.442 ns against 4.226 ns at ss).

Global routing (met1 to met4) cleared its overflow in 5 extra iterations in
112 s: met1 51.11%, met2 39.90% (met3 and met4 were not noted before the
stage's log was lost with the stop). Its repair_design took 388 s. Its timing
repair then held at -2.626 ns with 239 failing endpoints from the 1,040th to
the 1,110th iteration, and the run was stopped there as not converging.

Outcome
-------

No routed layout and no sign-off of the current RTL. A path of 37 stages
between registers that the placer puts 2.5 mm apart does not meet 13.33 ns
at ss once its decoders land at the far end.

r43: r42's build folder (its synthesis and floorplan, by their stamps)
placed again with ``make place NUM_CORES=3``, the thread count of r41's
placement, gave the same figures to the last digit (clk_core -1.586 ns,
-23.80 ns, 25 endpoints, the same paths). Placement does not depend on the
thread count, so r41's +0.124 ns came from its netlist, not from its 3
threads.

The mend is in the RTL (396c572): the policer tests the chosen header's
destination address against CT_MARKER in the cycle that loads
``header_port``, into a register, so the header multiplexer and the 32-bit
compare leave the verdict path. r44 placed it at +0.175 ns
(``runs/r44_verdict_register.rst``).
