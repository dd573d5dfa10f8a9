Design review
=============

The plan was reviewed before the RTL was written, by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the clock boundaries and corners, the clock and power plans, and the design's
own hazards. Each finding below was shown with a failing case, and the plan was
changed for it. A second set of cases (R-1 to R-5) was worked through the
revised plan. The last column names the bench run (``+test=NAME``) or flow run
that covers the case. Its state is in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An RC flow at its minimum gap from a sender 50 ppm fast is rejected on
       every second frame, and an offset step between frames shortens the
       measured gap.
     - serious
     - Gaps are measured on the free-running local count. A frame passes at
       the last accepted stamp plus the gap less RC_TOLERANCE, sized for
       200 ppm and the stamp error.
     - bench ``rc``
   * - DR-2
     - A TT flow with three windows per cluster cycle is checked against one,
       so two frames in three are rejected.
     - serious
     - The flow entry gives the first window and the count. The flow state
       keeps the next window, and the policer steps through the flow's
       windows, each checked one cycle from registered bounds.
     - bench ``tt_windows``
   * - DR-3
     - A TT frame sent to two ports leaks its cells, or is sent again after
       release when the next frame is lost upstream.
     - serious
     - The flow state holds a pending egress mask. Each dispatcher clears its
       own bit in an atomic read-modify-write and gives up its own reference.
     - bench ``tt_multicast``
   * - DR-4
     - One full dispatcher stalls the walker, so another port admits a long
       frame over its dispatch point, and a just-fitting frame starts late.
     - serious
     - The walker keeps a position and a horizon per port, dispatchers hold
       four points, every frame starts on a launch with its first words in the
       FIFO, and the timely block keeps a guard band of 12 cycles.
     - bench ``workload`` (FIGURE tt_dispatch_latency_ns)
   * - DR-5
     - Eight queued maximum BE frames take every cell, and a TT frame in its
       window is lost.
     - serious
     - Cells are released one by one as their last reader leaves them. A
       reserve of 32 cells is kept for critical traffic, and BE and host-bound
       frames stay under a quota of 160.
     - bench ``buffer``, ``workload`` (FIGURE frames_lost)
   * - DR-6
     - After a port reset alone the transmitter sees the dispatcher's launch
       toggle out of step and launches early. After a core reset in mid-frame
       the host's next data word is taken as a header.
     - serious
     - Both ends of every crossing are reset with either domain, a launch
       needs a start word at the FIFO head, and the host port resynchronizes
       on a header.
     - bench ``resets``
   * - DR-7
     - A TT frame accepted at its header but ending with a bad CRC leaves a
       record, and its dispatch point sends another frame's cells. A core reset
       leaves stale records.
     - serious
     - The flow state is written only at commit, cells return at a count of
       0, and the state memory is swept after a core reset.
     - bench ``tt_multicast``, ``resets``
   * - DR-8
     - Nine writers each hold part of a maximum frame and take every cell with
       no frame complete. Frames for a port in reset or a stalled host never
       leave.
     - serious
     - Writers never wait for a cell and drop the frame. Each queue has a
       limit. A port that cannot send releases its queue, a TT frame not
       launched at its point is released, and the host queue is released after
       HOST_STALL cycles.
     - bench ``buffer``
   * - DR-9
     - A PCF behind a long frame waits up to 2.56 us in the FIFO with its
       transparent clock already written.
     - serious
     - Every frame starts on a launch at a time the dispatcher chooses, and the
       PCF's transparent clock is computed for that launch.
     - bench ``pcf``
   * - DR-10
     - At a FIFO depth of 11 the count wraps from 21 to 0 with five bits
       changing.
     - serious
     - FIFO_DEPTH is 4, 8 or 16, and any other value stops elaboration.
     - ``make fifo-depth``: elaboration at depth 6, bench at depths 4 and 16
   * - DR-11
     - A stock tree reaches the farthest slices 3.8 ns after the clock pin at
       ss.
     - serious
     - A designed met4 trunk of ``clkbuf_16`` down the middle gaps and along
       the south band, with a budget for each corner.
     - clock-tree run, insertion and skew script
   * - DR-12
     - APB read data and FIFO words timed as synchronous paths fail setup by
       3 to 5 ns and get needless hold padding.
     - serious
     - Every crossing gets ``set_max_delay -ignore_clock_latency`` and
       ``set_false_path -hold`` on pins, with derived bounds, and a gray-skew
       limit of 3 ns.
     - sign-off constrained and slack checks, gray-skew script
   * - DR-13
     - Frames to the host carry no arrival stamp, so the firmware cannot work
       out a PCF's permanence point.
     - minor
     - The host_tx header gives the ingress port, the class and the stamp.
     - bench ``pcf``
   * - DR-14
     - The arrival stamp is not exact to one core cycle.
     - minor
     - The stamp error, 46.7 ns, is derived, and the windows are widened by
       WINDOW_WIDEN.
     - bench ``tt_windows``
   * - DR-15
     - Two flows whose identifiers share the low 9 bits cannot both be
       configured.
     - minor
     - The rule is stated for the host, and a tag mismatch is a violation.
     - bench ``policing``
   * - DR-16
     - A window's two words are written by two APB accesses, so an update is
       not atomic.
     - minor
     - Two schedule halves, switched at a cluster-cycle boundary.
     - bench ``schedule``
   * - DR-17
     - An equality compare is jumped by an offset step, and a window that
       spans the cluster-cycle boundary has its open above its close.
     - minor
     - Compares on the free-running count with absolute times, steps at a
       boundary, and windows that span the boundary handled.
     - bench ``tt_windows``
   * - DR-18
     - After an APB reset the core's late acknowledge of an old write is taken
       for a new one.
     - minor
     - A transaction bit is echoed in the acknowledge, and the staged low word
       is cleared by either reset.
     - bench ``resets``
   * - DR-19
     - With the table row flush to the north core edge, the port-1 tie-offs on
       the SRAMs' top edge cannot be reached.
     - minor
     - The table row stands about 30 um below the north edge.
     - placement run, LVS
   * - DR-20
     - The SRAM address and mask pins' 0.04 ns transition limit cannot be met
       at ss.
     - minor
     - The flow reads a run-time copy of the view without it, the SDC sets a
       transition limit on those pins, and the pins are listed under
       ``[[timing.macro_pin]]``.
     - sign-off electrical check
   * - DR-21
     - FIFO_DEPTH moves the size in coarse steps, and 38,000 cells leave little
       for the dispatchers.
     - minor
     - Queue depths and quotas are derived in the plan, and the planned size is
       corrected if the design is far from it.
     - first synthesis count in runs/
   * - DR-22
     - Few tracks cross the buffer row, and per-port header buses alone need
       550 to 810.
     - minor
     - One header bus through an arbiter, and the floorplan script counts the
       crossing nets.
     - global-route overflow map
   * - R-1
     - An RC flow that pauses for 30 s is rejected on its return, since its
       32-bit stamp wrapped, and its port is blocked.
     - serious
     - The RC state keeps a valid bit with 31 bits of stamp. A background scan
       clears a stamp older than the largest gap, and a flow with no valid
       stamp is accepted.
     - bench ``rc``
   * - R-2
     - An overlong TT frame from a faulty sender holds its port over the
       following dispatch points.
     - serious
     - Before prefetch the dispatcher checks from the stored length that the
       frame ends, gap and guard band included, before the following point or
       the horizon, and otherwise releases and counts it.
     - bench ``tt_multicast``
   * - R-3
     - A dense schedule on one port fills its dispatcher, the single walker
       stops, and the horizon of a port with no points never allows a maximum
       frame.
     - serious
     - Each port has its own read position and horizon, and a position looks
       32,768 cycles ahead, beyond the 9,228 cycles of a maximum frame.
     - bench ``schedule``
   * - R-4
     - A newer TT frame commits after the older one's prefetch began, the
       older frame's cells are released and reused, and a mixture leaves with
       a good CRC.
     - serious
     - The dispatcher clears its pending bit when prefetch starts and keeps its
       reference until it has read the last cell. A commit releases only
       references still pending. The generation count of the first plan is
       then not needed and was left out.
     - bench ``tt_multicast``
   * - R-5
     - Two frames of one RC flow on two ports pass the gap check before either
       commits.
     - serious
     - The gap check is repeated at commit, inside the atomic
       read-modify-write that stores the new stamp.
     - bench ``rc``

