=====================================
trn_top: clock tree and routing
=====================================

All runs on 8 threads, variant ``base``, with the partition views written
from the routed partition before its ECO (``build/trn_channel/views/base``).

Run 1: stock tree builder, first trial global route
====================================================

The placement of the previous revision, tree built by the stock flow with
the partitions' Liberty insertion (``trn_top-orfs-cts``), then a trial global
route (``global_route -allow_congestion``, 3 congestion iterations).

- Tree: the tree builder put the four partitions and the 33 clock gates on
  one macro tree and balanced both against the partitions' insertion. Top
  flops arrived between 750 and 950 ps at SS (placement parasitics), the
  partition pins at 442 to 492 ps; clock-gate enables missed setup by up to
  612 ps. Worst setup after repair -220 ps (a shift path from ``scan_in[44]``
  at the bottom-left corner).
- Global route: total overflow 978,432 (M2 443,832, M4 226,586), usage 11%,
  1,100,224 um of wire. The congestion report put the overflow under the
  partitions and along the bottom edge, on ``phy_*`` nets and their port
  buffers: with the partitions on the core's edge, the 4,608 PHY port
  buffers had no room below them and were placed in the channels.

Decisions: partition clock pins off the tree and a matched H-tree of their
own (``flow/common/partition_clocks.tcl``); the partitions stand on a strip
of four rows for the PHY port buffers (``flow/trn_top/floorplan.tcl``); the
reset bound counts from the pin in mission mode; scan ports follow their
chains.

Run 2: new floorplan, placement, tree, global route
====================================================

``make -f flow/flow.mk trn_top-orfs-cts``, then the global-route step alone
(``do-5_1_grt``). In this run the top's own chain ports (40 to 45) had been
placed by the pin placer on the bottom edge, because the floorplan's name
pattern for them matched nothing (fixed in ``flow/trn_top/floorplan.tcl``
after this run); the stitch step moved them along the bottom edge to the
x of their chains' first flops.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - scan stitch
     - 5 chains of 804 or 805 flops on ``clk``, 673 on ``mgmt_clk``
   * - partition branches and balance (slow corner, placement parasitics,
       M5 clock wires)
     - partition pins 321.5 ps, partition insertion 240.3 ps (slow view),
       top flops 566.7 ps: the top's flops 4.9 ps early after two stages at
       the root of the register tree
   * - repair after the tree
     - setup: worst -82.7 ps on ``u_channel0/scan_en`` (a flow-only path:
       sign-off holds ``scan_en`` by case analysis); 330 hold buffers, hold
       -34 ps left on a scan input
   * - global route
     - no overflow, 3.5% usage (M2 8.0%, M3 4.3%, M4 4.0%), 367,201 um of
       wire; setup repair left only ``scan_en`` (-90.5 ps); 5,973 hold
       buffers, mostly on ``phy_rdata`` into the partitions at the fast
       corner; legalizing them moved the placement by 19% of its wire
       length (HPWL)

After the hold repair, the global-route step's incremental reroute
(``global_route -end_incremental``) ran for more than 60 minutes at 1.5
cores without ending, and was stopped at the end of the session; the top
has no routed database yet. The 5,973 hold buffers on ``phy_rdata`` were
legalized into the four-row strip and beyond (HPWL +19%). Hold at the
partitions' ``phy_rdata`` pins at the fast corner is the cause to read
next: the branches were balanced at the slow corner only.

Run 3: hold at the partition inputs after global routing (probe)
=================================================================

A probe on run 2's ``4_cts.odb`` (OpenROAD session at 4 threads: placement
estimate with M5 clock wires, then ``global_route`` and
``estimate_parasitics -global_routing``), reading the hold paths at the
fast corner into the partitions' inputs:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - ``u_channel1/clk`` arrival, fast
     - worst hold into a partition, fast
     - hold violations into the partitions, fast
   * - placement estimate
     - 230.6 ps (``u_channel0``)
     - +15.0 ps (``phy_rdata[274]``)
     - 0
   * - global routing
     - 275.1 ps
     - -16.6 ps (``cfg_wdata[22]`` from ``g_boundary[1]``)
     - 1,366

Excerpt of the worst path's capture side after global routing::

   3.29    3.29 ^ clk (in)
  17.81   21.10 ^ partition_clock_trunk/Y (BUFx12_ASAP7_75t_L)
  54.11   75.21 ^ partition_clock_centre/Y (BUFx12_ASAP7_75t_L)
  54.15  129.36 ^ partition_clock_repeat_left/Y (BUFx12_ASAP7_75t_L)
  59.89  189.25 ^ partition_clock_leaf_left/Y (BUFx12_ASAP7_75t_L)
  85.85  275.09 ^ u_channel1/clk (trn_channel)
  87.17  367.26   library hold time

The last stage is 86 ps: one leaf buffer between two partition pins drove
110 um of wire to each pin's 10 fF. That wire's delay grew with the routed
layers and vias, and the balance, made on the placement estimate, no
longer held. The branches were rebuilt (``flow/common/partition_clocks.tcl``)
with a repeater and a leaf buffer beside each pin, a split buffer between
each pair and a repeater every 110 um on the trunk, so that no long wire
ends on a 10 fF pin.

Run 4: floorplan to GDS with the rebuilt partition branches
============================================================

