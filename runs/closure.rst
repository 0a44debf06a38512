====================================
Closure by construction and by rule
====================================

The layout signed off at commit 071e327 closed through three patch rounds a
level whose settings named instance pins, cells and coordinates read on
that one build. A rebuild of the same RTL gave another layout and needed
new lists. We moved each class of violation into the flow stage that owns
its cause, so that the frozen RTL closes from its scripts with no list,
and pinned the thread count of every stage to 8 (``flow/flow.mk``).

Where the hold buffers were
===========================

We sorted the hold buffers of the signed-off layout by the path each one
serves, by its worst hold path, on copies of the routed databases in
``sta`` (one thread a session). Func mode at FF decides almost all of them.

.. list-table::
   :header-rows: 1

   * - Class
     - Partition cells
     - Partition um2
     - Top cells
     - Top um2
   * - ``phy_rdata`` port to register
     - 741
     - 54.0
     - 62
     - 4.5
   * - scan Q to SI
     - 1,736
     - 126.6
     - 3,486
     - 254.1
   * - scan input port to chain
     - 37
     - 2.7
     - 22
     - 1.6
   * - other inputs from the other level
     - 379
     - 27.6
     - 445
     - 32.5
   * - register to register
     - 3
     - 0.2
     - 668
     - 48.7
   * - SRAM inputs
     - 4,238
     - 309.1
     - 284
     - 21.9
   * - total (share of cell area)
     - 7,140
     - 520.7 (9.86%)
     - 4,970
     - 363.5 (8.61%)

Two causes dominate:

- The SRAM view asks 50 ps of hold at every corner, and the SRAM clock
  pins, hung on the register tree beside a leaf buffer, arrived 10 to 20 ps
  after the registers that write them at FF. Chains of 6 to 11 BUFx2 stood
  on 643 SRAM input endpoints.
- The chains were stitched by placement before the tree existed. Of the
  partition's 5,189 links, 3,289 joined flops on different leaf buffers,
  1,398 of them on different gated trees. On those the 5% derate on the
  clock path that the two flops don't share used up the 24 ps of hold that
  a direct link has, and 1,202 links took buffers.

Among the cells that the flow may use, BUFx2_R gives the most hold delay
per area (12.7 ps at FF for 0.073 um2). The delay cells HB1xp67 to
HB4xp67 would give up to 2.3 times as much, but the platform bans every
``*xp*`` cell, so the choice stays.

Partition clock tree
====================

We judged each change on the clock tree step alone, run at 4 threads from
the signed-off layout's placed database (``3_place.odb``, which the
changes before the tree leave as it was), and read the result in
``openroad`` with the flow's SDC and placement parasitics at SS.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - Port register spine of LVT buffers on the clock port's net
     - 14 ps later than its target; one delay stage cannot make it earlier
   * - 2
     - Spine of SLVT buffers, delay stages chosen for the least miss; SRAM
       feeds midway between their driver and their group
     - port registers 305.2 to 310.5 ps (spread 5.3 ps), 2.4 ps ahead of
       the others' mean; SRAM clocks 367 to 421 ps, up to 110 ps after the
       registers, with 160 ps of slew at one SRAM buffer; 6,420 hold
       buffers
   * - 3
     - SRAMs on a branch of their own from the clock port's net; scan
       chains ordered again by clock net
     - every register 70 ps later: the port's net, whose driver is weak,
       now carried two trunks' wires. Links between clock nets 2,625 to
       678
   * - 4
     - Both branches on one root buffer among the tree's buffers
     - SRAMs 220 to 292 ps, 22 to 94 ps ahead of the registers' 314.5 ps;
       one trunk net along the SRAM row read 68 ps of slew; 1,892 hold
       buffers
   * - 5
     - A side buffer for each half of the row, feeds driving the SRAM pins
     - SRAMs within -10.6 and +8.2 ps of their target, but the spine, on
       the same root, 18 ps late
   * - 6
     - A root buffer for each branch
     - spine 8.1 ps ahead of the others (spread 5.3 ps); SRAMs 66 to 93 ps
       ahead; 869 hold endpoints and 1,721 hold buffers after the tree,
       against 1,998 and 5,987 in the signed-off layout's tree step; the
       SRAM root's net read 70.3 ps of slew as a BUFx12, so it became a
       BUFx16f

The partition's register mean moved by up to 15 ps between the balance
and the end of the step (detailed placement and repair), which the leads
leave room for.

