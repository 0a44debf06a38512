=================================
Build of the closure scripts
=================================

We built both levels with the scripts of runs/closure.rst in a fresh clone,
every stage at 8 threads, on 27 December. The partition's base route had
ended that morning (runs/closure.rst, repeat build). The partition's repair
stage then ran beside the top's base stages, which read the views of the
partition's base layout (``views/early``, commit ffb92f5). The top's repair
stage reads the views of the partition's repair result.

Partition
=========

The repair stage found the routed base at +71.5 ps setup and +3.1 ps hold
(the flow's view, extracted parasitics). It made 10 structural edits (two
scan output buffers and eight scan output repeater chains), repaired 334
nets over its 105 ps transition aim with 419 buffers, and 391 hold
endpoints with 407 buffers. Its global route added 131 buffers on 72 nets
and 16 hold buffers. The detailed route took 1 h 57 min and ended clean:

::

   violations after each iteration: 9801 2483 2120 116 6 5 5 0
   Total wire length = 276150 um.
   Total number of vias = 374689.

``signoff run signoff/trn_channel.toml -j 3 --record``, 11:48 to 12:50,
from the repository's root:

::

   figures: synth_cells=27105 die_area_um2=22050 core_area_um2=21263 cell_area_um2=4925.7
     wire_length_um=2.7615e+05 power_mw=66.995 period_ns=1 setup_slack_ns=0.037752
     hold_slack_ns=0.010844 timed_endpoints=23712 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS trn_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the run's figures to runs/signoff.csv and compared none.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off report)
     - Layout of 071e327, run of 27 December
     - This build
   * - Setup, SS
     - +45.4 ps (``scan_out[0]`` budget); +162.9 ps inside
     - +37.8 ps (``scan_out[0]`` budget); +130.8 ps inside
   * - Hold, FF
     - +5.6 ps
     - +10.8 ps
   * - Port skew, SS
     - 40.2 ps
     - 30.4 ps
   * - Clock skew, SS
     - 62.6 ps
     - 52.1 ps
   * - Worst clock slew, TT
     - 20.7 ps
     - 38.3 ps
   * - Placed cells, cell area
     - 37,886, 5,280.6 um2
     - 33,141, 4,925.7 um2
   * - Wire
     - 283,617 um, 404,570 vias
     - 276,150 um, 374,689 vias
   * - Power, IR drop
     - 67.4 mW, 0.40%
     - 67.0 mW, 0.22%
   * - Hold buffers, share of cell area
     - 9.86%
     - 3.73% (2,518 cells, 183.6 um2)
   * - SLVT share of cells
     - 11.76%
     - 13.56%

The hold-buffer and SLVT shares come from ``scripts/layout_figures.tcl``,
on 071e327 in runs/project_checks.rst (run 11) and here on the repair
result alone. The hold buffers now leave the late change over 6 points of
the 10% bound. The worst clock slew rose from 20.7 to 38.3 ps at a lane's
``read_port`` flop, within the 60 ps that sign-off allows at TT.

Top
===

The top's base stages read the early views (clock insertion 246.7 ps at
SS; 247.0 ps in the final views). At the clock tree step the register
tree was balanced to the partition pins with 4 stages, the scan chains were
ordered again (links between clock nets 3,492 to 511), and hold repair
inserted 214 buffers. It left one scan input's path to
``u_centering.result_data[80]`` at -50.9 ps on placement parasitics,
which the global route's repair mended: hold +15.0 ps with 141 more
buffers. The detailed route took 1 h 25 min and ended clean (4,692, 731,
299, 12 and 0 violations; 323,081 um).

The flow's view leaves ``scan_en`` and ``test_mode`` free, and there the
paths into each partition's ``scan_en`` (-113.3 ps) and from ``rst_n``
through the reset bypass to two clock gate enables (-48.9 and -42.3 ps on
placement parasitics) miss. Sign-off holds both ports by case analysis in
each mode, so these paths are not timed there.

The two views' abstracts have the same outline and pins. They differ in
the whole-layer obstructions (M1 to M6 and the threshold voltage layers),
which start at x = 0.061 um in the final view and at 0.067 um in the early
one, since the repair stage placed a cell nearer the left edge. The top's
base was routed against the early abstract, so the top's DRC on the flat
GDS is the check of that edge. The ECO's comparison of its abstract with
the base's (``eco/eco.mk``) now leaves the obstructions out, because
``cmp`` would have failed on such a move.

