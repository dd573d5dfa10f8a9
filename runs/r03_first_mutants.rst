r03 First mutant run
====================

``signoff run --only lock,design,bench,mutants`` on commit 8a0bebe, with the
bench passing all nine runs on the RTL.

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 226 s
     error run: with no mutant on, run test=workload,phase_ps=0 of
     washboard_tts_tb does not pass on the RTL as Yosys reads it: BENCH FAIL,
     after: ERROR at 45462.0 ns: port 3: frame with unknown serial 0

Diagnosis. Every run failed on the RTL as Yosys reads it, although all passed
on the same RTL in Verilator. Monitors on the unit boundaries of both readings
showed the first difference in the words that ``rmii_rx`` writes into the
receive FIFO: only byte 0 of each word survived. The indexed part-select write
``word[8*word_bytes[1:0] +: 8] <= frame_byte`` lost its offset in Yosys, with
either form of the index. The synthesized netlist would have sent zeros.

Fix. Each byte lane of the word has its own enable (commit 51c8e0c). The bench
then passed all nine runs on the Yosys reading. No other variable part-select
write is left in the RTL.

The run after the fix (commit 7438780) scored below the bars:

.. code-block:: text

   FAIL  mutants      0 of 2 items passed, 864 s
     fail all: 63.333 % (at least 85), 19 of 30 caught (3 others proved equivalent)
     fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent, 1 set aside)

Most survivors sat in one copy of a replicated unit that the bench never
reached with the class it needs, for example the PCF arithmetic of the
dispatchers of ports 4 and 5. The bench was widened so that every egress port
sees every class (r05).
