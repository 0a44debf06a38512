==========================================
make signoff from a clean checkout
==========================================

We run ``make signoff FLOW_CORES=8 JOBS=8`` in a fresh clone of the
repository, in a folder of its own with its own ``build/``, so that every
stage of both levels is built from committed files. The clone started at
the commit that made the partition's second patch round and the top's
variant ``final`` the defaults. Later commits were pulled in before the
stages that they touch ran: the README, and the patch rounds' second try
on DRT-1231 (below). The run takes longer than a working session, and a
session's end stops it. Finished stages keep their databases, so the same
command goes on from the first stage not yet built.

Why it matters
==============

The signed-off layout was built stage by stage while the scripts were
still being written. Its partition went through the clock tree on 24
December, when the post-CTS hook (``flow/common/post_cts.tcl``) repaired
timing on parasitics estimated before its detailed placement. The hook
has since estimated them again after it. The clean build's
``3_place.odb`` and ``4_1_pre_repair.odb`` of the partition are byte for
byte those of the signed-off chain, and its ``4_cts.odb`` is not: hold
repair after the tree found 1,998 endpoints and inserted 5,987 buffers,
against 1,990 and 5,935. Every later stage differs from there on. This
run is therefore the first of today's scripts from end to end, and its
result, not the signed-off layout, is what ``make`` rebuilds.

Progress
========

Times are wall clock on 26 December, with 8 threads unless noted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - partition, synthesis to GDS (variant ``base``)
     - 06:18 to 08:00
     - global route without overflow; detailed route 1 h 14 min, 17.1 GB,
       0 violations
   * - partition ECO stage (variant ``eco``)
     - 09:00 to 10:25
     - 12 structural edits (SRAM clock feeds, scan output buffers and
       repeaters); 443 buffers and 176 resized for slew, 213 hold
       buffers; global route without overflow; detailed route 1 h 13 min,
       18.0 GB, 0 violations, 283,544 um; views of three corners
   * - whole sign-off of that result, by hand (``signoff run
       signoff/trn_channel.toml -D variant=eco -j 2``)
     - 12:05 to 13:08
     - **SIGNOFF PASS, 27 groups**: setup +42.0 ps, hold +3.8 ps, power
       67.3 mW, 27,105 synthesized cells (lock not applicable, since the
       clone has no lock folder beside it)
   * - partition patch round 1 (variant ``patch``), first try, 6 threads
     - 10:41 to 11:50
     - 17 nets changed; detailed route stopped in its third pass:
       ``[ERROR DRT-1231] Pin
       g_group\[1\].g_lane\[7\].u_lane.expected\[2\]$_DFF_P_/SI does not
       have access point``
   * - the same round with that pin's net routed again, 6 threads
     - 12:05 to 13:05
     - stopped in the same pass on
       ``g_group\[6\].g_lane\[6\].u_lane.expected\[4\]$_DFF_P_/SI``
   * - top, synthesis to GDS (variant ``base``)
     - 10:28 to 13:05
     - global route without overflow, 359,478 um; detailed route 1 h 22
       min, 20.7 GB, 0 violations, 309,967 um
   * - top ECO stage (variant ``eco``)
     - 13:07 to 13:09
     - stopped by hand in its first step, so that the partition's round
       could use all cores
   * - partition patch round 1, second try with the whole partition routed
       in detail (``PATCH_REROUTE=detailed``), 14 threads
     - 13:09 to 14:20
     - 17 nets changed, then 38,541 signal nets routed again in detail on
       the kept guides: 10,460 violations after the first pass, 11 from the
       fifth to the seventh, 0 after the eighth; 283,596 um. Fill, final
       report and GDS followed. The try ran at the commit before the one
       that adds ``PATCH_RETRY``, which differs only in how the second try
       is chosen
   * - partition patch round 2 (variant ``patch2``), 14 threads
     - from 14:20
     - stopped by hand at 14:35, unfinished, in its first pass of detailed
       route (78 nets changed)

Both tries left between 696 and 703 violations, almost all M1 and M2
spacing, through their first three passes. The same round of the
signed-off chain read 890, 696 and 697 there and cleared them in its
fourth pass. The stops came in the third pass, in which the router also
rips up old nets next to its markers. We have not found why the two scan
inputs had no access point there. Each try took about an hour and found a
new pin, so routing one more net per try is no way out. The round now
makes a second try on its own after DRT-1231, with every signal wire taken
off after the incremental global route and the whole partition routed
again in detail on the kept guides.

What is open
============

* The rest of the chain: the partition's second round and views, the
  top's ECO stage and four patch rounds, its variant ``final``, the two
  whole sign-off runs and the project checks. The command goes on from
  the first stage not yet built.
* The patch rounds' settings name cells and nets that the signed-off
  chain's layout has (the top's third and fourth rounds name repeaters
  that its earlier rounds added). In the clean build these may be
  missing, which stops the round, or may be other cells. Their settings
  are to be read again from the clean build's own sign-off reports.