Floorplan review
----------------

The outline was fixed at RTL freeze, and the floorplan was then rebuilt with
every SRAM against the north edge. The first set of cases (F-1 to F-4) was
worked through the plan at freeze, and the second (F-5 to F-11) through the
revised Floorplan, Power and Clock trees sections before their first run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - At FIFO_DEPTH 8 the sixteen FIFOs add about 2,240 scan flops, and the
       die at 46% comes to about 8.92 mm\ :sup:`2`, over the 8.80 allowed.
     - serious
     - FIFO_DEPTH is 4 throughout. From freeze on the floorplan takes the
       outline as fixed dimensions (5,115.20 x 1,719.04 um), so a netlist
       change moves the utilization and never the die.
     - sign-off goals ``die_area_um2`` and ``die_aspect``; the floorplan
       check in CI
   * - F-2
     - One supply pin of every SRAM was taken to be out of reach. The case
       was wrong: the supplies are rings, with met4 sides over the full
       height, so every met5 strap across a macro in R0 lands on both nets.
     - none
     - None needed.
     - sign-off ``grid`` and ``power`` on every layout
   * - F-3
     - Port registers within 0.4 ns of their mean can lie 0.8 ns apart,
       against 0.6 ns a domain, and the plan counted 64 port registers where
       there are 56.
     - moderate
     - Every ``clk_port`` sink lies within a 0.6 ns window at each corner,
       designed for about 0.5 ns, the 56 port registers within about 0.2 ns
       of their mean, with equal wire from the pin to each slice tap.
     - own skew check at each corner; sign-off ``clocks``
   * - F-4
     - The block's drop is analysed with ideal supply at the strap ends,
       while the chip grid that feeds them adds its own.
     - moderate
     - The integration notes give the block's drop, the current at each end
       of its straps and the voltage assumed there, so that the chip grid's
       share can be set against the block's.
     - sign-off ``ir``; the integration notes
   * - F-5
     - One row: turned a quarter, each SRAM's met4 ring sides run parallel to
       the met5 straps, 1.74 um wide, and a strap at an even 100 um pitch
       lands on one with a chance of about 5%. Aligned, all ten SRAMs' VDD
       current (44 mA) on one strap drops about 280 mV.
     - serious
     - The one-row arrangement needs a macro grid with met5 straps on each
       turned ring side, or it is dropped.
     - the one-row candidate run
   * - F-6
     - The clk_core trunk of the plan's stage table does not reach the
       farthest register (3,750 um of wire against 4,244 um), its drop and
       trunk nets run 1,900 to 2,600 um against its own 800 um rule, and a
       clkbuf_16 driving 800 um takes 0.39 to 0.50 ns at ss, not 0.35.
     - serious
     - The trunk is derived from the library's tables and the real net
       lengths, as equal stages of at most about 800 um on met4, with one
       local level removed.
     - the clock tree runs, own insertion and skew check
   * - F-7
     - Two rows: the SRAM current sits on the about four straps a net that
       cross each macro, not on all straps evenly, and the buffer row's
       straps alone drop about 43 mV, before the logic's current and with
       nothing left to the chip grid.
     - moderate
     - The drop is measured with the SRAM current where it is drawn. The
       block keeps to 2% of the supply, and the rest is left to the chip
       grid. Straps are added over the rows if the measured drop needs them.
     - sign-off ``ir``; the integration notes
   * - F-8
     - The read register beside the macro conflicts with the channel
       blockages, and ``dout0`` allows only 27.56 fF, reached by about
       120 um of met3.
     - moderate
     - No blockage stands where read registers sit. After global placement
       each read register is moved next to its ``dout0`` pin.
     - sign-off ``electrical``; the floorplan runs
   * - F-9
     - One row: turned, ``csb1`` and ``addr1[6:2]`` face the north edge, and
       ``addr1[8:7]``, ``addr0[1:0]`` and ``wmask0`` lie on the data edge.
     - moderate
     - A strip of cell rows stays between the north core edge and the
       SRAMs for tie cells, and the pin sides are taken from the LEF.
     - the one-row candidate run
   * - F-10
     - Ten port-0 pins of every SRAM (``addr0[8:2]``, ``csb0``, ``web0``,
       ``clk0``) are on its west edge, so the pin edges do not all face
       south.
     - minor
     - Every macro keeps a west gap, and the crossing count includes those
       pins.
     - ``flow/row_crossings.tcl``
   * - F-11
     - The 50 mW of logic power in the supply estimate is below the power of
       the clock nets alone (about 38 mW at full activity).
     - minor
     - The supply estimate takes at least 100 mW of logic, and the sign-off's
       power figure replaces it.
     - sign-off ``power`` and ``ir``
   * - F-12
     - Turned a quarter, an SRAM's port 0 data pins are met4 stubs 1.06 um
       long across its edge, in pairs (``din0[i]``, ``dout0[j]``) 0.68 um
       apart with 0.30 um between them, and its own met4 obstructions start
       0.62 um inside the edge. The detailed router reaches each pin by met4
       along that strip or by a via on the pin, both within 0.3 um of the
       obstructions, and leaves about 100 violations an SRAM (found by run
       r19, not by the review).
     - major
     - fixed in the abstract. The SRAM's layout has no met4 within 6 um of
       that edge but the pin columns, and no met3 closer than its supply
       rings at 1.36 um, which are pins: the kit abstract's obstructions
       there are 5 um coarser than the metal. The flow reads a run-time copy
       (``scripts/sram_abstract.py``) whose met3 and met4 obstructions within
       5 um of the edge are the layout's own shapes less the pins, and that
       stops if any shape there is left uncovered. In the one-SRAM case cut
       from this pass's placement the router ended with no violation after
       four iterations (12, 1, 2, 0), where the kit abstract left 95 after
       eight (runs/r19). Obstructions over the strip had made it worse, and a
       drawn stub was either taken as the whole route or ignored (runs/r19).
     - one-SRAM case (runs/r21); in r21 the port 0 edges routed clean and
       21 violations stood at the port 1 edge's tie nets, where r21's copy
       kept the kit's obstructions; commit 7d110bb redraws that edge too,
       not yet in a run

