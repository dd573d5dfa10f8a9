r25: the survivors 13, 104 and 107 of the mutants check answered
================================================================

r25 answers three survivors of the mutants check without an RTL change:
mutant 13 (``u_guardian.ev_block`` never reset) with a new bench run, and
mutants 104 and 107 of the dispatcher with induction proofs outside the
check. The flow was not run.

The check was run twice with
``signoff run signoff/washboard_tts.toml --only lock,design,bench,mutants -j 3``
and an output folder outside the repository: on f96ab5a, before the new run,
and on f73c533, with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - f96ab5a
     - f73c533
   * - bench
     - 16 of 16 items, 11 runs
     - 17 of 17 items, 12 runs
   * - mutants, all modules
     - 29 of 30 (bar 26)
     - 30 of 30
   * - mutants, control logic
     - 17 of 20 (bar 14)
     - 17 of 20
   * - survivors
     - 13, 100, 104, 107
     - 100, 104, 107
   * - mutants check
     - 810 s
     - 880 s
   * - whole run
     - 13 min 31 s
     - 14 min 41 s

Mutant 13 and the run scan_reset
--------------------------------

The interface says that ``test_mode`` bypasses the reset synchronizers and
that a core reset clears every core register. The run
``+test=scan_reset +phase_ps=17300`` raises ``test_mode`` and, for each of
the eight ports as target, sends a frame of a flow that no entry serves on a
trigger port and the same 60 port cycles later on the target, with a guardian
threshold of 1. A first pass measures the distance between the two block
events from ``host_irq`` (90 core cycles on every pair). Three more passes
each place a reset pulse of a quarter cycle, between two clock edges, in the
cycle before, of and after the target's block event, timed from the rise of
``host_irq`` for the trigger's; both frames cross into the core alike, so the
aim does not drift with the clocks' phases. After each pulse the run expects
IRQ_STATUS without a block, drop or release bit (a cut bit only for a port
that was receiving), BLOCKED at 0 and GUARD_THRESHOLD at 4.

The run passes on the RTL, also at port phases of 0, 4.1 and 9.9 ns and with
``+verilator+rand+reset+2``. With the reset taken off ``ev_block`` on every
port (``tests/cases/bench_mutants.json``) it fails with one error per port,
each after the pulse in the cycle of the event, IRQ_STATUS holding the
port's bit. In the second check run the mutant 13 of the draw is caught by
this run.

The run simulates 445 us, against 5,614 us for the eleven others together,
and took 0.6 to 1.0 s alone. The check's figure ``rtl_simulation_s`` went
from 8.2 to 14.9 s between the two check runs, but every run took longer in
the second (settings 1.35 to 2.10 s, workload 0.59 to 1.05 s) while the
machine ran another job, so that figure does not measure the new run.

Mutants 104 and 107
-------------------

``tests/formal/dispatcher_mutants.py`` writes the dispatcher and an edited
copy outside ``rtl/``, instantiates them side by side with the same free
inputs and every register at 0, and runs Yosys's ``sat -tempinduct``. The
miter flags an output that differs (``txf_wr_data`` only while
``txf_wr_en`` is high, as the transmit FIFO loads an entry only at a write
with ``scan_en`` low), a register that differs other than those a case
exempts, and a case's invariant that fails; all of it is proved together.
The edits reproduce the check's mutants as its netlist shows them: for 104,
the select of the multiplexer of ``txf_wr_data[35:32]`` alone.

.. list-table::
   :header-rows: 1

   * - Case
     - Verdict
   * - 104, line 925's condition inverted for first, last and nbytes
     - equivalent: induction closed at length 1, exempting ``txf_wr_data``,
       with five invariants
   * - 104-control, the condition inverted for the whole block
     - different: ``rd_word`` differs at the second step from the zero state
   * - 107, ``permanence_wanted`` stuck at 0 in ``sweep_start``
     - equivalent: induction closed at length 1, exempting the three room
       registers, with one invariant
   * - 107-control, ``permanence_wanted`` stuck at 0 in the idle state's
       permanence branch
     - different: the induction's base case broke on ``main_state`` at the
       fourth step with the outputs equal; the bounded search then found
       ``rd_word`` differing at the fifth

The four cases took 76 s. ``make mutant-cases`` runs them after
``scripts/bench_mutants.py`` (2 min 10 s, two bench builds) and fails when
any case gets another verdict; undecided is never a pass.

Without the invariants (the room registers exempt, nothing else) 107's
induction did not close within 4 steps, and the same holds for 104 with only
its first two invariants; the script calls both undecided. Before the
invariants were written, ABC's ``dprove`` on a miter of the outputs alone
ran 300 s of property directed reachability on 107 and left it undecided.

What stays unchecked
--------------------

- gatesim and coverage were not run; this checkout has no synthesized
  netlist. The run scan_reset has not been run on gates, where the reset
  multiplexer of ``reset_sync`` is a cell.
- The check itself still counts 104 and 107 as survivors; its proof is
  time-limited. The bars are met with them.
- The proofs cover the dispatcher alone. That its outputs reach nothing but
  the FIFO's write port as compared rests on reading ``rtl/washboard_tts.sv``
  and ``rtl/cdc_fifo.sv``.
- The check's mutant 13 is on one bit of ``ev_block``; the netlist's order
  points to port 7, not confirmed. The bench mutant takes the reset off all
  eight bits, and the run reports each port on its own.
- Survivor 100 stays. This draw describes it as
  ``u_registers.pending[86]`` bit 2 stuck at 0; whether that is the counter
  that the review's row names was not checked.
- ``make mutant-cases`` is not part of ``make ci``.
