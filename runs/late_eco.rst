=======================
Late change by ECO
=======================

The late change raises hold uncertainty from 5 to 10 ps and lowers the
signal transition limit from 150 to 100 ps, clock nets staying at 80 ps.
The ECO stage (``eco/eco.tcl``, rules in ``eco/eco.mk``) runs on a copy of
each level's last routed base database: the partition once, then the top
with the partition's ECO views and layout. It finds its targets by rule,
keeps the clock tree and its wires, locks the cells that were there around
legalization, and routes only the nets whose pins changed or moved, and the
kept nets whose wires the base's route split on a global-route cell line
inside their own pin (runs/closure.rst, DRT-1231). Hold is judged flat:
``eco/flat_hold.tcl`` times the whole block with all four partition copies
and lists each partition endpoint with its worst slack over the copies,
and the partition's ECO repairs those endpoints to 5 ps in that context.

Dry run on the base of commit 071e327
======================================

We wrote the scripts on the routed base of 26 December (the partition's
third patch round and the top's ``final``), in a scratch build, at 4
threads. The split-pin rule was added after this run.

Flat timing of the base with 10 ps of hold uncertainty, one ``sta``
session a mode and corner:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
   * - func setup
     - +4.9 ps (``u_apply.read_word[6]``)
     - +198.3 ps
   * - func hold
     - -3.8 ps (``apply_accepted``)
     - -3.3 ps
   * - shift hold
     - +13.3 ps
     - +0.6 ps
   * - pins over 100 ps
     - 2,737 (89 in the top's logic)
     - 3

The partition's ECO (run 7, after six runs that each stopped on a fault of
the script, since mended: ports without an ``is_clock`` property, a crash
on a port's pin, escaped net names, a placement estimate beside the SPEF
(EST-0104), a ``dont_touch`` register that stopped buffering (RSZ-3006), and
a tree traced from the register pins only). Slack figures are before
routing, on the base's SPEF, in which the nets that the ECO changes have no
parasitics.

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - Pins over 100 ps
   * - base, partition alone
     - +46.3
     - -3.6
     - +207.0
     - +0.6
     - 660
   * - transition repaired to 84 ps
     - +46.3
     - -3.6
     - +207.0
     - +0.6
     - 0
   * - flat context, before hold repair
     - 
     - -3.6
     - 
     - -5.1
     - 0
   * - after hold repair, flat context
     - 
     - +5.2
     - 
     - +5.0
     - 0

- Transition: 1,069 pins over the 84 ps aim; 1,778 buffers on 970 nets
  and 153 cells resized.
- Hold: 2,439 register clock pins took the extra uncertainty of their
  worst copy; 98 buffers for 97 endpoints.
- 1,876 cells added, 153 resized, 116 of 40,824 standard cells moved
  (0.28%, bound 816). 3,251 nets were routed again; the 915 clock nets and
  914 tree cells kept their wires.
- Detailed route: 8,594, 1,617, 1,316, 34, 1, 1 and 0 violations, no
  antenna violation, 3 h 4 min at 4 threads on a loaded machine, 18.2 GB.

During hold repair the setup guard saw 30 ps too much slack on those
2,439 pins, because setting hold uncertainty on a pin cleared its setup
uncertainty; setup read +46.3 ps after the repair as before. The script
now sets both. The run's log stops after routing on an error that an edit
of the script during the run caused; fill, report and GDS were made by
hand.

Not run: sign-off of the partition's ECO revision, its views, flat timing
on it, and the top's ECO. The bases of this commit's scripts, on which the
ECO is to run for real, are not yet built.

Transition check
================

The sign-off limits keep the base's 150 ps, so the 100 ps of the late
change is held by our own check, ``make check-transition`` on the ECO
revision (``scripts/transition.tcl``). It links the top and four copies of
the partition flat in ``sta``, one session a mode and corner, and reads the
slew at every leaf pin and port, signal and clock alike. A pin whose slew
can't be read fails it, as does a missing input. ``make signoff`` runs it
with the ECO's constraints.

On 27 December we ran it on the routed base of commit 071e327 (the top's
``final`` and the partition's third patch round) with the ECO's
constraints, as a trial on real data. The base was repaired to 150 ps, so
it fails, as it should:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Pins read
     - Worst
     - Signal pins over 100 ps
   * - func, SS
     - 656,701
     - 134.9 ps at ``phy_reg_data[23]``
     - 2,737
   * - func, FF
     - 656,701
     - 101.6 ps at ``_19085_/B``
     - 3
   * - shift, SS and FF
     - 656,701
     - as func
     - 2,737 and 3

Its self-test, ``make check-transition-selftest``, passes only when the
check fails on missing parasitics and on the synthesized netlists, whose
reset and scan enable each drive thousands of flops from one cell: there
it read 540,827 pins and failed with 18,059 ps worst and 4,017 signal pins
over.

The four-state reset check on the routed netlists of the same base
(``make check-xprop-gate XCHECK_STAGE=6_final``, as ``make signoff`` runs
it on the ECO revision) passed: no control output unknown after 1,000
``clk`` and 200 ``mgmt_clk`` cycles.
