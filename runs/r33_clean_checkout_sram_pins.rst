r33: a clean-checkout run with the ECO round's SRAM pin buffers and net caps
==========================================================================

r33 is ``make signoff NUM_CORES=12`` from a clean clone of 574508e under
the project's parent folder, with a new build folder: every stage to the
GDS, the ECO round, the whole sign-off with ``--record`` and the own
checks. It started at 05:24 and reached the routed base layout at 07:10,
the base GDS at 07:19, the ECO database at 07:52 and the ECO GDS at
09:12; the sign-off ended at 10:12 and the own checks at 10:19.

The change it carries
---------------------

r32's three antenna nets ran from the ECO round's wire buffers to SRAM
``din0`` pins on met4 (261 to 974 um, with 11 to 46 diodes each), and 69
of its 77 slew pins at ss were diodes on the round's own nets of 680 to
979 um (``net59476``, 745 um from ``wire59477`` to a clock-gate enable
buffer, carried 40). Both were read from r32's ECO database. 574508e adds
two steps to the round before its setup repair and again after its
second split (``flow/eco_util.tcl``):

- ``sram_pin_buffers``: each SRAM input on a net that the round made, and
  farther than 50 um (``ECO_SRAM_REACH``) from its driver, gets a buf_4
  beside the pin; the pin's wire is then a stub and the long wire ends on
  the buffer's gate, where diodes have room.
- ``cap_new_nets``: the round's nets are cut, as ``split_slow_nets`` cuts
  them, until none reaches farther than 500 um (``ECO_NEW_NET_LONGEST``)
  from its driver.

A trial of the round alone on r30's base layout, in r32's clone with its
copied build folder (r32b below), buffered 56 SRAM pins (36 ``din0``,
17 ``addr0`` and 3 ``web0``), 3 to 21 um from the pin once legalised,
and cut 53 nets in two rounds; the round's setup estimate
stayed at -0.128 ns after the setup repair and -0.186 ns at the end, as
in r32. r33's round gave the same figures: its base layout is r30's
(the base stages' inputs have not changed by content since 7156f83, and
the ECO round read the same setup of -0.579 ns at ss before its repairs).

ECO round
---------

496 cells added (3,822 um\ :sup:`2`), 509 resized, 1,755 nets changed.
The route session routed every signal net again from its guides to no
violations in 1,631 s; the antenna rounds found 265, 15, 6 and 3 nets, and the check after them 1 (``net59067``, a net of the base layout that the session routed again, into ``u_cfg_ram_hi`` ``din0[18]``).

Sign-off
--------

SIGNOFF OPEN, 25 checks passing (routing, lvs, parasitics, drc with the
density deck, ir and structure among them); every failed item is under a
row of ``signoff/pending``, so the verdict is OPEN, not FAIL, for the
first time on this layout. Open:

- antenna: 1 net (r32: 3), ``net59067`` on met4 at ``u_cfg_ram_hi``
  ``din0[18]`` (4,623 against 4,026). It is a base net: the route session
  routes every signal net again from its guides, so base nets into SRAM
  pins change too, while ``sram_pin_buffers`` takes only the round's nets.
- electrical: 11 slew pins at ss (r32: 77), none at tt and ff; worst
  ``u_cfg_ram_hi`` ``din0[16]`` 0.852 ns and ``place42296/A`` 0.803 ns,
  both on base nets. No diode is among them any more.
- slack: setup -0.107 ns at ss, 10 endpoints, -0.471 ns in all (r32:
  -0.104, -0.524), worst ``u_policer/header_stamp[1]`` to the clock-gate
  enable ``_146671_/GATE``; hold met in both modes at the three corners.
- clocks: the test clock's port window in shift at ss, 1.362 ns against
  1.2, 11 of 352.

Own checks: scan shift through every chain, the reset check, outline,
chains, gray pointer skew and hold-fix area (0.80%, 1,291 cells,
12,882 um\ :sup:`2`) pass; hold worst +0.051 ns at ff. clk_core insertion
4.881 ns and skew 0.892 ns at ss (2.717 and 0.475 at tt, 1.771 and 0.303
at ff), clk_port 3.349 and 0.860 at ss, the test clock's skew in shift
2.392, 1.312 and 0.824 ns fail, under the clock rows of the pending list.

What it decided: buffering SRAM inputs at the pin and capping the round's
nets took the antenna nets from 3 to 1 and the slew pins from 77 to 11,
with setup unchanged (-0.107 against -0.104). The misses left are on base
nets that the full reroute changes, so the next step is to apply the pin
buffers to every SRAM input with a far driver, not only to the round's
nets. ``runs/signoff.csv`` is r33's record. The pictures of the README
are drawn from r33's ECO database and global route.

r32b, the trial
---------------

The round of 574508e alone on r30's base layout in r32's clone (variant
``ecotest``, eco.tcl at 12 threads, the route session at 3 beside r33).
Its eco.tcl figures are those above; its route reached no violations
after 6,695 s and its first two antenna rounds found 265 and 15 nets, as
r33's did. It was stopped in its third antenna round once r33 had
overtaken it, and decided only that the round's new steps run.

Hand-off
--------

After the sign-off, ``make handoff`` and ``make views-check`` ran from the
main clone at c01f37b (whose hand-off scripts differ from 574508e's only
in the views check's line by kind) on r33's build folder. The views check
passes: 464 port checks of each mode at each corner, none outside its
tolerance; by kind, the model's slack less the block's, inputs setup
-0.085, -0.044 and -0.029 ns, inputs hold +0.072 (func; shift +0.071),
+0.045 and +0.029 ns, outputs within 0.002 ns at ss, tt and ff.
