r26: the hand-off timing models on r24's layout before its ECO round
====================================================================

r26 is the first run of the reworked timing models (``flow/handoff.tcl``
and ``scripts/check_views.py`` as of b6ef0cb and a04748b). It read r24's
routed database and GDS of the base variant, before the ECO round, with the
sign-off's extraction of that layout (``signoff/pre_eco/parasitics``) and
r24's SRAM views. None of it is the signed layout. The models were first
built by the recipe of ``make handoff`` followed by hand, one session for
each corner and mode at one thread (about 3.5 minutes each, the two
sessions of the block's own timing included), with every output in a
scratch folder, and checked by ``scripts/check_views.py`` with
``--selftest``. After the fix, ``make handoff`` itself ran with ``BUILD``,
``SIGNED``, ``SIGNOFF_OUT`` and ``HANDOFF`` pointed at r24 and the scratch
folder and ``NUM_CORES=3`` (19 minutes), and its twelve models were the same
files, byte for byte, as those built by hand.

First run
---------

Every session of the rework ran to its end. Its own lines at ss in shift,
the same before and after the fix below:

.. code-block:: text

   handoff: derates cell {* {early 0.95 late 1.05} sky130_sram_2kbyte_1rw1r_32x512_8 {early 0.85 late 1.15}} net {* {early 0.95 late 1.05}}
   handoff: clk_test split over 3 pins
   handoff: 138 input edges
   cell arcs                        258684      258684           0
   internal net arcs                350926      350926           0
   handoff: 106 outputs of the early model from the early delays

The check then failed at ss in both modes on two outputs alone, out of 464
port checks:

.. code-block:: text

   FAIL func ss_100C_1v60: scan_out[3] setup slack 10.244 ns with the model, 10.209 ns flat, +0.035 ns, tolerance 0.020 ns
   FAIL func ss_100C_1v60: scan_out[3] hold slack 2.250 ns with the model, 2.282 ns flat, -0.032 ns, tolerance 0.020 ns
   FAIL func ss_100C_1v60: scan_out[5] setup slack 8.337 ns with the model, 8.294 ns flat, +0.044 ns, tolerance 0.020 ns
   FAIL func ss_100C_1v60: scan_out[5] hold slack 4.049 ns with the model, 4.089 ns flat, -0.041 ns, tolerance 0.020 ns

Cause
-----

In the flat block ``scan_out[3]`` is driven by ``scan_out_buffer_3``
(``clkbuf_16``) 2.3 mm east of the pin, across 0.392 pF of wire that takes
1.054 ns. With the constraints' 10 fF its arrival is 6.570 ns, without load
6.524 ns, so the load costs 0.045 ns. In the wrapper the model pin carries
the wire as its capacitance and reads the table at 0.4018 pF
(``u_block/scan_out[3]`` 6.461 ns), only 0.010 ns above its value at
0.3918 pF. ``write_timing_model`` builds an output's table from the
driver's own table, which has the driver's resistance but not the wire's,
so the top's load was charged as if it sat at the driver. ``scan_out[5]``
(``buf_16`` 3.5 mm east, 0.73 pF) is the same case. In a session set up as
the model's, a ``set_load`` after the first timing left the arrival
unchanged (6.4038 ns with and without), as the script's note on the dropped
loads says, so the load's cost cannot be measured in the model session
itself.

Fix
---

The separate session that gave the inputs their edges now runs twice at
once, with the block's own constraints, with and without the 10 fF load,
and prints every output's early and late arrival as well. Each delay table
of each output is tilted about the pin's capacitance until it moves over
10 fF as the block does (560fbe7):

.. code-block:: text

   handoff: 105 outputs timed with no load and with 0.01 pF
   handoff: 210 max output tables fitted, by up to 0.0460 ns at 0.01 pF
   handoff: 210 min output tables fitted, by up to 0.0412 ns at 0.01 pF

.. list-table::
   :header-rows: 1

   * - ss_100C_1v60, func and shift alike
     - Outside
     - Outputs, largest difference
     - Inputs, setup and hold
   * - before the fit
     - 4 of 464
     - +0.044 ns
     - -0.132 and +0.108 ns
   * - after
     - 0 of 464
     - -0.002 ns
     - -0.132 and +0.108 ns

At tt and ff the fitted models pass as well, in both modes, with inputs up
to -0.080 and +0.057 ns (tt) and -0.042 and +0.038 ns (ff) and outputs
within 0.001 ns. The whole check, run afresh at every corner and mode with
the self-test, ended with ``views check: passed``.

The inputs were within their tolerance before and after. They keep a
difference on the longest port wires, and the model is pessimistic for
setup and optimistic for hold there (``apb_paddr[4]``, 0.165 pF and an
edge of 0.717 ns at ss). The flat block shows the driver at 0.576 ns and
0.000 ns on the wire to ``input234``. A session set up as the model's,
with a 0.717 ns edge at the pin, gives that wire 0.129 ns, and the wrapper's
``buf_4`` into the lumped 0.165 pF takes 0.539 ns. The model's setup arc
is -1.802 ns against -1.970 ns taken from the flat path.

The self-test now also gives the late model as the early one (24f9b4e),
and failed on all five expected lines, among them
``host_tx_valid hold slack 3.354 ns with the model, 2.707 ns flat, +0.647
ns``.

Not checked
-----------

- The input difference has no derived bound of its own. It stays within the
  allowance that was derived for an ideal edge, at most 0.20 of the
  port's transition.
- The output transition tables are the driver's and are not checked, so a
  chip cell behind ``scan_out[3]`` or ``scan_out[5]`` is timed with too fast
  an edge.
- The models before the fit were checked at ss only.
- ``make views-check`` was not run, since it writes its results under
  ``BUILD``. Its script ran by hand on the views of ``make handoff``, with
  the same result.
- The views of the signed layout remain to be built and checked.
