==========================================
make signoff from a clean checkout
==========================================

We ran the steps of ``make signoff`` in a fresh clone of the repository,
in a folder of its own with its own ``build/``, so that every stage of both
levels was built from committed files. The clone started at the commit
that made the partition's second patch round and the top's variant
``final`` the defaults. Later commits were pulled in before the stages
that they touch ran: the README, the patch rounds' second try on DRT-1231
(below), and the third rounds of both levels, whose settings were read
from this build's own reports. The run took longer than a working
session, and a session's end stops it. Finished stages keep their
databases, so each session went on from the first stage not yet built,
through the targets that ``make signoff`` calls, over four sessions on 26
December. The partition's whole sign-off run is SIGNOFF PASS and the
project checks pass. The top's whole run passed every design group and
failed ``record`` (below).

Why it matters
==============

The layout signed off before this run was built stage by stage while the
scripts were still being written. Its partition went through the clock tree on 24
December, when the post-CTS hook (``flow/common/post_cts.tcl``) repaired
timing on parasitics estimated before its detailed placement. The hook
has since estimated them again after it. The clean build's
``3_place.odb`` and ``4_1_pre_repair.odb`` of the partition are byte for
byte those of the stage-by-stage chain, and its ``4_cts.odb`` is not: hold
repair after the tree found 1,998 endpoints and inserted 5,987 buffers,
against 1,990 and 5,935. Every later stage differs from there on. This
run is therefore the first of today's scripts from end to end, and its
result, not the stage-by-stage layout, is what ``make`` rebuilds, and it
is now the signed-off layout.

Progress
========