ORFS steps of the variant ``base`` one after another (``place`` and
``cts`` at 6 threads, then ``do-5_1_grt``, ``do-5_2_route`` at 7 threads,
``do-finish do-gds``), with the partition views of its routed database.
The top's GDS holds the partition's layout of its ECO run 4
(runs/channel_signoff.rst).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - global placement 33 minutes; the top's chain ports (40 to 45) on the
       top edge by their chains' ends; 5 chains of 804 or 805 flops on
       ``clk``, 673 on ``mgmt_clk``
   * - partition branches and balance (slow corner, placement parasitics)
     - partition pins 379.0 ps + partition insertion 240.3 ps, top flops
       612.0 ps: +7.3 ps after three stages at the register root and one in
       the partition trunk
   * - repair after the tree
     - setup: only ``u_channel*/scan_en`` (flow-only path) left, -99.6 ps;
       649 hold buffers, worst hold -42.1 ps left on scan inputs
   * - global route
     - no overflow, 3.5% usage, 365,384 um; repair on its parasitics:
       1,277 hold endpoints (worst -48.1 ps), 1,362 hold buffers (2,688
       endpoints and 5,973 buffers in run 2); 27 minutes in all
   * - detailed route
     - 7,627, 1,230, 608, 30, 0 violations after its iterations; 1 h 35 min
       at 7 threads, 19.7 GB; 315,369 um of wire
   * - final report and GDS
     - 31,765 cells; IR drop 0.45% (flow estimate); GDS with the four
       partitions merged

Clock arrival at the branch buffers, read on the routed database with its
extracted parasitics (OpenROAD session, slow corner)::

  partition_clock_centre        (437.6, 111.8)  135.1 ps
  partition_clock_repeat_left   (327.7, 112.0)  189.3 ps   +54
  partition_clock_split_left    (217.7, 111.8)  255.1 ps   +66
  partition_clock_repeat_right  (547.6, 112.0)  210.9 ps   +76
  partition_clock_split_right   (657.5, 111.8)  295.8 ps   +85
  u_channel0/clk 353.2 ps, u_channel1/clk 346.4 ps,
  u_channel2/clk 390.9 ps, u_channel3/clk 394.7 ps

The two halves of the H-tree have the same buffers at the same distances,
but the right half's two 110 um wires are 22 and 19 ps slower after
routing than the left half's, so the two right partitions are clocked
about 40 ps later. That difference is what the flat timing check fails on
(runs/project_checks.rst): port register spread 82.8 ps at SS against
60 ps, and hold on ``phy_rdata`` into ``u_channel2`` and ``u_channel3``.
Not yet tried: shorter branch wires (a repeater every 55 um) so that the
routed layers and detours weigh less, and the branch nets routed on M6
and M7 only, and a balance of the halves on the routed parasitics in the
ECO stage.

Whole sign-off run of the routed top (variant base)
===================================================

``signoff run signoff/trn_top.toml -j 6 --record -D variant=base
-D channel_variant=eco4`` (``eco4``: a copy of the partition's GDS of its
ECO run 4, which the top's GDS also holds; the partition's views are those
of the same run). The top's ECO stage has not been run. Groups as they
ended:

- pass: lock, size, design, equiv, placement, bench (16 of 16),
  parasitics, corners, power, grid, macros, gatesim, coverage, exceptions,
  sdc.
- structure: 16 constant outputs, the zero fields ``cmd_data[13:8]`` and
  ``phy_reg_data[20:11]``; now under ``[[allow]]`` with that reason (a run
  of the structure group alone then passes, 7 of 7).
- electrical: 59 pins over 150 ps at SS, worst ``scan_out[40]`` 612.6 ps
  and ``scan_out[41]`` 318.2 ps; ``scan_out[42]`` and ``scan_out[44]``
  without a port buffer. These are the top's own chain ports, which the
  ECO stage moves and buffers.
- slack: hold into ``u_channel3`` ``phy_rdata`` -42.9 ps at SS (767 of
  12,281 endpoints; 1,134 at FF, -24.7 ps); one output setup miss of
  -3.7 ps (``phy_wdata[1835]`` from ``u_channel3``). Both follow the late
  right half of the H-tree (run 4 above).
- crossings: 1,066 crossings with no entry: the management FIFOs' Gray
  pointers, reset indications and stored words between ``clk`` and
  ``mgmt_clk``, and the partitions' constant ``cfg_rdata[31]``.
- clocks: slew 122.6 ps at TT (limit 60 ps at that corner) on 2 of 4,694
  clock pins (``u_centering.candidate_group_first``).