Weaknesses found later
----------------------

These were found while the units were written and tested, or later by the
checks. The state column names the run that covers each fixed case.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - No.
     - Case
     - State
   * - W-1
     - A position waiting at the end of the next cycle's list reports the end
       of that cycle as its horizon. A negative OFFSET_STEP that is still
       pending moves the true start of the cycle after next earlier, so a
       frame can be admitted that runs into a dispatch point at a small offset
       of that cycle.
     - fixed; a waiting position's horizon is the start of the cycle after
       next with any pending step, followed until the boundary (bench
       ``horizon``)
   * - W-2
     - A waiting position in a half with DISPATCH_COUNT 0 reports ``now`` plus
       32,768 cycles, which can pass a point of the other half when CYCLE_LEN
       is below 32,768.
     - fixed; while the other half holds entries, a waiting position in an
       empty half looks no further than the start of the cycle after next
       (bench ``horizon``, unit bench ``schedule_walker_tb``)
   * - W-3
     - A port whose frame is cut on reception and on the wire in the same
       cycle counts one cut frame, since the two events share one counter
       input.
     - fixed; the frames-cut counter adds both events (bench ``resets``)
   * - W-4
     - The SRAMs' unused second port has its clock tied low, so ten macro
       clock pins carry no clock.
     - open; the port is never selected
   * - W-5
     - Two drops in one cycle (``ev_rx_drop`` with ``ev_queue_drop``, and the
       host's receive drop with its queue drop) share one counter input and
       count once.
     - open
   * - W-6
     - An OFFSET_STEP written and left pending stays pending through a
       disable and re-enable of the schedule, and is taken at the first
       boundary after the restart. The interface does not say what a restart
       does to a pending step.
     - open

Mutants that survive
--------------------

The mutants check passes its bars (r25: 30 of 30 over all modules, 17 of 20
in control logic). Each mutant below is answered by a bench run that catches
it, by a proof outside the check, by reading the RTL, or kept as a listed
miss; ``make mutant-cases`` repeats the bench mutant and the proofs
(runs/r25).

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Change
     - State
   * - 13
     - ``u_guardian.ev_block`` is never reset.
     - caught by the bench run ``+test=scan_reset`` (r25). In functional mode
       the reset synchronizer holds ``core_rst_n`` low over at least one
       edge, at which ``ev_block`` loads 0, so only ``test_mode`` shows it.
       The run sets ``test_mode`` and gives reset pulses of a quarter cycle
       in the cycle before, of and after a block event on each of the eight
       ports, and expects IRQ_STATUS, BLOCKED and GUARD_THRESHOLD at their
       reset values after each. ``signoff run signoff/washboard_tts.toml
       --only lock,design,bench,mutants -j 3`` counts 13 as caught by that
       run; ``scripts/bench_mutants.py`` shows the run passing on the RTL and
       failing on a copy with the reset taken off.
   * - 21
     - ``rx_port.frame_mask`` is never reset.
     - the check's time-limited equivalence proof decided it equivalent in
       one run and not in the next; the function run of the RTL with the
       constant bit 0 of the span proved it equivalent
   * - 100
     - Bit 2 of the pending count of counter 56 (port 7's frames received) is
       stuck at 0.
     - unreachable from the ports. Counter 56 is visited every 72 cycles, and
       two counted frames of one port are at least about 144 cycles apart,
       since a frame of 60 bytes or more takes 384 cycles on the wire and the
       receive path holds only 10 words, so the pending count never exceeds
       1.
   * - 104
     - ``dispatcher.sv`` line 925 (919 before the constant bit 0 of the
       span), ``read_state == READ_WRITE`` inverted in the logic of
       ``txf_wr_data``'s first, last and nbytes.
     - proved equivalent outside the check (r25). The fields of the transmit
       word are then loaded in every other cycle instead of at the write,
       and their inputs cannot change on the edge into the write state, so
       the FIFO samples the same value. ``tests/formal/dispatcher_mutants.py``
       proves it by Yosys's ``sat -tempinduct`` on a miter of the dispatcher
       and the mutated copy, with free inputs and every register at 0: no
       output differs, ``txf_wr_data`` compared while ``txf_wr_en`` is high.
       The induction closes at length 1 with the invariants of
       ``tests/cases/dispatcher_mutants.json``, proved with it: the mutant's
       fields hold the values due while ``read_state`` is READ_WRITE, and no
       sweep and no permanence start runs beside a read. The control, the
       whole block's condition inverted, gets a counterexample.
       Comparing ``txf_wr_data`` only at writes rests on the FIFO loading an
       entry only at a write, which holds with ``scan_en`` low, as the check
       holds it.
   * - 107
     - ``dispatcher.sv`` line 549 (543 before), ``permanence_wanted`` stuck
       at 0 in the sweep start condition.
     - proved equivalent outside the check (r25). The check proved it
       equivalent in r17 and left it a survivor in r25's run, its proof
       being time-limited. The changed sweep start falls only in a
       cycle where the permanence branch is taken, and it loads only
       ``room``, ``room_none`` and ``room_far``, which are loaded again
       before a sweep or TT_CHECK reads them. The same script proves it, its
       induction closing at length 1 with the invariant that the room
       registers differ only outside MAIN_SWEEP and TT_CHECK. The control,
       ``permanence_wanted`` stuck at 0 in the idle state's permanence
       branch, gets a counterexample.