Times are wall clock on 26 December, with 8 threads unless noted. From
15:01 the clone's chain went on through two of the targets that ``make
signoff`` builds, side by side: the partition's last round and views
(``make -f flow/flow.mk trn_channel-patch-views FLOW_CORES=6``) and the
top's ECO stage and first two rounds (``make -f flow/flow.mk
build/trn_top/results/asap7/trn_top/patch2/6_final.gds FLOW_CORES=8``).
Once the top's ECO stage had written its GDS, at 17:12, the second
command was stopped and started again at 14 threads, since the
partition's stages had ended.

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
   * - partition patch round 2, again from its start, 6 threads
     - 15:02 to 16:21
     - 39 hold buffers in front of the listed ``read_port`` registers;
       the changed nets routed around the kept wires, 0 violations after
       detailed route (1 h 3 min), 283,660 um; fill, final report, GDS and
       the views of three corners, each in a session of its own
   * - whole sign-off of the partition's last round (``signoff run
       signoff/trn_channel.toml -j 6``, variant ``patch2`` by default),
       beside the top's routing
     - 16:26 to 16:48
     - **SIGNOFF PASS, 27 groups**: setup +45.9 ps, hold +5.9 ps, power
       67.4 mW, 5,278.1 um2 of cells, 283,660 um of wire (lock not
       applicable, as above)
   * - top ECO stage (variant ``eco``), 8 threads
     - 15:01 to 17:12
     - 1 structural edit (an SRAM clock feed), 4 stages ahead of the
       register tree, 12 clock nets over 55 ps at SS mended, 6 partition
       outputs buffered; 230 buffers for slew, 357 hold buffers; global
       route 27 min, 361,896 um, no overflow; detailed route 1 h 11 min,
       20.8 GB, 0 violations, 313,946 um
   * - top patch round 1 (variant ``patch``), 14 threads
     - 17:12 to 18:25
     - 316 of 5,174 hold buffers removed (the round allows up to 1,000
       while each path keeps 20 ps), 15 buffers in 12 nets for slew, 2
       data repeater chains, 10 clock repeaters, 1 listed scan-input
       buffer; all 37,328 signal nets routed again: 8,648, 1,381, 883, 31,
       5, 5, 0 violations, 46 min 53 s, 24.2 GB at the peak, 314,790 um
   * - top patch round 2 (variant ``patch2``), 14 threads
     - 18:25 to 20:08
     - 12 buffers in 11 nets for slew, 1 clock repeater (7 far sinks of
       ``clknet_3_4_0_g_boundary[0].input_clk``, 89.3 ps at SS), 80 hold
       buffers for 73 endpoints under the 10 ps margin (worst +0.5 ps in
       the round's session before, +10.0 ps after), 12 listed scan-input
       buffers; 199 nets routed again around the kept wires: 798 and 346
       violations after the first two passes, then the router stopped at
       19:01 in its third pass on ``[ERROR DRT-1231] Pin
       u_mgmt.u_request_fifo.g_entry\[14\].word\[23\]$_DFF_P_/SI does not
       have access point``, again a scan input. The recipe's second try
       began at once, with all 37,234 signal nets taken off and routed in
       detail on the kept guides: 8,748, 1,300, 805, 4, 0 violations,
       41 min 41 s, 23.8 GB at the peak, 315,160 um (19:01 to 19:47); then
       fill, final report and GDS
   * - partition patch round 3 (variant ``patch3``), 6 threads
     - 21:09 to 23:12
     - the SRAM clock feed moved (``sram_clock_feed_1``), 34 hold buffers
       in front of 17 listed ``read_port`` registers; 53 nets routed
       globally, then all 38,612 signal nets in detail on the kept guides:
       13,775, 3,177, 2,335, 92, 12, 12, 0 violations, 1 h 47 min, 17.1 GB
       at the peak, 283,617 um; fill, final report, GDS and the views of
       three corners
   * - top patch round 3 (variant ``patch3``), 8 threads
     - 21:16 to 22:48
     - 3 partition clock buffers on SLVT twins, 12 hold buffers for 11
       endpoints under the 10 ps margin (+10.0 ps after), 7 listed
       buffers (one in front of ``u_channel1``'s clock leaf, six at scan
       inputs' first registers); 36 nets routed globally, then all 37,412
       signal nets in detail: 8,755, 1,259, 819, 25, 6, 6, 0 violations,
       1 h 6 min, 22.0 GB at the peak, 315,156 um; fill, final report and
       GDS
   * - top variant ``final`` (``make -f flow/flow.mk trn_top-patch
       FLOW_CORES=8``): the third round's database with the partition's
       ``patch3`` views and layout
     - 23:12 to 23:42
     - fill, final report and GDS; the netlist is the third round's
   * - whole sign-off of the partition (``signoff run
       signoff/trn_channel.toml -j 4 --out build/signoff/trn_channel``, as
       ``make signoff-runs`` calls it)
     - 23:12 to 23:48
     - **SIGNOFF PASS, 27 groups**: setup +45.4 ps, hold +5.6 ps, power
       67.4 mW, IR drop 0.40% (VSS) and 0.27% (VDD), 5,280.6 um2 of cells,
       283,620 um of wire (lock not applicable, as above)
   * - whole sign-off of the top (``signoff run signoff/trn_top.toml -j 6
       --out build/signoff/trn_top``)
     - 23:42 to 01:52
     - **SIGNOFF FAIL**: 28 groups pass (setup +4.9 ps at SS, hold +9.0 ps
       at FF, clock slew 57.4 ps at TT, port skew 49.6 ps at SS, drc with
       258 rules, lvs, IR drop 1.10% (VDD) and 1.03% (VSS), 288.6 mW),
       and ``record`` fails: ``setup_slack_ns 0.004897, recorded as
       0.049306 (within 0.02)``. DRC ended last, at 7,786 s
   * - ``signoff run signoff/trn_top.toml --only slack --record`` and the
       same for the partition, then ``--only slack,record`` on the top
     - 01:55 to 02:05
     - ``runs/signoff.csv`` holds this build's setup and hold slack at both
       levels; the top's ``record`` group passes (4 of 4)
   * - ``make project-checks``, beside the top's sign-off
     - 23:42 to 00:26
     - every check passes (runs/project_checks.rst, run 11)

Both tries left between 696 and 703 violations, almost all M1 and M2
spacing, through their first three passes. The same round of the
stage-by-stage chain read 890, 696 and 697 there and cleared them in its
fourth pass. The stops came in the third pass, in which the router also
rips up old nets next to its markers. We have not found why the two scan
inputs had no access point there. Each try took about an hour and found a
new pin, so routing one more net per try is no way out. The round now
makes a second try on its own after DRT-1231, with every signal wire taken
off after the incremental global route and the whole partition routed
again in detail on the kept guides.

Checks on the top's second round
================================

These ran on the rebuilt top's ``patch2`` with the rebuilt partition's
``patch2``, once the round's final report was written (20:08).

- ``signoff run signoff/trn_top.toml -D variant=patch2 --only
  slack,electrical,clocks -j 6``: slack passes (36 of 36) and electrical
  passes (13 of 13). Setup is +17.6 ps at SS, where the stage-by-stage top
  read +63.2 ps, and hold is +3.6 ps at FF, +11.2 ps at TT and +22.1 ps
  at SS. The clocks group passes (16 of 16, 18 minutes), with little to
  spare: port skew 49.6 ps at SS (limit 50 ps, at
  ``u_centering.upper_records[90]``) and clock slew 57.8 ps at TT (limit
  60 ps, at ``g_boundary[0].map_rdata[55]``). The run ends ``SIGNOFF
  PARTIAL``, since the other groups did not run.
- ``make check-flat-timing CHECKS_TOP_FINAL=patch2`` fails in three of
  its four runs:

  .. list-table::
     :header-rows: 1

     * - Run
       - Failures
     * - func, SS
       - hold -15.6 ps, ``scan_in[41]`` to the scan input of
         ``u_mgmt.u_response_fifo.g_entry[15].word[27]``. ``phy_rdata``
         hold fails on 48 bits, worst -15.1 ps at ``phy_rdata[1607]``
         into ``u_channel2``'s ``g_group[7].g_lane[0].u_lane.read_port[7]``.
         ``u_channel2``'s port registers sit at +0.6 to +30.6 ps from the
         mean (limit +-30 ps)
     * - func, FF
       - hold -4.1 ps at ``u_centering.upper_records[90]`` SI, -1.1 ps at
         the same FIFO register as at SS
     * - shift, SS
       - ``u_channel1``'s port registers at -32.2 to -2.2 ps from the
         mean, 171 outside
     * - shift, FF
       - pass

  The port registers spread 44.1 ps across the partitions at SS (39.1 ps
  in the stage-by-stage layout). ``u_channel2`` is clocked about 14 ps after
  ``u_channel1``.
- ``make check-clock-slew CHECKS_TOP_FINAL=patch2``, run on its own after
  that, fails at SS in both modes: 4 of 37,656 ``clk`` tree pins over
  80 ps, worst 83.3 ps at ``u_channel0/sram_clock_feed_1/A`` (69.7 ps at
  FF). ``mgmt_clk`` passes.

Two of these failures come from settings that name the stage-by-stage
chain's cells. The second round buffers the scan input of
``g_entry[13].word[27]``, the first register of ``scan_in[41]`` there.
The rebuilt chains are stitched by placement and start at
``g_entry[15].word[27]`` instead. The partition's second round buffers
the 39 ``read_port`` registers that failed flat in the stage-by-stage
layout. In the rebuilt one, ``u_channel2`` is clocked later, and 48 bits
still fail. The 19 worst of them are in groups 6 and 7. The next rounds are therefore set from
these reports: the top's partition clock branches balanced again, and
hold repaired at the scan inputs' first registers and the ``read_port``
registers that fail here.

Third rounds
============

We read the second round's failures again on the rebuilt layout (26
December, from 20:55), with ``sta`` sessions set up as the flat check sets
them and dry runs of the patch script (``PATCH_DRY_RUN=1``), which stop
after the edits and their timing.

- Each partition's port registers span 30.0 ps at SS, so the band of
  +-30 ps around the mean (610.5 ps in func mode over 24,817 registers,
  629.3 ps in shift mode over the top's 6,778) leaves the partition clock
  pins about 11 ps to fall in. The leaf buffers of the matched branches
  drive them at 393.4 (``u_channel0``), 386.2 (``u_channel1``), 401.2
  (``u_channel2``) and 394.4 ps (``u_channel3``) at SS in the flat
  session.
- Dry runs on the top read the pins at 396.4, about 389, about 402 and
  397.5 ps. An SLVT twin of ``u_channel2``'s leaf brings it to 398.1 ps.
  A buffer in front of ``u_channel1``'s clock pin (the script's listed
  hold buffer, ``BUFx2_ASAP7_75t_R``) put it at 438.9 ps with 71.9 ps of
  slew, far too late. In front of its leaf instead, with the leaf and leg
  buffers on SLVT twins, it reads 388.7 ps, in a session where the leg's
  wire to the new buffer has lost its parasitics (12.4 ps of wire delay
  with them), so about 400 ps once routed.
- The 48 failing ``phy_rdata`` bits are those of 17 ``read_port``
  registers. In every copy, the next register reads +5.5 ps or more at SS.
  With the clock moves above, the worst of the 17 would be near -12 ps, and
  every other register stays at +8.3 ps or more at SS and +17.7 ps or more
  at FF.
- The 83.3 ps at ``sram_clock_feed_1/A`` is partition-internal (the same
  in every copy). The feed sits 95 um of wire from its driver, at the left
  end of its four SRAM clock buffers. An SLVT twin of the driver reads
  78.9 ps in a dry run, but it also brings the registers of two branches
  6.8 ps earlier. The feed moves instead, into the rows between SRAMs 2
  and 3, 38 um from its driver.
- The paths across the partition boundaries that the clock moves make
  worse keep their margin: paths into ``u_channel1`` read +50 ps or more
  of hold at FF, and the paths from ``u_channel2`` into
  ``g_boundary[2]`` read +3.7 ps at FF, which the top round's hold repair
  (10 ps margin, after the swaps) covers.

The partition's third round (``flow/trn_channel/patch3.mk``) puts two
buffers in front of each of the 17 registers and moves the feed. The
top's third round (``flow/trn_top/patch3.mk``) moves the two clock pins
and buffers four scan inputs' first registers, from
``scan_in[41]`` (-15.6 ps at SS, two buffers), at ``g_entry[7].word[5]``
(-1.2 ps at SS), ``u_centering.upper_records[90]`` (-4.1 ps at FF, two
buffers) and ``u_centering.row_v1[2]`` (+0.7 ps at FF). It is now the
top's last round. Both route the whole level in detail. They ran side by
side from 21:09 (partition, 6 threads) and 21:16 (top, 8 threads).

Checks on the third rounds
==========================

The README's layout pictures (``runs/trn_channel_routed.png``,
``runs/trn_top_routed.png``) are the flow's own final report images
(``final_all.webp.png``) of the partition's ``patch3`` and the top's
``final`` in this build.

