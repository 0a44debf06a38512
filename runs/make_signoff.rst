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

``make signoff`` from the checkout of ae9c908 on this machine, with an
empty ``build``, started 09:01. Stage times come from the flow's logs.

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
   * - Partition repair stage (the step that stopped)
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
   * - Partition ECO (``eco/eco.tcl``)
     - running
     - its detailed route was in progress at 14:28 (violations 10,396,
       1,708, 1,308 after its first three iterations)

The run was stopped there, at the end of the session, so the partition's
ECO, the top's ECO, the four ``signoff run`` calls and the project checks
have not run in it, and ``make signoff`` is not yet known to pass.