DRT-1231 on incremental routes
==============================

Four incremental detailed routes stopped on ``DRT-1231`` (a pin without an
access point), three on SDFHx1 ``SI`` pins and one on a ``D`` pin, on nets
that the round had not touched. Pin access itself was clean in every run
(no standard cell pin without an access point). Written out as DEF, the
source database of each round shows the failing net's kept wire split by
the earlier route on a global-route cell line that runs through the pin's
own M2 shape, 2 to 8 nm inside its end: for example ``net20888`` to
``g_group[1].g_lane[7].u_lane.expected[2]`` ``SI`` (pin 48.905 to 49.028 um)
split at 49.020 um. D and SI of SDFHx1 share one M2 track, so the access
point of SI lies at its right end, next to such a line. When a later pass
rips the net up in the worker on the far side of the line, that worker
holds the wire's end on the pin but none of its access points. Each stop
fell in the pass whose worker edges lie on the split line. The neighbours
differed from case to case, and the nearest new or resized cell stood
22 um away, so padding and orientation cannot help.

A check before detailed routing finds every kept net whose wire ends on a
global-route cell line inside one of its own pin shapes, 26 nets in the
partition's first patch round (17 SI, 6 SE, 3 D) and 12 at the top, and
routes them again from their access points. The partition's first patch
round, repeated incrementally at 4 threads with it, routed in four passes
to 0 violations (1,029, 711, 699, 5, 0), where the earlier tries stopped
in the third. The rule belongs to every incremental route, which after
this change is the late ECO's alone; the base's repair stage routes the
whole level.

Top clock branches and thin margins
===================================

We read the routed top of 26 December in ``openroad`` and ``sta`` (its
variant ``final`` and the earlier rounds) and tried each fix on a copy, at
4 threads.

Partition clock pins. The four branches of the H-tree have the same
lengths, but the router chose each net's layers on its own: a 55 um segment
took 4.8 ps on M6 and up to 13.4 ps on M4 with a detour, and the buffers
behind the slower wires saw 23 to 52 ps of input slew. The pins read 397.3,
395.4, 416.5 and 410.4 ps at SS on the base layout (21 ps apart), 15 ps
apart after the second round, and 3.8 ps after the third round's listed
swaps. The legalizer also moved the run's repeaters, which fell on the
sites of the inner legs and leaves, differently on the two halves.

- ``flow/common/partition_clocks.tcl`` now places every branch buffer on a
  site, the run on a row four rows above the legs and leaves, the left
  half mirrored on the right, and FIRM. On the base layout's placement the
  estimate read 487.6, 489.0, 489.0 and 487.6 ps, and legalization and
  ``check_placement`` passed.
- ``flow/common/partition_clock_balance.tcl``, in the repair stage on the
  routed parasitics, gives each branch's leg and leaf the threshold
  voltage that brings its pin nearest the median of the four. The twins
  share footprint and pins, so no wire changes. On the second round's
  database it turned 396.4, 389.2, 404.2 and 397.5 ps into 396.4, 400.2,
  396.8 and 397.5 ps (3.8 ps), without the third round's extra buffer.
- Holding the branch nets to M6 and M7 in global routing gave 2.6 ps of
  spread at global route, but the global-route step then took about
  55 minutes instead of 19 seconds with timing loaded. We left it out.

The four pins may spread at most 12.2 ps: each partition's port registers
spanned 30.1 ps and the shift mean stood 17.7 ps after the func mean in a
60 ps band. With the spine (5 ps) that budget grows to about 37 ps, and we
hold the pins to 4 ps.

Top setup. The worst path, ``u_apply.record_index[0]`` to
``u_apply.read_word[6]`` (+4.9 ps at SS), crossed the top twice: the word
registers sat by the result SRAMs' outputs (x = 858 um) and the sequence
registers 220 to 300 um away (x = 553 to 635 um). Of its 874 ps, 458 ps
were wire and repeaters, and 12.4 of the 12.7 ps that the last reroute
cost fell on its BUFx2 repeaters. ``flow/trn_top/floorplan.tcl`` now fences
the ``u_apply`` registers under the SRAMs' pin channel. From the same
``3_2_place_iop.odb`` at the same thread count (the control matched the
base exactly), the worst ``u_apply`` path after global placement went from
-56.8 to +338.6 ps with ideal clocks, and the top's worst register slack
after the tree from +1.2 ps to +29.1 ps on placement parasitics, now on
``phy_reg_data[10]``.

