r38: the met5 grid against the 2% share, and r39: a trial placement
=====================================================================

The locked limits give the block 2% static drop, its share of the 3%. The
sign-off of r19 measured 34.2 mV on VDD (1.90%) and 46.7 mV on VSS (2.60%)
on 3.2 um met5 straps fed at their west and east ends, and every later
layout has the same grid.

r38 placed 8cb5e9d (``make place NUM_CORES=4`` in a clone, the base
variant) and ran OpenROAD's grid analysis (``analyze_power_grid``) on the
detailed placement, with sources at both ends of every full-width strap as
in ``signoff/power_sources.toml``, default activity (0.1) and tt views. It
gives 122 mW in all, only 21.9 mW of it in the SRAMs, against the
sign-off's workload with about 100 mW in the SRAMs, so its figures are
lower than the sign-off's and only their shape is used:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Near the west and east ends
     - Middle of the die
   * - VDD
     - 18.5 mV (1.03%)
     - 8.3 mV
     - 18.5 mV
   * - VSS
     - 17.5 mV (0.97%)
     - 7.8 mV
     - 17.5 mV

The drop rises parabolically from the ends to the middle, the shape of a
long strap fed at both ends, so more than half of it is in the 5.1 mm met5
straps. 91bcc27 widens them from 3.2 to 10 um (the plan's even-load drop
falls from about 33 to 11 mV). Its SRAM ring straps at 6 um left the VSS
ring strap out of the grid altogether: pdngen does not build it when it
overlaps the VDD ring side 3.4 um away, and the SRAMs' VSS pins were
unconnected (CI's grid check, PSM-0069). The ring straps are back at
3.2 um, with which both grids are connected at the floorplan.

Not done: the analysis of the new grid on the same placement. Rebuilding
the grid on the placed database stopped in ``pdngen`` with ``[CRITICAL
ORD-2008] unknown master term type``, and the placement moved onto a new
floorplan failed the analysis's connectivity check (PSM-0069), so the new
grid is judged only by the next layout's sign-off ``ir``.

r39 placed a snapshot of the working tree taken while the fault mends were
in progress (not a commit) on the new grid, to see the cost of the mends at
placement: synthesis gave 111,930 cells against r38's 106,171 (+5%), 3.840
against 3.804 mm\ :sup:`2` with the SRAMs. Its ideal-clock timing at ss
(``make place-timing``) had one clk_core endpoint at -0.439 ns, a bit of
the new APB bridge link into its synchronizer before the SDC named it
(since named), and the other clk_core paths at +0.419 ns and up.
