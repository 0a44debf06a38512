===========================
trn_channel to GDS, first pass
===========================

The partition was taken from synthesis to GDS with the scan chains stitched
by placement, the SRAM clocks on the register tree, timing repair after the
tree at both corners, routing to M6, antenna check and fill
(``make -f flow/flow.mk trn_channel-stage-5_1_grt`` then
``trn_channel-orfs-finish``, 8 threads, variant ``base``).

Results
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - scan stitch (``reports/.../scan_chains.rpt``)
     - 10 chains of 519 or 520 flops on ``clk``, 5,199 flops
   * - clock tree and repair
     - 5,935 hold buffers, 433 um2, 8.4% of 5,132 um2 of cells; 4,199 SLVT of
       36,044 cells (11.6%)
   * - global route
     - no overflow, 23% usage (M2 31%, M3 34%, M4 26%, M5 7%, M6 14%);
       setup slack +77 ps; 0 antenna violations
   * - detailed route
     - 0 violations after the last iteration; 0 antenna violations
   * - final (``6_final.odb`` and SPEF, OpenSTA, slow and fast corners)
     - worst setup slack +93.8 ps (SS), TNS 0; worst hold slack +7.5 ps;
       static IR drop 1.8 mV on VDD (0.29% of 0.63 V)

Worst setup path at SS, from the final report::

   g_group[6].g_lane[4].u_lane.write_data[1]$_SDFF_PP0_/QN  390.40
   output11515/Y                                            494.83
   phy_wdata[417] (out)                                     495.58
   clock clk, 1000 + 269.35 propagated - 30 - 650 outside   589.35
   slack (MET)                                               93.76

Cause and fix
=============

The first tree hung each SRAM on the nearest register's leaf net, 40 to
92 um away, which clocked the SRAMs up to 150 ps after their registers. Hold
repair at the write-data pins then ran into the buffer limit (RSZ-0060, 6,614
buffers, hold WNS still -93 ps). Each SRAM now has its own clock buffer next
to its pin, fed from the net above the nearest leaf buffer. Hold then closed
with 5,935 buffers, most of them on scan shift paths (QN to SI).

Open
====

- The tree has up to 213 ps of setup skew (``report_clock_skew``,
  ``map_pending`` at 328 ps against ``u_gate_map`` at 145 ps); the front-band
  spine for the port registers was not built, and the port-register window of
  30 ps around the mean arrival has not been judged on this layout.
- The SRAM feed nets are still 45 to 94 um long at four of the nine SRAMs.
- ``signoff run`` has not been run on this layout, nor the project's checks.
