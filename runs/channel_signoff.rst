=====================================
trn_channel: sign-off runs, routed
=====================================

Run 1: the routed partition of the variant ``base``
===================================================

``signoff run signoff/trn_channel.toml -j 6`` on
``build/trn_channel/results/asap7/trn_channel/base/6_final.{odb,gds}``
(signoff 1.6d, func and shift at SS, TT and FF). Verdict: **SIGNOFF FAIL**;
24 groups passed, four failed.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, placement, size, design, equiv, lvs, crossings, parasitics,
       slack, corners, rtl, grid, macros, exceptions, constrained, sdc,
       bench, power, routing, coverage, drc, mutants
     - pass (setup slack +93.4 ps, hold slack +7.5 ps, 23,712 timed
       endpoints, 67.2 mW)
   * - structure
     - fail: ``cfg_rdata[31]`` constant, ``cfg_wdata[31]`` unread
   * - clocks
     - fail: port register skew 57.4 ps at SS and 51.7 ps at TT (limit
       50 ps); the 14 map port registers (``map_addr_reg``,
       ``map_group_reg``, ``map_read_reg``, ``map_pending``) at 307 ps
       against a mean of 250 ps
   * - electrical
     - fail: 46 pins over the 150 ps transition limit at SS (6 at TT and
       FF), worst ``scan_out[3]`` 218 ps; ``scan_out[3]`` and
       ``scan_out[7]`` driven by a flop with no buffer; SRAM clock buffers
       6 to 8 at 170 to 190 ps on their inputs
   * - record
     - error: no row in ``runs/signoff.csv`` yet (written by ``--record``)

Causes, read from the reports and the database
-----------------------------------------------

- The SRAM clock buffers (``flow/common/sram_clocks.tcl``) were hung on the
  net that feeds the nearest leaf buffer. On ``clknet_3_6__leaf_clk_regs``
  five of them spread the net along 95 um of the top edge, besides nine leaf
  buffers: the input slew of ``clkbuf_leaf_15_clk_regs`` rose to 140 ps
  (OpenSTA on ``6_final`` and its SPEF, slow corner), and the map port
  registers behind it were clocked 40 to 60 ps after the rest.
- The chains are stitched after the flow buffered the ports, so two
  ``scan_out`` ports kept the last flop of their chain as driver.
- The flow's repair works on placement and global-route estimates, and left
  46 data pins between 150 and 175 ps after extraction.
- The channel registers are 31 bits wide at most (SEED, bits 30:0), on a
  32-bit register bus: bit 31 is by design constant on reads and unread on
  writes. Both are now listed under ``[[allow]]`` with that reason.

The ECO stage ``flow/common/eco.tcl`` (variant ``eco``) mends the first
three on the routed database.

ECO stage on the partition (variant ``eco``), first runs
========================================================

``make -f flow/flow.mk build/trn_channel/results/asap7/trn_channel/eco/6_final.gds``
(6 threads), log ``logs/.../eco/6_0_eco.log``.

- Edits: SRAM feeds 0 (5 SRAM clock buffers off ``clknet_3_6__leaf_clk_regs``)
  and 1 (4 off ``clknet_3_2__leaf_clk_regs``); ``scan_out[3]`` and
  ``scan_out[7]`` buffered; repair at 120 ps found 121 slew violations
  (145 buffers in 118 nets, 46 cells resized); 151 hold buffers.
- Routing, first run: the router stopped 14 minutes into its first pass on
  ``u_regs.g_group[7].g_lane[2].source[0]``'s D pin without an access point
  (DRT-1231). Second run, with the signal nets of cells beside new cells
  also rerouted (409 plus 7,269 nets): the same pin stopped it again.
  Third run, with one free site beside each new or resized cell and a retry
  that reroutes the nets within 3 um of the stopped pin (276 nets): the
  retry passed that pin, but the router then held 7,148 violations
  unchanged from its 4th to its 64th iteration and was stopped. The ECO
  variant has no routed database yet, and its repairs are not judged.
