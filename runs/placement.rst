=========================
Placement of both levels
=========================

trn_channel
===========

The partition was placed on the designed floorplan (210 x 105 um, nine SRAMs
in one row on the back edge, pairs mirrored about 10 um channels, PHY pins
on the bottom edge in lane order) with ``make trn_channel-place`` at 8
threads: global placement timing- and routability-driven, repair, detailed
placement, CORNERS slow and fast, scan flops swapped in after the
floorplan.

At ``NUM_SOURCES = 9`` the first run placed with no setup violation at SS;
detailed placement then failed once on the first floorplan (the run left
``3_5_place_dp-failed.odb``) and passed after the floorplan was revised. At
``NUM_SOURCES = 3`` the run gave, from ``3_detailed_place.rpt``:

::

    detailed place report_tns      tns max 0.00
    detailed place report_wns      wns max 0.00
    detailed place report_worst_slack   worst slack max 204.86
    Startpoint: g_group[1].g_lane[6].u_lane.write_data[3]$_SDFF_PP0_
    Endpoint: phy_wdata[115] (output port clocked by clk)
    Design area 10874 um^2 51% utilization.

The worst register path inside the partition, staging to the SRAM input of
group 4, has 0.5 ps of slack at placement; it is the first path to watch at
the clock tree. The report also shows a max-slew slack of -268 ps before the
tree, on nets that the tree and repair rebuild; slew is judged after the
tree. Global placement took 15 to 19 minutes of the 29 to 37 of each run.

Not run yet: global route (so no overflow figure), the clock tree, hold.

trn_top
=======

The first top placement, with a view of the placed partition, reported WNS
-1,370 ps and TNS -777,307 ps. The worst path ran from ``mgmt_rsp_ready`` to
a framer register of ``mgmt_clk`` and was bounded by 1,000 ps instead of the
5 ns period:

::

    Startpoint: mgmt_rsp_ready (input port clocked by mgmt_clk)
    Endpoint: u_mgmt.u_framer.lost[4]$_SDFFE_PP0P_
                           1000.00 1000.00   max_delay
                          -1369.59   slack (VIOLATED)

Cause: the crossing bound in ``constraints/trn_top/clocks.sdc`` collects its
end registers by name, and inside the flow the database returns escaped
names, so the list came out empty and ``set_max_delay -from [get_clocks
mgmt_clk] -to {}`` bounded every path of the clock. Fix: backslashes are
removed before the match, and an empty list is now an error. With that SDC
the same placed database reads the mgmt path as met (2,627 ps of slack). The
remaining worst paths were the outputs ``cmd_data`` (-139 ps: the register
sits in the middle band, 450 um of buffered wire from its pin) and a
``test_mode`` path to ``mgmt_req_ready`` timed within one clk edge, which
the flow's SDC now cuts since ``test_mode`` is static in every mode.

The placement was run again with both SDC fixes and the flow's SDC cutting
the static ``scan_en`` and ``test_mode`` pins, which are held by case
analysis in every sign-off mode. From ``3_detailed_place.rpt``:

::

    detailed place report_tns      tns max 0.00
    detailed place report_wns      wns max 0.00
    detailed place report_worst_slack   worst slack max 18.81
    Startpoint: u_centering.result_data[18]$_DFFE_PP_
    Endpoint: u_results.u_set_a.u_macro       -8.96   slack (VIOLATED)   (hold, min)
    Design area 94837 um^2 48% utilization.

Setup is met at SS with ideal clocks. The worst hold path, centering into a
result SRAM's 50 ps hold with ideal clocks, is left to hold repair after the
clock tree. The max-slew slack before the tree is -2,097 ps, on the
unbuffered high-fanout nets (resets, scan enable) that repair and the tree
rebuild. Global placement reported that routability-driven placement could
not reach its congestion target (GPL-0089, overflow 0.56 at the end); the
congestion map and a global route are the first step of the next run.

Before / after at the top:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
   * - first placement
     - -1,370
     - -777,307
   * - crossing bound and flow SDC fixed
     - 0 (worst slack +18.8)
     - 0

Scan flops
==========

Swapping each flop for its scan twin by an odb script after the floorplan
deleted the pins that the constraints name, and the flow then read the top's
crossing bounds as a 1 ns bound on every path from ``clk``. Synthesis now maps
every flop to ``SDFHx1_ASAP7_75t_L`` (``flow/common/scan_flops.v``), with the
scan enable and input tied low, and the odb hook after the floorplan only
connects the enables to ``scan_en`` and ties the scan inputs, leaving a place
for stitching.
