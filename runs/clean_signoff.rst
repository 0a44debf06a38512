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

Checks on the top's second round
================================

These ran on the rebuilt top's ``patch2`` with the rebuilt partition's
``patch2``, once the round's final report was written (20:08).

- ``signoff run signoff/trn_top.toml -D variant=patch2 --only
  slack,electrical,clocks -j 6``: slack passes (36 of 36) and electrical
  passes (13 of 13). Setup is +17.6 ps at SS, where the signed-off top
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
  in the signed-off layout). ``u_channel2`` is clocked about 14 ps after
  ``u_channel1``.
- ``make check-clock-slew CHECKS_TOP_FINAL=patch2``, run on its own after
  that, fails at SS in both modes: 4 of 37,656 ``clk`` tree pins over
  80 ps, worst 83.3 ps at ``u_channel0/sram_clock_feed_1/A`` (69.7 ps at
  FF). ``mgmt_clk`` passes.

Two of these failures come from settings that name the signed-off
chain's cells. The second round buffers the scan input of
``g_entry[13].word[27]``, the first register of ``scan_in[41]`` there.
The rebuilt chains are stitched by placement and start at
``g_entry[15].word[27]`` instead. The partition's second round buffers
the 39 ``read_port`` registers that failed flat in the signed-off
layout. In the rebuilt one, ``u_channel2`` is clocked later, and 48 bits
still fail. The 19 worst of them are in groups 6 and 7. The next rounds are therefore set from
these reports: the top's partition clock branches balanced again, and
hold repaired at the scan inputs' first registers and the ``read_port``
registers that fail here.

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
42 minutes. In the signed-off
chain, the top's first round (whole top, 52 min at 14 threads) and second
round (204 nets, 52 min) took as long as each other. A whole-level route
changes every wire, so slack can move by a few picoseconds, and the round
after it reads the new parasitics.

What is open
============

* The rest of the chain: the top's third and fourth patch rounds, its
  variant ``final``, the two whole sign-off runs and the project checks.
  The command goes on from the first stage not yet built.
* The patch rounds' settings name cells and nets that the signed-off
  chain's layout has (the top's third and fourth rounds name repeaters
  that its earlier rounds added). In the clean build these may be
  missing, which stops the round, or may be other cells. Their settings
  are to be read again from the clean build's own sign-off reports. Those
  rounds can route the whole level in detail from the start
  (``PATCH_REROUTE=detailed``), which costs no more time than the
  incremental route and has not stopped on DRT-1231 so far.