- To read next: the router's violation report of such a run (which rules,
  where), and whether rerouting the neighbours (7,300 nets) rather than
  only the changed ones (409) caused the jam.

In this run the SRAM feed nets carried their buffers' names, which makes the
written Verilog declare one name twice; the stage now names them
``sram_clock_feed_N_net`` and renames any net that has an instance's name.

The third run's violation report (``eco_route_drc.rpt``, 7,148 entries)
named shorts (2,707), end-of-line keep-outs (2,623) and metal spacing
(1,272), mostly on M2 to M4 and spread over the whole partition, 949 of
them against the supply rails. The router's first pass over the whole
design took 22 minutes, as long as a full route, so the kept wires did not
spare it work either.

ECO stage, run 4: a full route again, then the whole sign-off run
==================================================================

The stage now keeps its edits and repairs, unroutes every signal net and
hands the placement (``4_cts.odb`` of the variant ``eco``) to the flow's
own global route, detailed route, fill, report and GDS steps.
``make -f flow/flow.mk build/trn_channel/results/asap7/trn_channel/eco/6_final.gds
FLOW_CORES=8``.

- Edits and repairs as in the runs above (SRAM feeds 0 and 1, two scan
  outputs buffered, 145 buffers for slew at 120 ps, 151 hold buffers); the
  global-route step's own repair then added 30 buffers for slew and 485
  hold buffers on its parasitics.
- Detailed route: 13,774 violations after the first iteration, 2,846 after
  the second, 1 from about the 20th to the 57th; 1 h 50 min at 8 threads,
  17.2 GB. The one left: M3 spacing between net ``_08881_`` and SRAM
  ``g_group[4].u_map`` at (101.1, 61.6) um.

``signoff run signoff/trn_channel.toml -j 6 --record`` (the ECO variant),
29 minutes: **SIGNOFF FAIL**, 24 groups pass, among them slack (setup
+96.7 ps, hold +3.2 ps, 23,712 endpoints), corners, drc, lvs, equiv, ir,
power (67.3 mW), gatesim, bench, mutants and coverage. Failed:

- clocks: only the pending row for port-register skew, which no longer
  fails (the SRAM feeds fixed it); the row is removed.
- electrical: the pending row for the two flop-driven scan outputs no
  longer fails (removed); transition: 3 pins over 150 ps, all scan
  outputs: ``scan_out[2]`` 176.6 ps, ``scan_out[9]`` 161.9 ps,
  ``scan_out[0]`` 161.6 ps at SS (46 pins before the ECO). An OpenROAD
  session on the same database and parasitics gives the same three
  figures, and its resizer leaves those wires as they are: each ends on a
  port on the back edge, up to 190 um from the chain's last buffer.
- routing: the router's one M3 spacing violation above.
- record: only the pending row for the record, which this run wrote
  (``runs/signoff.csv``); the row is removed.

The stage then got repeaters for the scan outputs (up to 40 um apart,
along the driver's row and up the free column between the SRAMs nearest
the pins, 31 buffers on 8 ports); that run (run 5) is recorded in the
README once it has routed and been judged.

ECO stage, run 5: scan-output repeaters
=======================================

The same command with the repeaters (31 buffers on the 8 scan outputs
whose last buffer stood more than 40 um from the pin, up the column at
x 118.7 um). The global-route step's repair added 30 slew and 485 hold
buffers as before. Detailed route: 13,904, 2,875, 2,185, 86, 15, 13, 12,
12, 0 violations, 2 h 16 min at 8 threads while the top routed beside it.

Whole sign-off run (``signoff run signoff/trn_channel.toml -j 6 --record``)
on this variant, groups read as they ended:

- electrical: the scan outputs pass; 2 pins over 150 ps at SS only,
  ``_39765_/A1`` 154.9 ps and ``_39761_/Y`` 150.9 ps.