- constrained: the 4 ``g_boundary[*].cfg_rdata[31]`` flops have no timed
  input (the partition's constant output has no arc in its view).
- later groups: lvs, routing (6 of 6), rtl and mutants pass; ir fails,
  2.108% static drop on VDD and VSS (limit 2%), 14.8 mV inside
  ``u_channel2``. The drc group had not ended when these records were
  written, so its result is not recorded here.

Run 5: top grid, H-tree halves, scan-port buffers, clock sinks
==============================================================

From the floorplan, with the partition views of its ECO run 5 (the same
cells and pins as run 6, whose views the final report and sign-off read).
Changes, each from a figure of run 4:

- power grid: M7 straps 5.4 um apart for each net, in place of 10.8 um
  (``flow/trn_top/pdn.tcl``). Sign-off's static drop in run 4, 2.108%, was
  14.8 mV at ``u_channel2``: sign-off feeds a partition's current into its
  M6 supply straps at the partition's centre, and each strap carried
  2.2 mA over about 5 um of M6 to the nearest V6 stack under an M7 strap
  (read from the ir group's current file). Half the pitch doubles those
  stacks and halves the run.
- partition clock H-tree (``flow/common/partition_clocks.tcl``): each half
  gets a centre buffer of its own, and no buffer drives more than 55 um
  (three repeaters between centre and split). In run 4 the one centre
  buffer drove both halves' 110 um wires; the router put one half on M4
  and the other on M6, and the right half arrived 40 ps late.
- registers farther than 60 um from their leaf buffer move to a nearer leaf
  of the same tree (``CLOCK_SINK_RADIUS``, ``flow/common/post_cts.tcl``);
  in run 4 ``u_centering.candidate_group_first`` hung 141 um from its leaf
  (122.6 ps clock slew at TT). In this run none qualified (the flop has no
  leaf twice as near after this placement; 0 moved).
- a buffer beside each of the top's own scan output ports, driven by the
  chain's last flop (``SCAN_PORT_BUFFERS``, ``flow/common/scan_stitch.tcl``),
  so that the resizer repairs that wire, which it leaves as it is where it
  ends on a port (run 4: ``scan_out[40]`` 612.6 ps).
- the global-route step's repair works with a 20% slew margin
  (``flow/trn_top/pre_global_route.tcl``). The first global route of this
  run, at the plain limit, left 25 pins of 150 to 205 ps at SS on the
  step's own estimate (an OpenROAD session on ``5_1_grt.odb``); the step
  was run again with the margin before detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - global placement 16 minutes at 7 threads; chains as in run 4
   * - partition branches and balance (slow corner, placement parasitics)
     - partition pins 396.7 ps + partition insertion 241.4 ps, top flops
       634.3 ps: +3.8 ps after four stages at the register root and one in
       the partition trunk
   * - repair after the tree
     - 752 hold buffers; setup left only on ``u_channel*/scan_en``
       (-120 ps, a path that exists only in the flow's SDC, where scan_en
       is free)
   * - global route, with the 20% slew margin
     - no overflow, 3.5% usage, 359,777 um; repair: 70 slew nets (119
       buffers, 8 resized), 269 hold buffers; 13 minutes. On its parasitics
       (func SDC, SS, OpenROAD session): setup +8.0 ps, hold +20.5 ps;
       partition clock pins at 407.8, 406.2, 417.8 and 412.2 ps (11.6 ps
       apart; run 4 after routing 48 ps); 26 pins still over 150 ps on
       that estimate (25 before the margin): the constant
       ``g_boundary[0].cfg_rdata[31]/D``, ``u_channel0/scan_en`` and
       repeater inputs such as ``place23155/A`` at 201 ps, 120 um from its
       driver, which the step's repair did not count as violations
   * - detailed route
     - 8,580, 1,445, 828, 20, 2, 2, 0 violations; 1 h 29 min at 7 threads,
       20.2 GB; 310,074 um of wire
   * - final report and GDS
     - run as ``do-finish do-gds`` on the routed database (the plain
       ``finish`` target, which checks dates, had begun to remake the top
       from synthesis because the partition's views were newer; it was
       stopped in global placement, and only the stages before
       placement were rewritten). 29,963 cells (fill, taps and macros
       aside), of them 12,366 repair buffers, 741 clock buffers and 4,694
       flops; the flow's IR estimate 0.38%; the GDS holds the partition's
       layout of its ECO run 6

Whole sign-off run of routed run 5
----------------------------------

``signoff run signoff/trn_top.toml -j 8 --record -D variant=base
-D channel_variant=eco`` (the partition's ECO run 6 and its views). The
top's ECO stage was not run. Groups as they ended:

- pass: lock, size, structure, design, crossings (7 of 7, with the
  management FIFO entries), equiv, placement, bench (16 of 16),
  parasitics, power, corners, coverage, grid, gatesim (24 of 24),
  macros, lvs, exceptions, constrained (19 of 19, with the
  ``cfg_rdata[31]`` case analysis), sdc, routing (6 of 6), mutants, rtl,
  drc (0 violations of the 258 judged rules on 414 of the die's 2,070
  windows; 301,670 markers in the 16 rules that the tool does not judge;
  the GDS holds every wire, via, pin and cell of the database; 82 minutes),
  levels, goals.
- verdict: SIGNOFF FAIL trn_top, 25 groups passed; failed: ir (only on its
  pending row, removed), slack, electrical; open: clocks.
- ir: the drop passes, 1.10% on VDD and 1.03% on VSS (limit 2%; 2.108%
  in run 4); the group failed only on its pending row, now removed.
- electrical: the top's scan ports pass (buffered); 31 pins over 150 ps at
  SS, worst ``g_boundary[0].cfg_rdata[31]/D`` 523.4 ps (fed by a
  partition's constant output, which its view gives no driver),
  ``u_channel0/scan_en`` 174.0 ps, then inputs of a 41-load repair buffer
  (``_20032_/A`` 172.0 ps) and long repeater wires (``place23155/A``
  157.4 ps).
- slack: output setup passes (its row removed); hold into ``u_channel2``
  ``phy_rdata`` -47.1 ps at SS (2,139 of 12,281 endpoints), -34.0 ps at
  TT, -29.5 ps at FF; setup in shift mode -3.0 ps at SS, ``rst_n`` to
  ``u_core_reset.u_sync.stage[0]``, 1 of 12,305 endpoints.
- clocks: slew 81.1 ps at TT (limit 60 ps) at
  ``g_boundary[0].map_rdata[54]/CLK``, 15 of 4,694 clock pins; the other
  14 items pass.

The worst hold path (``timing/func/SS/hold.rpt``) shows why sign-off
and the flat check differ. The SDC times ``phy_rdata`` from the top
register nearest the top's mean clock arrival, here
``u_centering.accumulator[56]`` at 502.5 ps at SS; the partition pin
``u_channel2/clk`` is reached at 405.9 ps and its view asks 221.6 ps of
hold. The balance at the tree step, on placement parasitics, had the top
registers at 634.3 ps against the partitions' 396.7 + 241.4 ps; on the
extracted wires the register tree reads 574.8 ps (mean latest arrival at
SS without derates, measured in ECO run 6 below), about 60 ps faster, and
the hold check takes the reference's launch with the 5% early derate
(502.5 ps), so the input's hold window moved early with it. Next: balance the top's
register tree against the partition branches on routed parasitics (in
the ECO stage) or with the clock wires estimated at their routed layer.

ECO run 6: the top's ECO stage on routed run 5
==============================================

``make -f flow/flow.mk build/trn_top/results/asap7/trn_top/eco/6_final.gds
FLOW_CORES=10`` (variant ``eco``, from run 5's routed database and its
extracted parasitics), each change from a figure of run 5's sign-off run:

- register tree balanced again on the extracted parasitics
  (``flow/common/eco.tcl``, ``ECO_BALANCE_*``): partition clock pins
  397.6 ps + partition insertion 240.4 ps + 25 ps for the early derate on
  the register tree, against the top registers' 574.8 ps: +88.2 ps, four
  BUFx12 stages after the four that the tree step had put ahead of the
  register tree;
- 16 clock nets whose sinks read over 55 ps at SS (sign-off's limit is
  60 ps at TT, which reads about 0.87 times SS here) get a stronger driver
  (BUFx8 to BUFx12, BUFx12 to BUFx16f) and a rule of twice the width and
  spacing for the global route; worst before: 112.3 ps at
  ``clkbuf_leaf_9_clk_regs/A``, 93.0 ps at
  ``g_boundary[0].map_rdata[54]/CLK``;
- the result-SRAM clock buffers get a feed buffer of their own (they hung
  on a tree net with 8 other loads);
- a buffer beside ``u_channel0/cfg_rdata[31]``, whose load read 525.2 ps;
- the reset ports' 1 ns bound (``constraints/trn_top/interfaces.sdc``)
  applies in mission mode only: in shift mode the reference register's
  clock arrival and the 300 ps outside left under 100 ps for the wire.

The stage's scan-port step, which moves the top's chain ports to their
chains' ends, was switched off for the top (``ECO_SCAN_PORTS_FOLLOW``): on
the first try it moved no pin, took their buffers off, and three of its
new buffers failed the placement check.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - ECO stage (4 minutes)
     - repair at 105 ps: 187 slew nets, 226 buffers, 7 resized; setup left
       only on ``u_channel*/scan_en`` (-79.2 ps, a path of the flow's SDC
       alone); 429 hold buffers, worst hold +15.0 ps (flow SDC, both
       corners)
   * - global route (47 minutes)
     - 363,296 um, no overflow. The stage's SDC carried its 105 ps limit,
       so the step's repair (20% margin) worked to 84 ps: 1,077 slew nets,
       1,272 buffers, 450 resized. Setup repair left 20 endpoints, all
       ``scan_en`` (flow only). Hold repair: 1,646 endpoints under the
       15 ps margin, 2,052 hold buffers; ``g_boundary[2].map_rdata[8]``
       stayed at -16.6 ps (FF)
   * - judged at global route (OpenROAD session, func SDC, SS, the step's
       parasitics)
     - setup -1.8 ps (``phy_reg_data[9]``), hold +24.2 ps;
       ``phy_rdata`` hold into ``u_channel2`` +92.7 ps (-47.1 ps at
       sign-off of run 5); register tree 737.5 ps against partition pins
       420.3 + 265.4 ps; 71 clock pins over 55 ps on this estimate (the
       wide rule is not in it); transition: the buffer at
       ``u_channel0/cfg_rdata[31]`` drives 376 um to its register
       (811.9 ps, a constant net that the resizer leaves), and a new
       repair buffer drives 257 um to ``u_centering.u_ring_gate`` ENA
       (620.5 ps)
   * - first detailed route (10 threads)
     - 9,135, 1,738, 1,125, 252, 190, 168, 153, 142, 135 violations; from
       the fourth iteration on all of them rectangles-only errors on M4
       and M5 of the widened clock nets. Stopped after 1 h 35 min
   * - second detailed route (14 threads, from the same global route)
     - the widened nets keep double spacing at the layers' own width
       (``flow/common/pre_detail_route.tcl``): 8,487, 1,302, 690, 15, 3,
       3, 0 violations; 58 minutes, 21.7 GB; 315,347 um of wire
   * - final report and GDS (``do-5_3_fillcell`` to ``do-gds``)
     - 33,965 cells (fill, taps and macros aside), 16,362 repair buffers,
       741 clock buffers, 4,694 flops; the flow's IR estimate 0.38%;
       26 minutes, most of it the drop analysis

The patch stage (``flow/common/eco_patch.tcl``, variant ``patch``) is
written for what the routed result still misses: repair_design at 120 ps,
repeater chains for pins the resizer leaves (the constant partition
output), a repeater midway for far clock sinks, hold without margin, and
detailed routing of the changed nets only. It was tried on run 5's routed
database: its edits and placement ran (1 repeater chain, 17 clock
repeaters); with hold repair it added 4,261 hold buffers, whose 8,203 nets
the incremental global route had not finished after 50 minutes (stopped);
without hold repair, 140 nets had their global routes at once. Its
detailed routing was not completed on any database.

Whole sign-off run of ECO run 6
-------------------------------

``signoff run signoff/trn_top.toml -j 14 --record`` (variants ``eco`` at
both levels, the defaults). Groups as they ended:

- verdict: SIGNOFF FAIL trn_top, 26 groups passed; failed: slack; open:
  clocks, electrical (54 minutes at 14 cores, drc most of it).
- pass: lock, size, design, structure, equiv, bench (16 of 16), coverage,
  parasitics, corners, crossings (7 of 7), placement, gatesim (24 of 24),
  power, rtl, mutants, grid, macros, exceptions, constrained (19 of 19),
  lvs, sdc, ir (1.10%, limit 2%), routing (6 of 6), drc (0 violations of
  the judged rules on 414 of 2,070 windows; 301,880 markers in the 16
  rules that the tool does not judge), levels, goals (272 cycles a point).
- figures (runs/signoff.csv): setup +72.7 ps at SS, mean clk arrival at
  the top's registers 630.9 ps at SS (partition pins plus insertion about
  640 ps), port skew 28.4 ps, 33,965 cells, 315,347 um of wire.
- slack: setup passes in every mode and corner (``rst_n`` in shift mode
  now has the shift clock's bound); hold fails on one endpoint only,
  ``scan_in[42]`` to ``u_centering.u_run_scan.g_lane[6].open_start[0]``
  (its scan input), -1.2 ps at SS and -0.5 ps at FF, in both modes.
  ``phy_rdata`` into the partitions, -47.1 ps in run 5, passes. The
  ``setup*`` pending row was stale and is removed.
- electrical: 62 pins over 150 ps at SS, 13 at TT and FF. Worst
  ``g_boundary[0].cfg_rdata[31]/D`` 646.1 ps: the ECO stage's buffer stands
  beside the partition pin, and its register 376 um away, on a net that
  case analysis holds at 0 and that the resizer therefore leaves; then
  ``g_boundary[3].cfg_rdata[31]/D`` 276.0 ps, ``u_centering.u_ring_gate``
  ENA 229.3 ps (a repair buffer of the global-route step, 257 um away),
  and scan-enable pins of ``g_boundary[2]`` and ``u_mgmt.u_framer``
  registers at 150 to 176 ps.
- clocks: 14 of 16 items pass; slew 95.5 ps at TT (limit 60 ps) at
  ``g_boundary[0].map_rdata[34]/CLK``, 7 of 4,694 clock pins (15 in run
  5, worst 81.1 ps). The stronger drivers did not bring the
  ``g_boundary[0]`` input registers' net under the limit, and the wide
  rule did not reach the detailed route.

The patch stage is the next step: repeater chains for the constant
partition outputs, repair_design at 120 ps on the routed parasitics for
the scan-enable nets, a midway repeater on the far clock sinks, and hold
repair without margin, each routed incrementally.

Patch run 1 on ECO run 6 (not finished)
---------------------------------------

``make -f flow/flow.mk build/trn_top/results/asap7/trn_top/patch/6_final.gds
FLOW_CORES=14``, started once the sign-off run above had ended. The
stage's edits on the extracted parasitics:

- repair_design at 120 ps: 8 nets (the scan-enable nets among them),
  9 buffers;
- repeater chains: ``g_boundary[3].cfg_rdata[31]`` (276.9 ps, 202 um,
  4 repeaters) and ``g_boundary[0].cfg_rdata[31]`` (646.1 ps, 378 um,
  7 repeaters);
- 11 clock repeaters, on the nets whose sinks read over 55 ps at SS
  (worst ``clknet_leaf_7_clk`` 120.0 ps, then the ``g_boundary[0]`` input
  net 99.6 ps);
- 2 hold buffers; 55 nets routed again.

The incremental global route took no measurable time. Detailed routing
of the 55 nets, around the kept wires, read 1,145 violations after its
first pass (22 minutes at 14 threads, 22 GB) and was in its second pass
when this revision was recorded; the run had not finished, and no
database of the variant ``patch`` exists yet.

Patch run 2 on ECO run 6: first round, the whole top routed again
----------------------------------------------------------------

Patch run 1 was stopped. The stage now also removes hold buffers that the
global-route step left on paths with far more hold slack than they need,
buffers a listed scan-input endpoint, and routes the whole top again
(``PATCH_REROUTE = full``), since removing buffers touches about a
thousand nets. Settings in ``flow/trn_top/patch.mk``; command ``make -f
flow/flow.mk build/trn_top/results/asap7/trn_top/patch/6_final.gds
FLOW_CORES=14``.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - hold buffers removed
     - 1,000 of 6,481 (most slack first, each only while the path kept
       20 ps of hold slack without it, with timing updated after each);
       worst hold in the stage's own session still +7.8 ps
   * - transition and clocks
     - repair_design at 120 ps: 8 nets, 9 buffers, 1 cell resized;
       repeater chains on the two constant ``cfg_rdata[31]`` nets (4 and
       7 repeaters); 11 clock repeaters on the nets whose sinks read over
       55 ps at SS
   * - hold
     - 2 hold buffers (margin 0); 1 buffer in front of
       ``u_centering.u_run_scan.g_lane[6].open_start[0]/SI``
       (``scan_in[42]``), which the session read at +12.1 ps
   * - global route
     - 1,056 nets changed; all 38,011 signal nets routed again: no
       overflow, 368,176 um, 20 s
   * - detailed route
     - 8,412 violations after the first pass, 0 at the end; 51 min 41 s
       at 14 threads, 23.7 GB at the peak; 315,473 um; 0 antenna
       violations
   * - fill, final report, GDS
     - about 25 minutes

Whole sign-off run on it: ``signoff run signoff/trn_top.toml -j 11
--record --out build/signoff/trn_top`` (variant ``patch``), beside the
project checks (runs/project_checks.rst, run 5).

- pass: lock, size, structure, design, equiv, bench (16 of 16),
  parasitics, corners, crossings, coverage, placement, gatesim (24 of 24),
  power, grid, rtl, macros, mutants, lvs, exceptions, constrained, sdc,
  ir (1.10% VDD, 1.03% VSS).
- electrical: 4 pins over 150 ps at SS (62 in ECO run 6), 2 at TT, 1 at
  FF: ``place22931/A`` 200.5 ps, ``place26187/A`` 197.7 ps,
  ``rebuffer30235/A`` 155.7 ps, ``load_slew34960/Y`` 151.3 ps. The
  constant ``cfg_rdata[31]`` nets and the scan-enable nets pass.
- slack: setup passes everywhere; hold passes at SS and TT and fails at
  FF in both modes: 13 of 12,281 endpoints, worst -9.4 ps
  (``g_boundary[0].map_rdata[20]`` to ``g_boundary[1].cfg_rdata[21]``
  SI), -26.3 ps in all. Every one ends on a ``g_boundary[1]`` register,
  whose clock now passes ``patch_clock_repeat_1`` (21.9 ps at FF with its
  32 fF of routed load). The stage's hold repair read that new net without
  parasitics, so it saw the repeater's delay too small. ``scan_in[42]``
  passes.
- clocks: 105.0 ps at TT (limit 60) at ``g_boundary[0].map_rdata[54]/CLK``,
  7 of 4,694 clock pins, all on ``clknet_3_5_0_g_boundary[0].input_clk``
  (51.0 ps at SS in ECO run 6, 110.2 ps now). In the full reroute that
  net went on M2 and M3 (33 and 21 segments, 2 on M4), where ECO run 6
  had it up to M6; the slew is almost all wire, 105.0 ps at TT against
  110.2 at SS.
- routing (6 of 6), drc (0 violations of the judged rules on 414 of 2,070
  windows; 302,464 markers in the 16 rules that the tool does not judge),
  levels and goals (272 cycles a point) pass.
- figures (runs/signoff.csv): setup +61.8 ps, cell area 4,265.7 um2,
  315,470 um of wire, 288.3 mW.
- verdict: SIGNOFF OPEN trn_top (not signed off), 26 groups passed; open:
  slack, clocks, electrical, each under its row in signoff/pending (81
  minutes at -j 11, beside the second round's routing).

The second round (variant ``patch2``, ``flow/trn_top/patch2.mk``) starts
from this result: repair_design at 120 ps, a midway repeater on the two
clock nets still over 75 ps at SS, hold repair with 10 ps to spare on this
round's extracted parasitics, buffers in front of the five scan inputs'
first registers that the flat check reads failing, and routing of only
the changed nets.

Patch run 3: second round (variant patch2)
------------------------------------------

Settings in ``flow/trn_top/patch2.mk``, on the first round's routed
result; run by the commands of the flow's ``patch_round`` rule (the
rule's date check would have run the first round again, whose settings
had moved into ``flow/trn_top/patch.mk``), 14 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - transition
     - repair_design at 120 ps: 7 nets, 8 buffers, 1 cell resized
   * - clocks
     - a midway repeater on the two nets over 75 ps at SS:
       ``clknet_3_5_0_g_boundary[0].input_clk`` (110.2 ps, 9 far sinks)
       and ``patch_clock_repeat_1_net`` (100.9 ps, 2 far sinks)
   * - hold
     - the session read -9.4 ps, as sign-off did; 81 endpoints under the
       10 ps margin, 84 buffers; 12 buffers in front of the first
       registers of ``scan_in[40]``, ``scan_in[41]`` and ``scan_in[43]``
       (3 each), ``scan_in[44]`` (2) and ``scan_in[42]`` (1 more); worst
       hold in the session then +10.3 ps. A first start of this round
       with fewer of these buffers was stopped before routing.
   * - routing
     - 204 nets routed again around the kept wires: 801, 352, 344, 4, 0
       violations; 52 min 17 s at 14 threads, beside the first round's
       sign-off run; 315,761 um
   * - fill, final report, GDS
     - about 25 minutes

Whole sign-off run: ``signoff run signoff/trn_top.toml -j 11 --record
--out build/signoff/trn_top`` (variant ``patch2``, now the default),
beside the project checks (runs/project_checks.rst, run 6).

- electrical passes: no pin over 150 ps at any corner. The pending row is
  removed.
- slack: setup passes. Hold fails at every corner: 128 of 12,281
  endpoints at FF (worst -15.9 ps, ``u_channel1/map_rdata[46]`` to
  ``g_boundary[1].map_rdata[46]``), 39 at TT, 1 at SS (-12.4 ps,
  ``g_boundary[0].pt_check`` to ``g_boundary[1].pt_beats[3]`` SI). 114 of
  the 128 end on ``g_boundary[1]`` registers and 13 on ``g_boundary[2]``.
  The second repeater put ``delaybuf_10_clk``, the head of
  ``g_boundary[1]``'s clock, and ``g_boundary[2]``'s clock gate a stage
  later (18.2 ps at FF with its 31 fF of routed load), and the hold repair
  read that new net without parasitics, so the 10 ps margin did not cover
  it.
- clocks: 14 of 16 items pass; slew 70.3 ps at TT (limit 60) at
  ``g_boundary[0].map_rdata[54]/CLK``, 9 of 4,694 clock pins (105.0 ps
  on 7 in the first round). The midway repeater on that net's far sinks
  was routed around the kept wires and halved the wire only.
- pass: lock, size, structure, design, equiv, bench (16 of 16), crossings,
  coverage, parasitics, corners, placement, gatesim (24 of 24), power,
  grid, macros, rtl, mutants, lvs, exceptions, constrained, sdc, ir (1.10%
  VDD, 1.03% VSS), routing (6 of 6), drc (0 violations of the judged rules
  on 414 of 2,070 windows; 302,270 markers in the 16 rules that the tool
  does not judge), levels, goals.
- figures (runs/signoff.csv): setup +59.5 ps, cell area 4,273.8 um2,
  315,760 um of wire, 288.3 mW.
- verdict: SIGNOFF FAIL trn_top, 26 groups passed; failed: electrical,
  only because its pending row no longer had anything under it (the row
  is removed); open: slack, clocks (72 minutes at -j 11, beside the third
  round's routing at 8 threads).

Patch run 4: third round (variant patch3)
-----------------------------------------

The third round (variant ``patch3``, ``flow/trn_top/patch3.mk``) puts
``delaybuf_10_clk`` back on ``patch_clock_repeat_1_net`` (in front of the
second round's repeater), leaves the clock nets otherwise as they are, and
repairs hold with 8 ps to spare on the second round's extracted
parasitics: its session read -15.9 ps before, 79 endpoints under the
margin after the reconnection, 80 hold buffers, +8.1 ps after; 162 nets
routed again at 8 threads: 448, 217, 208, 5, 0 violations, 1 h 3 min
beside that sign-off run, 316,149 um.

Partial sign-off run on the third round, ``signoff run
signoff/trn_top.toml -D variant=patch3 -j 12 --only
slack,electrical,clocks --out build/signoff/trn_top_patch3`` (no
sign-off, since the other groups did not run; started once 6_final.odb
was written, while the flow's final report and GDS step went on):

- electrical passes (13 of 13).
- slack: every item passes in both modes at every corner; in func mode
  setup +63.3 ps at SS, hold +24.0 ps at SS, +16.5 ps at TT and +8.0 ps at
  FF (``u_centering.accumulator[210]`` to ``g_boundary[2].map_rdata[39]``
  SI). The group fails only on the hold row of signoff/pending, which
  stays, since it stands for the default variant ``patch2``.
- clocks: 14 of 16 items pass; slew 70.3 ps at TT at
  ``g_boundary[0].map_rdata[54]/CLK``, 9 of 4,694 clock pins, as in the
  second round (this round left the clock nets alone).
- verdict (no sign-off, the other groups not run): SIGNOFF FAIL trn_top,
  1 passed; failed: slack (its pending row only); open: clocks. The
  round's GDS was written afterwards.

Whole sign-off run on the third round: ``signoff run signoff/trn_top.toml
-D variant=patch3 -j 8 --record --out build/signoff/trn_top`` (81 min,
beside the fourth round's route at 6 threads):

- 27 groups pass, among them drc (3 of 3, 0 violations), lvs, routing,
  ir, electrical, mutants and gatesim.
- slack: all 36 timing items pass, as in the partial run (hold +8.0 ps
  at FF, setup +63.3 ps at SS). The group fails only on its stale pending
  row for hold, which is removed with this record.
- clocks: open on the pending row for slew, 70.3 ps at TT on 9 pins.
- verdict: ``SIGNOFF FAIL trn_top (not signed off): 27 passed; failed:
  slack; open: clocks``. The defaults (``signoff/trn_top.toml``, the
  project checks and the simulations, ``PATCH_VARIANT``) now read this
  round.

Patch run 5: fourth round (variant patch4)
------------------------------------------

The 9 clock pins over the TT limit are the sinks of
``patch_clock_repeat_patch2_0_net``: one BUFx12 repeater at x = 390 um
drives seven ``g_boundary[0]`` registers at x = 337 to 341 um and two at
455 um, 118 um of wire, 25 um of it on M2 at 46 ohm/um (24 fF, 6.0 kohm of
segments in sign-off's SPEF). The global router keeps the clock layer
range (M4 up) only for clock nets that drive no register pin, so this leaf
net ran on M2 and M3 however the layers were set. The flat check's one top
pin over 80 ps at SS, ``g_boundary[2].u_input_gate.u_cell/CLK`` (84.8 ps
in run 6), was 106 um of M4 from its repeater ``patch_clock_repeat_patch2_1``.

The fourth round (``flow/trn_top/patch4.mk``) moves the first repeater to
the seven registers, gives the two others a repeater of the same master
(``PATCH_CLOCK_CLUSTER``), so that the long run is on the repeaters' input
net, which takes the clock layers, and moves the second repeater midway
between its driver and the clock gate (``PATCH_MOVE``). The incremental
global route now gets the flow's layer ranges too (before, it used the
router's defaults). Hold is not repaired in this round
(``PATCH_HOLD_REPAIR=0``), because the changed clock nets have no
parasitics in the session. repair_design changed nothing; 5 nets were
routed again, 355, 142, 137, 0 violations, 37 min 48 s at 10 threads beside
the partition's patch round, 316,122 um, 21.9 GB peak.

The first attempt of this round ran 28 min of detailed routing and then
stopped on a Tcl error: ``flow/common/eco_patch.tcl`` had been edited
while the run read it, and OpenROAD reads its script as it goes. Runs now
start from a copy of the script.

Partial sign-off run: ``signoff run signoff/trn_top.toml -D
variant=patch4 -j 8 --only slack,electrical,clocks --out
build/signoff/trn_top_patch4``:

- electrical passes (13 of 13), slack passes (36 of 36): hold +7.9 ps at
  FF, +14.8 ps at TT, +23.9 ps at SS; setup +63.2 ps at SS.
- clocks: every item passes, clock slew 53.0 ps at TT (limit 60; 70.3 ps
  before). The group fails only on its pending row, which is removed.

Whole sign-off run on the fourth round: ``signoff run
signoff/trn_top.toml -j 9 --record --out build/signoff/trn_top`` (variant
``patch4`` by default now, 75 min, beside the partition's patch round
until that was stopped for memory):

- **SIGNOFF PASS trn_top: 29 passed**; not applicable: frozen, antenna,
  rebuilt, faults, record.
- slack: hold +7.9 ps at FF, +14.8 ps at TT, +23.9 ps at SS (both modes);
  setup +63.2 ps at SS in func mode, +600.7 ps in shift mode.
- clocks: clock slew 53.0 ps at TT (limit 60), port skew 46.4 ps at SS
  (limit 50).
- drc 3 of 3 (0 violations on its 414 windows), lvs 7 of 7, ir 2 of 2,
  routing 6 of 6, electrical 13 of 13, power, gatesim, mutants (2 of 2).

The testbench was being extended in the same working tree while the run's
mutants group ran (00:38 to 00:50; the group ran from 00:12 to 00:50), so
that group may have built some mutants with a partly edited bench; the
bench, coverage and gatesim groups had ended before the first edit. The
groups that read the bench are run again on the committed bench, below.

Function groups on the committed bench, after two checks were added to
it (a core reset in each cycle of a centering row read; error counts of
1152 and 2048 in every lane): ``signoff run signoff/trn_top.toml --only
lock,design,bench,coverage,mutants,gatesim -j 4``, and the same on
``signoff/trn_channel.toml`` at ``-j 3``. All six groups pass at both
levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - trn_top
     - trn_channel
   * - bench
     - 12 of 12 runs, 23.9 s of simulation
     - 12 of 12 runs, 22.8 s
   * - coverage, lines and branches
     - 99.5%, 98.8%
     - 99.1%, 98.3%
   * - mutants, all and control
     - 29 of 30 (1 set aside), 20 of 20
     - 28 of 30, 17 of 20
   * - gatesim
     - 24 of 24
     - 24 of 24

The centering mutant that survived the earlier draw (``tag_valid[6]``
stuck at 1 in the logic of ``scan_valid``) is now caught by ``reset_core``.
Survivors that remain:

- top, ``rtl/trn_sparse_adder.sv`` line 51, ``g_block[2].low_generate``
  inverted in one lane's error counter adder. The counter's second input
  is at most 8, so that term is 0 unless the count reaches 3,072, and a
  point counts at most 2,048 (256 beats of 8 bits); no run in function
  mode reaches it.
- partition, ``rtl/trn_sparse_adder.sv`` lines 47 and 61, two more
  counter adder bits in single lanes.
- partition, control: ``pt_check_reg`` inverted as the condition in
  ``rtl/trn_channel.sv`` line 248 (logic of ``point_word_first``), and the
  compare enable held at 1 in line 242. Neither has a test that catches
  it yet.

Final layout: fourth round with the partition's second patch round
==================================================================

The partition's two patch rounds (runs/channel_clock.rst) keep its pins
and abstract LEF, byte for byte, and change its timing views and layout.
The top's variant ``final`` is the fourth round's routed database
(``5_route.odb`` of ``patch4``), unchanged, put through the flow's fill,
final report and GDS steps again with ``CHANNEL_VIEWS`` and
``CHANNEL_GDS`` of the partition's variant ``patch2``
(``flow/flow.mk``, top final layout), so that the merged GDS holds the
partition that its own sign-off judged. The steps took 26 min.

Before it, a partial run of the fourth round with the first round's views
(``signoff run signoff/trn_top.toml -D channel_variant=patch -D
channel_views=patch --only slack,electrical,clocks -j 4``) passed all
three groups: hold +7.9 ps, setup +49.3 ps.

Whole sign-off run on the final layout: ``signoff run
signoff/trn_top.toml -j 10 --record --out build/signoff_top_final``
(defaults: variant ``final``, partition views and layout of ``patch2``),
**SIGNOFF PASS trn_top, 29 passed** in about 64 min, drc being the last
group (3,676 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Patch run 5 (``patch4``, partition ``eco``)
     - Final layout (``final``, partition ``patch2``)
   * - setup, worst (SS, func)
     - +63.2 ps
     - +49.3 ps, ``phy_rdata[47]`` into ``u_channel0``
   * - hold, worst (FF)
     - +7.9 ps
     - +7.8 ps, ``u_channel1/map_rdata[46]`` to ``g_boundary[1]``
   * - clock slew at TT (limit 60 ps)
     - 53.0 ps
     - 53.0 ps
   * - port skew (limit 50 ps)
     - 46.4 ps
     - 46.4 ps
   * - static IR drop (limit 2%)
     - 1.10%
     - 1.10% on VDD, 1.03% on VSS
   * - drc
     - 0 on 414 windows
     - 0 on 414 windows; 0 wires or cells differ between GDS and database
   * - power
     - n/a
     - 288.6 mW

The worst setup path is still a ``phy_rdata`` bit into ``u_channel0``
(``phy_rdata[575]`` in patch run 5, ``phy_rdata[47]`` now), and it has
13.9 ps less with the models of either patch round of the partition (the
partial run on the first round's views read the same +49.3 ps). The project's checks on this layout pass
(runs/project_checks.rst, run 9).