The top's third round was routed first, so flat timing ran on it with the
partition's second round (22:50). The port band passed in all four runs,
and the four partitions' port registers began at 604.3, 601.0, 605.9 and
605.1 ps at SS, against 603.6, 597.1, 611.1 and 604.5 ps before. The scan
inputs' hold misses were gone. What still failed was ``phy_rdata`` hold,
worst -10.0 ps in ``u_channel2``, on the 17 registers that the
partition's round buffers. A partial sign-off run of the same pair
(``--only slack,electrical,clocks -D variant=patch3 -D
channel_variant=patch2 -D channel_views=patch2``) passed: setup +4.9 ps,
hold +9.0 ps, port skew 49.6 ps at SS (limit 50 ps), clock slew 57.4 ps
at TT (limit 60 ps).

With the partition's third round, flat timing and clock slew pass in every
mode and corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second rounds
     - Third rounds
   * - flat hold, func SS / FF
     - -15.6 / -4.1 ps
     - +1.2 / +1.7 ps
   * - failing ``phy_rdata`` bits, worst
     - 48, -15.1 ps
     - 0, +7.9 ps
   * - port registers from the mean, func SS
     - -13.4 to +30.6 ps
     - -8.8 to +26.2 ps
   * - port registers from the mean, shift SS
     - -32.2 to +11.8 ps
     - -26.6 to +8.5 ps
   * - spread across partitions, SS
     - 44.1 ps
     - 35.0 ps
   * - flat setup, func SS
     - +17.6 ps
     - +4.9 ps
   * - worst ``clk`` slew at SS
     - 83.3 ps (``sram_clock_feed_1/A``)
     - 77.8 ps (``clkbuf_leaf_15_clk_regs/A``)