- slack passes (36 of 36), lvs, grid, parasitics, corners, crossings pass.
- structure fails: the written netlist shows each repeater chain as a loop
  with two drivers on the port. The driver's net kept the port's name
  (``scan_out[0]`` and so on), and in Verilog a net of the port's name is
  the port, so the driver and the last repeater both drive it. The
  database itself is connected as intended (lvs passes on the GDS). The
  ECO stage now renames such a net before it joins the repeaters; that
  run is not yet made.
- equiv and rtl fail on the same cause: 3 ``phy_wdata`` outputs and 5
  ``mismatch`` registers differ, and loops run through the 8 repeated scan
  outputs, all in the written netlist only (run 4 passed both groups).
- routing passes: the router left no violation in this run (the M3
  spacing of run 4 is gone, and its pending row is removed).
- bench and coverage pass.
- gatesim fails (the final netlist's bench runs see ``phy_wdata`` outside
  a write window), and power and ir end in error because their workload
  run fails the same way; all follow the netlist naming above (run 4
  passed the three). Result: SIGNOFF FAIL, 19 groups pass; the run wrote
  its figures to ``runs/signoff.csv``.

ECO stage, run 6: port-named nets renamed, repair to 105 ps
===========================================================

``make -f flow/flow.mk build/trn_channel/results/asap7/trn_channel/eco/6_final.gds
FLOW_CORES=8`` from the same routed base database, with the stage's two
changes since run 5: a scan output's driver net that is named as its port
is renamed before the repeaters join it, and ``repair_design`` works to
105 ps in place of 120 ps (run 5 left two pins at 150.9 and 154.9 ps after
the reroute, an AO222x2 driving 47 um).

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - ECO edits
     - 2 SRAM clock feeds, 2 scan-output buffers, repeaters on 8 scan
       outputs (3 to 5 each, up the column at x 118.7 um); 12 structural
       edits
   * - repair on the routed parasitics
     - 332 slew violations at 105 ps: 181 cells resized, 418 buffers on
       330 nets; setup met (+80.7 ps); 155 hold buffers (worst hold then
       +15.0 ps against the 15 ps margin); 2 minutes
   * - global route and its repair
     - no overflow, 23.2% usage, 343,174 um; 65 slew nets (114 buffers),
       539 hold buffers
   * - detailed route
     - 14,052, 2,859, 2,279, 78, 10, 9, 9, 0 violations; 1 h 53 min at
       8 threads, 21.7 GB (beside the top's placement and routing)

Whole sign-off run, ``signoff run signoff/trn_channel.toml -j 6 --record``:
every check passed; the groups that failed (structure, equiv, rtl,
electrical, power, gatesim, ir) failed only on their pending rows, which
nothing fails under any longer, so the rows were removed. Figures from its
report (build/signoff/trn_channel/report.json):

- slack: worst setup +36.3 ps (func, SS, ``scan_out[0]`` output budget),
  worst internal setup +183.5 ps, worst hold +6.5 ps (func, FF, into an
  SRAM write-data pin) and +27.5 ps at SS; shift mode the same hold.
- electrical: 0 pins over in all modes and corners, worst 120.9 ps at SS
  (``place16283/A``); no port meets logic without a buffer.
- clocks: port-register skew 42.9 ps at SS (limit 50 ps), clock pin
  slew 21.3 ps at TT; insertion 249.7 ps at SS.
- ir: 0.400% on VSS (2.8 mV), 0.265% on VDD (limit 1%); power 67.29 mW at
  TT on the workload (61.37 mW in the SRAMs).
- drc: 0 deck markers counted against the design (258 rules), routing 0
  router violations; lvs, equiv, rtl, structure, gatesim (24 of 24 runs),
  bench, coverage (lines 99.1%, branches 98.3%), mutants (93.3%, control
  85.0%) pass.
- size: 37,766 placed cells, 5,271.5 um2 of cells, 54.9% utilization of
  the 210 x 105 um die; 282,533 um of wire.

The same command again with those rows gone: **SIGNOFF PASS trn_channel**,
27 groups passed; not applicable: frozen, antenna, rebuilt, levels, goals,
faults, record (``runs/signoff.csv`` holds its figures).
