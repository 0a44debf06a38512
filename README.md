# Bitternut-TRN

Bitternut-TRN is an HBM4 per-bit deskew and 2-D eye training engine in ASAP7
at 1.0 GHz. For each of the 72 lanes of four channels it sweeps 64 delay steps
by 32 Vref steps, judges every point by comparing a burst of PRBS data, keeps
the pass maps in SRAM, and finds the largest passing rectangle of each lane
and its center. The block has two levels: four copies of the hardened channel
partition `trn_channel` (9 SRAMs each) under the top level `trn_top` (2 result
SRAMs, management, sequencer, centering).

![trn_channel routed](runs/trn_channel_routed.png)

![trn_top routed](runs/trn_top_routed.png)

The design is **not signed off**. This revision holds the specification, the
full RTL at `NUM_SOURCES = 3` (frozen), the reference model and a testbench
that passes all its runs and the mutant bars, the constraints by mode, and
both levels routed to GDS: the partition through its ECO stage (which
repairs on the routed database's parasitics and routes the level again),
the top through detailed routing with no router violation. The partition's
whole sign-off run fails only on three scan-output transitions and one
router spacing violation; the top's whole sign-off run and the project's
checks fail where `signoff/pending` and the table below say. The top's ECO
stage has not been run: its sign-off run judged the routed variant `base`
(`-D variant=base`). `runs/`
records each run.

## Targets and results

Figures come from the runs named in the last column; `runs/runs.rst` has the
table of runs and a record of each.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed partition | 1.0 GHz, WNS >= -50 ps | met, worst slack +205 ps (ideal clocks) | trn_channel placement, runs/placement.rst |
| Core clock at SS, placed top | 1.0 GHz, WNS >= -50 ps | met, worst slack +18.8 ps (ideal clocks) | trn_top placement, runs/placement.rst |
| Partition cells | planned 22,000, corrected to 27,000 | 26,801 at NUM_SOURCES 3 (36,938 at 9) | runs/synth_num_sources.rst |
| Top own cells | planned 15,000, corrected to 17,500 | 17,506 | runs/synth_num_sources.rst |
| Partition utilization | 53% | 50.8% placed (51% reported by the placer) | CI flow, check_floorplan |
| Core clock at SS, routed partition | 1.0 GHz | met after its ECO: setup +96.7 ps, hold +3.2 ps (sign-off slack group, all modes and corners); 1 router violation left (M3 spacing) | runs/channel_signoff.rst, ECO run 4 |
| Point cost (`FIGURE point_cycles`) | 272 cycles | 272 | bench `test=workload` |
| Bench, 12 runs | all pass, under 40 s together | 12 of 12 pass, 28 s together | `make bench-top` |
| Mutants | 26 of 30, 14 of 20 | top 28 and 20, channel 28 and 17 | `make mutants` |
| Coverage | 90% lines and branches | lines 99.5%, branches 98.8% (top) | `make coverage` |
| Scan chains | about 1,000 flops at most | partition 10 of 520; top 5 on clk and 1 on mgmt_clk (4,021 and 673 flops) | flow scan_chains.rpt |
| Whole sign-off run, partition | SIGNOFF PASS | FAIL. ECO run 4: 24 groups pass (slack, corners, clocks, drc, lvs, equiv, ir, power, gatesim, bench, mutants, coverage ...), fail electrical (3 scan outputs at 162 to 177 ps, limit 150) and routing (1 M3 spacing). ECO run 5 (scan-output repeaters): scan outputs and routing pass, 2 pins at 150.9 and 154.9 ps; structure, equiv and rtl fail because the repeated scan outputs' driver nets kept their ports' names in the written netlist (the stage now renames them; not rerun) | runs/channel_signoff.rst, ECO runs 4 and 5 |
| Whole sign-off run, top | SIGNOFF PASS | FAIL on the routed variant `base` (its ECO stage not run): pass lock, size, design, equiv, placement, bench, parasitics, corners, power, grid, macros, gatesim, coverage, exceptions, sdc; fail electrical (top scan ports, 612.6 ps worst), slack (`phy_rdata` hold into `u_channel3` -42.9 ps), crossings (1,066 unlisted, management FIFOs), clocks (2 pins at 122.6 ps at TT), constrained (4 `cfg_rdata[31]` flops), structure (now allowed) | runs/top_routed.rst |
| Hold uncertainty, transition | 5 ps, 150 ps (10 ps, 100 ps after the ECO) | partition: hold +3.2 ps with 5 ps; transition over 150 ps on 3 scan outputs (46 pins before the ECO); the ECO stage now repeats those wires, not yet judged | runs/channel_signoff.rst |
| IR drop | 1% partition, 2% top | partition passes the sign-off ir group; top: 0.45% in the flow's estimate, sign-off figure in the top row below | runs/channel_signoff.rst, runs/top_routed.rst |
| Hold buffers, SLVT share | < 10% area, <= 32% cells | partition 9.77% and 11.46% (pass); top 10.28% (fail) and 3.01% | runs/project_checks.rst, run 2 |
| Clock slew | 80 ps | partition passes the sign-off clocks group; top `clk` 128.5 ps worst, 90 pins over at SS (fail), `mgmt_clk` 74.5 ps | runs/project_checks.rst, run 2 |
| Top routing | no overflow, no DRC | global route no overflow (3.5% usage, 365,384 um), 1,362 hold buffers; detailed route 0 violations | runs/top_routed.rst, run 4 |
| Project checks | scan shift, four-state reset, layout figures, flat timing, clock slew | scan shift pass at both levels (10 and 46 chains); four-state reset pass; partition layout figures pass; fail: flat timing (port-register spread 82.8 ps, `phy_rdata` hold into two partitions, worst -12.4 ps), clock slew (top), top hold-buffer share | runs/project_checks.rst, run 2 |
| Top clock balance (DR-1) | port registers within 60 ps across the partitions | 82.8 ps at SS on the routed top: the right half of the partition H-tree is 40 ps late after routing (balanced at +7.3 ps on placement parasitics) | runs/top_routed.rst, run 4 |

Figures are from the runs of the commit that added this table; placement
figures are before the clock tree, so hold and slew are not yet meaningful.
CI (`make ci`) runs the mutant checks of both levels (about 12 and 6
minutes), coverage and the partition flow through global placement (about
12 minutes) side by side.

What is open stands in `signoff/pending` with its figure.

## RTL freeze

The RTL under `rtl/` is frozen (specification, RTL freeze). A later RTL
change needs a reason from a report, a review or a failing test, named in its
commit message, and repeats the bench, mutant and coverage runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model (PRBS, PHY and DRAM with per-lane eyes, pass maps, centering, records, packets) |
| `tb/` | top-level testbench `trn_top_tb` and the SRAM simulation models |
| `tests/cases/` | eye definitions and the check self-test inputs |
| `constraints/` | SDC per level and mode (`func`, `shift`, and the flow's view) |
| `flow/` | ORFS configuration and Tcl hooks per level |
| `scripts/` | the project's own checks of the flow and floorplan |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, review table |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the machine's installed tools and nothing else:
`signoff` (the project's sign-off command; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: bench of both levels through sign-off, the partition flow through global placement with its checks, the early sign-off of the placed partition and the synthesized top |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make mutants` | the same with mutants |
| `make trn_channel-place`, `make trn_top-place` | flow of a level through placement, into `build/LEVEL/` |
| `make early` | `signoff run --early` on the placed partition and the synthesized top |
| `make coverage` | `signoff run --only coverage` on both levels |
| `make trn_channel-eco`, `make trn_top-eco` | a level to GDS (variant `base`), then the ECO stage `flow/common/eco.tcl` on the routed database, whose result (variant `eco`) is what sign-off judges |
| `make signoff` | both levels to GDS and through their ECO stage, `signoff run` on each, then the project's checks (flat timing, layout figures, clock slew, scan shift, four-state reset); fails if any fails |

`build/` is a scratch folder (a link to a cache folder on the development
machines); everything in it is rebuilt by `make`.