Sign-off's timing groups on the top's base (``signoff run
signoff/trn_top.toml --only slack,clocks -D variant=base -D
channel_views=early``, 13:10) fail where the repair stage is meant to act:
hold from ``phy_rdata`` into the partitions, -7.6 ps at SS and -23.4 ps at
FF (2,089 of 12,280 endpoints at FF), and ``phy_wdata`` output setup,
-11.3 ps at SS (4 endpoints). The top's registers, from which sign-off
takes the input delays, were clocked 68 ps before the partitions'
registers on the routed parasitics, where the tree step's balance on
placement parasitics had left them 2 ps apart (registers 596.5 ps, against
the partition pins' 417.7 ps and the view's 247.0 ps of insertion).

The repair stage equalized the four partition clock pins from 408.0 to
423.7 ps down to 417.2 to 418.7 ps at SS by the threshold voltage of two
leaf buffers; added three delay stages ahead of the register tree for
those 68 ps; gave two SRAM clock buffers a feed of their own; buffered 21
partition outputs whose loads read over 105 ps; gave 10 clock nets over
55 ps at SS a stronger driver and a wide rule (the worst, 156.4 ps, on a
``g_boundary[3]`` branch); and repaired 208 nets over 105 ps with 238
buffers and hold with 223. Its global route then repaired 1,131 nets with
1,498 buffers and hold with 534 more, in 45 min, 23 of them in setup
repair of the flow's view (next section).

The transition check (``make check-transition`` with the ECO's
constraints) on the top's base with the partition's repair result read
609,818 pins: at SS the worst was 289.9 ps at the scan enable of the
management request FIFO's flops, with 3,309 signal and 16 clock pins over
100 ps; at FF 266.0 ps, 177 and 15. These are the base's figures before
its repair stage, which repaired transition to 105 ps and the clock nets
above.

Weakness of the top's flow view
===============================

The flow's constraints leave ``scan_en`` and ``test_mode`` free, so that
one view holds the functional and the shift paths. With the three new
delay stages, the top registers that both ports' input delays count from
moved later, and setup repair at the repair stage's global route found 718
endpoints, nearly all on paths that start at those two ports: into each
partition's ``scan_en`` (-287 ps) and from ``test_mode`` through the reset
bypass to ``mgmt_clk`` registers and clock gate enables (-28 ps on
placement parasitics). Sign-off holds both ports by case analysis in each
mode, so none of these paths is timed there, but setup repair ran 1,800
iterations on them, and its log hides any real miss among them. A false
path from both ports in ``constraints/trn_top/flow.sdc`` would end this
without changing the shift paths, which start at flops. We have not made
that change, because it would send the top back to synthesis.

Top repair result
=================

The repair stage's detailed route took 1 h 27 min and ended clean (5,312,
838, 427, 9 and 0 violations; 325,591 um). Its database, netlist and SPEF
were written at 14:52; the flow's final report and the GDS merge were
still running when this record was written. ``signoff run
signoff/trn_top.toml --only slack,clocks,electrical`` on it, 14:57:

::

   FAIL  electrical   7 of 13 items passed, 209 s
           fail slew/func/SS: 2 pins over; worst g_boundary[0].cfg_rdata[31]$_DFF_P_/D 0.2649 ns (at most 0.15), phy_reg_valid 0.1633 ns (at most 0.15)
           fail slew/func/FF: 1 pins over; worst g_boundary[0].cfg_rdata[31]$_DFF_P_/D 0.2354 ns (at most 0.15)
   PASS  slack        36 of 36 items passed, 209 s

Worst slack in the timing reports of that run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - +35.9 ps
     - +180.5 ps
     - +12.9 ps
     - +8.5 ps
   * - shift
     - +587.0 ps
     - +796.5 ps
     - +12.9 ps
     - +8.5 ps

The repair stage mended the input hold into the partitions that failed on
the base. Two pins still break the 150 ps transition limit. The first is the
net from ``u_channel0``'s ``cfg_rdata[31]``, which the partition ties low. It
has no arc in the partition's view, so the repair stage's check of such
outputs read no slew on it, while sign-off reads 264.9 ps. The second is
the output port ``phy_reg_valid`` (163.3 ps). The clocks group, the flat
checks and the whole run had not finished.

The project's flat timing check (``make check-flat-timing``, both
netlists, SPEF for each copy) on the two repair results passed in both
modes and corners: setup +35.9 ps and hold +4.7 ps at SS, hold +10.3 ps
at FF; ``phy_rdata`` hold at least +52.9 ps at SS and +22.0 ps at FF in
``u_channel0`` and ``u_channel1``; the port registers +3.2 to +24.0 ps from
the mean in ``func`` at SS (limit 30 ps). The other project checks were not
run on these layouts.