Setup lost 12.7 ps on ``u_apply.record_index[0]`` to
``u_apply.read_word[6]``, a top path that the round did not edit. Its
wires came out longer in the whole-level route. The port skew at the top,
49.6 ps at SS against 50 ps, is that of ``u_centering.upper_records[90]``
and did not move.

DRT-1231 in the patch rounds
============================

Of the four patch rounds that the clean chain has run, two stopped on
DRT-1231 in the third pass of an incremental detailed route: the
partition's first round (twice) and the top's second. Each time the pin
was the scan input of an ``SDFHx1_ASAP7_75t_L`` flop. The top's pin,
``u_mgmt.u_request_fifo.g_entry[14].word[23]`` (mirrored in x), sits in
a row packed with hold buffers and clock buffers of the request FIFO,
and its scan input is driven by an older hold buffer that the round did
not touch. We have not found why the router loses its access point.

Routing only the changed nets saves no time here. The top's second round
routed 199 nets around the kept wires for about half an hour (14 minutes
a pass) before it stopped, and then routed all 37,234 nets in detail in
42 minutes. In the stage-by-stage
chain, the top's first round (whole top, 52 min at 14 threads) and second
round (204 nets, 52 min) took as long as each other. A whole-level route
changes every wire, so slack can move by a few picoseconds, and the round
after it reads the new parasitics.