Flat hold at the top's inputs. Flat timing takes each input delay from the
register nearest the mean of all registers, a partition's, while the
top's own view takes it from the top register nearest the top's mean. The
top's registers stood 43.4 ps after the partitions' (the 25 ps balance
margin and the patch rounds' clock repeaters), and ``apply_accepted`` read
+45.0 ps of hold alone and +1.2 ps flat, the scan inputs' first registers
as low as -15.6 ps. The balance margin is now 0, and the top's flow
constraints repair its own clk inputs against a minimum delay 15 ps lower
(half a balance stage and the pins' 4 ps). Top port skew, 49.6 ps at
``u_centering.upper_records[90]``, came from three of the patch rounds'
clock repeaters in its clock path: 86 top registers behind three of them
stood 47.9 ps after the top's mean. The patch rounds are gone, and the
repair stage mends clock slew with stronger drivers, which add no depth.

Not yet run: the top built through routing with these changes.

Top clock tree with the new scripts
===================================

We built the top from synthesis through its clock tree step at 4 threads
with this commit's scripts and the signed-off partition's views (variant
``patch3`` of 26 December), in a scratch build, and read the result in
``openroad`` as for the partition. Legalization placed every register in
the ``u_apply`` fence (0 cells in wrong regions).

.. list-table::
   :header-rows: 1

   * - Figure (after the tree step, placement parasitics, SS)
     - Base of 26 December
     - These scripts
   * - Partition clock pins
     - 463.6 to 468.0 ps (4.4 ps)
     - 463.6 to 465.0 ps (1.4 ps)
   * - Links between clock nets in the top's chains
     - 3,498
     - 503 (8 buffers left without a load removed)
   * - Hold endpoints, buffers inserted after the tree
     - 2,769, 3,881
     - 768, 720

In this reading both results show setup misses that the flow's view alone
holds: the partitions' ``scan_en`` inputs (-105.7 and -142.6 ps), which
sign-off holds by case analysis, and clock gate enables of the management
FIFO on ``mgmt_clk`` (-31.2 and -64.8 ps) and of ``u_results`` (-18.0 ps in
the new one), which the global-route and repair steps have still to mend.
We have not yet taken the top further with these scripts.

Repeat build
============

We built the partition twice from synthesis with the scripts of commit
867eb13, at the pinned 8 threads, in two fresh clones of the repository
side by side (``build`` of each a folder of its own), on a machine that
also ran other work. Each stage's database is byte for byte the same in
both builds through global routing:

.. list-table::
   :header-rows: 1

   * - Database
     - SHA-1 (first 12), both builds
   * - ``1_2_yosys.v``
     - d9ad7b5cc124
   * - ``2_floorplan.odb``
     - a3b693e5cb57
   * - ``3_place.odb``
     - 576b61d03c45
   * - ``4_cts.odb``
     - f8b24a259241
   * - ``5_1_grt.odb``
     - 5099c11eb328

Synthesis, floorplan and placement also equal those of the signed-off
layout's build, which ran at another thread count. The detailed route
started in one build at 06:11 and in the other, held back for memory
(17 GB each), at 07:15. Its progress lines (violations at each tenth of
each iteration) are the same in both as far as the second build had come
by 08:40: 13,098, then 10,038, then 7,508 violations in the first
iteration. The first build's route went from 13,098 to 2,556, 1,983, 78,
10, 9, 9 and then 1 violation in each later iteration, and ended at 08:46
after 2 h 34 min (19.1 GB) with that one violation left: M3 spacing between
the signal net ``_08881_`` and SRAM ``g_group[4]`` at (102.28, 61.62) um,
at the SRAM's lower edge. The repair stage routes every signal net again,
so this violation is judged on its result. The route is 274,912 um long
with 368,621 vias (279,662 um on the signed-off layout's base). The
flow's report counts 5,858 timing repair buffers of 477.2 um2, against
10,101 of 785.3 um2 on the signed-off layout's base. Its clock tree step
took 9 min and its global placement 26 min on the loaded machine.

At the tree step the port registers' spine was balanced to 311.2 ps, the
weighted target between the func mean of the other registers (307.9 ps,
4,047 registers) and the mean of those behind no clock gate (333.4 ps,
151), one delay stage ahead of its root; the SRAM feeds took 4 delay
stages in all, and hold repair inserted 1,946 buffers for 870 endpoints.
