======================================
``make signoff`` from a clean checkout
======================================

Stop in the partition's repair stage
====================================

``implement-levels`` runs the partition's repair stage and the top's base
stages side by side in a ``make -j2``. The repair stage ends with one call
of the flow's Makefile with the goals ``do-route do-finish do-gds``, and
each of these calls make again with the stage's steps as separate goals
(``do-5_1_grt do-5_2_route ...``), which depend on one another only by
their order. Each call of the flow inherited make's job server. Once the
top's base ended and gave back its job slot, such a call could start a
step before the step ahead of it had written its database.

Reproduction on the flow's own example design ``gcd`` (ASAP7, built
through the clock tree at 4 threads), 28 December: a ``make -j2`` with
one job that ends at once and one that calls the flow with
``do-route do-finish do-gds``, as the repair stage does.

Without ``-j1``, global routing and density fill started together:

::

   /opt/orfs/flow/scripts/flow.sh 5_1_grt global_route
   /opt/orfs/flow/scripts/flow.sh 6_1_fill density_fill
   [ERROR ORD-0007] .../results/asap7/gcd/base/5_route.odb does not exist.
   make[2]: *** [Makefile:634: do-finish] Error 2
   make[1]: *** [repro.mk:8: a] Error 2

The calling line failed with ``Error 2``, as ``flow/flow.mk:115`` (the
call ``do-route do-finish do-gds`` of the partition's repair stage) did.
With ``-j1`` in the call, the same steps ran in order and wrote
``6_final.gds`` (exit 0).

Every call of the flow in ``flow/flow.mk`` and ``eco/eco.mk`` now has
``-j1``. ``make check-flow-serial`` (in CI) calls a stand-in for the
flow's Makefile, whose second step needs the first step's file, inside a
``make -j2`` with a free slot; it passes. Its self-test passes only when
the same call without ``-j1`` fails on the second step; it does, and the
self-test itself failed when run on a stand-in whose steps could not race.
The flow part of CI (``make -j3 check-flow-serial
check-flow-serial-selftest ci-flow FLOW_VARIANT=ci
VIEW_SOURCE=3_3_place_gp``) passed in a fresh clone of ae9c908.

Run of 28 December
==================

``make signoff`` from the checkout of ae9c908 (the scripts of 8011c80) on
this machine, with an empty ``build``, started 09:01. It was stopped at
14:36 during the partition's ECO, and started again at 15:26 on the same
build folder, with the dates of the inputs restored
(``scripts/input_stamps.py``): every stage up to the partition's ECO was
up to date, and the ECO started again from its copy of the partition's
repair result. It was stopped by hand at 20:18, at the start of its
fourth sign-off run, and the project checks were then run on their own
(``make project-checks``) on the same build. Stage times come from the
flow's logs.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - Partition base, synthesis to final report
     - 10:50
     - Databases equal those of the repeat build of runs/closure.rst
       through global routing (``3_place.odb`` 576b61d03c45,
       ``4_cts.odb`` f8b24a259241, ``5_1_grt.odb`` 5099c11eb328). The
       detailed route took 1 h 15 min and left 1 violation, 274,912 um,
       as that build's did.
   * - Partition repair stage
     - 12:05
     - 10 structural edits, 419 buffers on 333 nets, 407 hold buffers
       for 391 endpoints; detailed route 1 h 01 min, violations
       13,280, 2,794, 2,301, 127, 10, 5, 5, 0; 276,150 um; GDS written.
       Views ``views/base`` written 12:05.
   * - Top base, beside the partition's repair
     - 12:25
     - Detailed route 43 min, 323,081 um; GDS written.
   * - Top repair stage
     - 13:47
     - Detailed route 40 min, violations 7,337, 1,074, 548, 20, 0;
       325,591 um; GDS written.
   * - Flat hold lists for the partition's ECO (``eco_flat/base``)
     - 13:48
     - func at FF: worst hold +5.3 ps; func at SS: worst hold -0.3 ps,
       setup +35.9 ps (lines ``flat_hold`` of the four logs)
   * - Partition ECO (``eco/eco.tcl``), second start
     - 16:55
     - 503 transition misses of the ECO's 100 ps at the start, 6 after
       its transition repair; 189 hold buffers in the flat context (fast
       corner worst hold -7.9 ps before, +5.1 ps after); 2,109 cells
       added, 113 of 36,079 moved; 3,674 nets routed again, detailed
       route violations 10,396, 1,708, 1,308, 24, 4, 3, 3, 0
   * - Top ECO
     - 17:24
     - 15 transition misses after its transition repair; 9 hold
       buffers (fast corner worst hold -10.5 ps before, +6.0 ps after);
       its own setup figure at the slow corner read -156.6 ps (see
       below); 233 cells added, 479 nets routed again, 0 violations,
       325,612 um
   * - ``signoff run signoff/trn_channel.toml``
     - 17:46
     - **SIGNOFF PASS trn_channel**: 29 groups passed (frozen,
       antenna, rebuilt, levels and faults not applicable), the
       record group within 2% of ``runs/signoff.csv``
   * - ``signoff run signoff/trn_top.toml``
     - 19:53
     - **SIGNOFF FAIL trn_top**: 25 groups passed, drc (on 414 of the
       die's 2,070 windows) and lvs among them; failed crossings,
       electrical, clocks and macros (next section) and record: cell area
       4,110.7 um2, setup +35.9 ps and 325,590 um against the 4,279.9 um2,
       +4.9 ps and 316,120 um recorded in ``runs/signoff.csv`` from the
       layout of 071e327
   * - ``signoff run signoff/trn_channel_eco.toml``
     - 20:17
     - SIGNOFF FAIL trn_channel-eco: 29 groups passed (electrical at the
       ECO's 100 ps and slack with its 10 ps hold uncertainty among them);
       record failed: ``runs/signoff.csv`` had no row for the ECO revision.
       A second run of the same command with ``--record``, beside it
       (``build/probe/channel_eco_rec``), wrote the revision's figures to
       ``runs/signoff.csv`` and was **SIGNOFF PASS trn_channel-eco** (29
       groups; setup +37.2 ps, hold +1.5 ps with the 10 ps uncertainty,
       278,104 um)
   * - ``signoff run signoff/trn_top_eco.toml``
     - stopped
     - Stopped by hand at 20:18, a minute in, since a whole top run takes
       about two hours here and the session ends sooner. Its timing groups
       alone (``--only timing``, beside it): slack passes (the ECO
       script's own slow-corner figure of -156.6 ps is not sign-off's);
       electrical fails on 15 pins over 100 ps at SS: the same
       ``cfg_rdata[31]`` input (237.6 ps) and eight ``cfg_addr`` clock
       pins (147.8 ps) as the base, the ports ``phy_reg_data[22]``
       (127.6 ps) and ``phy_reg_valid`` (120.3 ps), the clock pins of
       ``u_results.word_center`` and ``word_valid`` (114.5 ps), and
       ``place24198/A``, ``place24199/Y`` (108.1 and 101.2 ps). Clocks fails as in the base (145.28 ps at
       TT).
   * - ``make project-checks``
     - 20:51
     - Repair results: flat timing passes in all four runs (func SS
       setup +35.9 ps, hold +4.7 ps; func FF hold +10.3 ps; shift SS
       hold +35.9 ps, FF +10.8 ps); layout figures pass (top hold
       buffers 4.43% of cell area, SLVT 4.88%; partition 3.73%,
       13.56%); **clock slew fails** (147.8 ps at SS at the eight
       ``cfg_addr`` registers, 10 pins over the project's 80 ps); scan
       shift (46 chains at the top, 10 in the partition), xprop, Gray
       and the mutant proofs pass. ECO revisions: flat timing passes
       (func SS setup +33.4 ps, func FF hold +1.5 ps), layout figures
       pass, **clock slew fails** as in the base, **transition fails**
       (237.6 ps at ``cfg_rdata[31]``, 5 signal and 10 clock pins over
       100 ps at SS); scan shift through the ECO netlists and the
       four-state reset check on them pass. ``make project-checks``
       exit 2 on the three failed checks

No stage of the flow stopped: both levels went through every stage of
``implement``, and the partition is signed off from the clean checkout.

The top's misses in this run
============================

Sign-off's groups that failed on the top's repair result, with their
figures and what the layout and the logs show of the cause:

- **crossings**: ``scan_out[45]``, the end of the ``mgmt_clk`` chain, is
  driven by ``u_mgmt.u_response_fifo.g_pointer_sync[4].u_write_pointer_sync.stage[0]``,
  the first stage of a pointer synchronizer, which must feed one flip-flop
  and nothing else. ``flow/common/scan_stitch.tcl`` swaps the last two flops
  of a chain that would end on such a stage, but matched the pattern
  ``*sync*.stage\[0\]*`` against the database's names, which keep a
  backslash before each bracket (``...g_pointer_sync\[4\]...stage\[0\]``):
  on the top's placed database the pattern matched 0 of its 24
  synchronizer first stages, and 24 once the backslashes are taken out.
- **electrical**: two pins over the 150 ps transition limit at SS:
  ``g_boundary[0].cfg_rdata[31]`` D, 264.9 ps (TT 244.2, FF 235.4), and the
  output port ``phy_reg_valid``, 163.3 ps (TT 150.8). The repair stage
  buffered the first net beside the partition's pin, 213 um from its one
  load; the buffer's new net has no parasitics in that stage, so the
  resizer read it as a wire of no length. ``phy_reg_valid`` is driven by a
  BUFx4 117 um from its pin on the bottom edge, a wire that ends on a port,
  which the resizer leaves as it is.
- **clocks**: clock slew at TT 145.29 ps (limit 60) at the eight
  ``g_boundary[3].cfg_addr`` registers on ``clknet_3_7_0_g_boundary[3].output_clk``
  (10 of 4,694 clock pins over). The tree builder's buffer stands 124 um
  from them (135 um at the farthest); the repair stage had found the net at
  156.4 ps at SS and given it a BUFx12 for its BUFx8, which does not
  shorten the wire (extracted: 17.9 fF, 4.7 kOhm).
- **macros**: ``lef/trn_channel``, 12 differences between the partition's
  abstract in the top's database and the partition's final LEF: every
  obstruction starts at x 0.067 um in the first and 0.061 um in the
  second. The top's base stages place the partition from the abstract of
  its base layout (``views/early``) and the database keeps that master
  through the repair stage, while the top merges the repair result's
  layout, whose abstract (``views/base``) begins 6 nm further left.

Timing in the same run passed: setup +35.9 ps at SS, hold +8.5 ps at FF,
port skew within limits (sign-off ``slack``, ``clocks`` port skew items).

Changes after this run, measured on the top's repair stage
==========================================================

The scripts of the next commit mend the four misses:

- ``scan_stitch.tcl`` matches the synchronizer pattern on the name without
  backslashes.
- ``repair.tcl``, where ``REPAIR_VIEWS_MASTER`` is set (the top): the
  partition's instances take the master of ``CHANNEL_VIEWS``, the final
  views, before anything else.
- ``repair.tcl``, where ``REPAIR_CLOCK_SPLIT`` is set: a clock net over the
  slew target with a sink more than 80 um from its driver gets buffers of
  the driver's master at most 60 um apart on the way to its far sinks.
- ``repair.tcl``, where ``REPAIR_PIN_REACH`` is set: a partition output's
  pin buffer whose loads stand more than 70 um away drives them through
  repeaters at most 40 um apart.
- ``repair.tcl``, where ``REPAIR_OUTPUT_PORTS`` is set: an output port whose
  driver stands more than 70 um from its pin gets the chain of repeaters
  that scan outputs had.

Two trial versions were run on the top's repair stage alone, in a scratch
build with the base databases of this run (the commands that
``flow/flow.mk`` gives, at 8 threads), and judged by ``signoff run
signoff/trn_top.toml --only timing,crossings``:

.. list-table::
   :header-rows: 1

   * - Scripts
     - electrical
     - clocks (slew at TT)
     - slack (setup SS, hold FF)
     - crossings
   * - this run (8011c80)
     - fail: 264.9 and 163.3 ps
     - fail: 145.29 ps, 10 pins
     - +35.9 ps, +8.5 ps
     - fail
   * - trial 1: one clock buffer halfway on nets from 80 um (4 nets,
       90.5 to 134.8 um)
     - pass
     - fail: 64.03 ps, the 8 ``cfg_addr`` registers
     - +37.2 ps, +9.0 ps
     - fail (placement of this run)
   * - trial 2: nets from 125 um only, buffers 45 um apart (the 134.8 um
       net, two buffers); the partition master of the final views
     - pass
     - fail: 92.85 ps, 2 pins (``u_results.word_center``, on the 116.7 um
       net that trial 1 had split and trial 2 left whole)
     - **-6.2 ps** (1 of 12,304 endpoints: ``u_regs.access_target[0]``
       to ``u_regs.bus_rdata[14]``), +8.5 ps
     - fail (placement of this run)

The committed settings split every net from 80 um, at most 60 um apart:
one buffer on the three nets that trial 1 mended, two on the 134.8 um net
that trial 2 mended. They have not been run. Setup moved from +37.2 to
-6.2 ps between the trials on a path that neither changes (top register to
top register), after the full reroute that ends the repair stage: the
stage has no margin against its own reroute, which is an open weakness.
The master swap was first judged on trial 1's database with the swap done
by a script: ``--only macros`` passed (11 of 11); trial 2 did it in the
stage (``FLW-0996``, 4 instances). The crossings fix changes the placement
stage and was not run: its measure is the pattern count above.

Not yet run: ``make signoff`` on the scripts of that commit. The scripts
change the repair stage of both levels (``flow/common/repair.tcl``) and the
placement stage (``flow/common/scan_stitch.tcl``), so it rebuilds both
levels; the flow's stage rules do not list the hook scripts, so it must
start from an empty ``build``.