The ``record`` group holds the run's main figures to ``runs/signoff.csv``
within 2%, a slack within 2% of the period. The file held the
stage-by-stage layout's figures, whose top setup slack was +49.3 ps; this
layout's is +4.9 ps, on ``u_apply.record_index[0]`` to
``u_apply.read_word[6]``. Every other figure was inside its band. The
file was renewed from this layout's slack (the partition's too, which had
passed), and the top's ``record`` group then passed in a partial run.

What is open
============

* The top's whole sign-off run has not been made again since the
  renewal, so the top is not yet signed off. The last one took 2 h 10 min
  at 6 jobs, and its DRC group ended last.

* The clean build has run once. A repeat at the same or another thread
  count, which would show that the layout repeats, has not been run. The
  stages ran at 6, 8 or 14 threads, and the third rounds' settings name
  cells that the scripts create (``partition_clock_leaf_1``,
  ``sram_clock_feed_1``) or RTL registers, so they apply to any rebuild,
  but their margins were read on this one.
* The margins are thin: flat hold +1.2 ps at SS, flat setup +4.9 ps at
  SS, the top's port skew 49.6 ps against 50 ps, and the port band 3.4 ps
  inside its edge.
* DRT-1231 on scan inputs is not understood. Every round now routes the
  whole level in detail, which has not stopped on it.

Whole runs of 27 December
=========================

With the outline goals that the limits now carry (``die_area_um2`` at most
22,050 um2 for the partition and 202,500 um2 for the top), we ran both
levels' whole sign-off again on this layout. The partition's run
(``signoff run signoff/trn_channel.toml -j 3``, 03:14 to 04:19) is
SIGNOFF PASS, 29 groups passed (setup +45.4 ps, hold +5.6 ps, 67.4 mW, die
22,050 um2). The top's run (``-j 5``, from 03:15) passed its groups up to
coverage, and then the kernel's out-of-memory killer stopped its DRC step
(a python3 process of 13.4 GB) at about 04:00, while two detailed routes
of about 17 GB each ran beside it. The run left no verdict and was not
made again, so the top stays not signed off.
