r16f: CI in two lanes and a placement variant of its own
========================================================

CI passed in 2,820 s at the last landing, and took about 90 minutes before,
against the specification's aim of 20 minutes. Timing-driven global
placement alone took 17 min 45 s in r15, and every CI step ran after the
other.

CI judges no slack and no congestion. Its placement is therefore a variant
of its own (``flow/ci.mk``, built with ``VARIANT=ci`` into its own results
folder) that includes the flow's settings and turns off timing-driven and
routability-driven placement and the resizer's repair during placement
(``flow/ci_resize.tcl``). Detailed placement stays, since the floorplan check
runs ``check_placement``. ``make ci`` runs two lanes side by side, each with
half the cores: the flow lane (``ci-place``, ``early``) and the bench lane
(``function``, ``unit``, ``fifo-depth``). The early sign-off now reads the
stitched placed database, since the constraints name the lockup latches.
No check was dropped.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - global placement without the timing-driven passes, 2 threads
     - 1 min 43 s (17 min 45 s in r15)
   * - ``ci-place`` from an empty build, 2 threads
     - 803 s
   * - ``early``
     - 399 s, of which the tap check 377 s
   * - ``function`` with ``-j 2``
     - 1,460 s
   * - ``unit`` and ``fifo-depth``
     - 119 s and 182 s
   * - ``make ci`` with ``NUM_CORES=4``, HOME unset
     - 1,761 s, 5 passed

On four cores the bench lane sets the pace (1,761 s against 1,202 s for the
flow lane), and the mutants check is most of it. A run on eight cores was
not made. CI's placement is no longer the flow's placement, so its count of
nets across the SRAM row is printed for information only.
