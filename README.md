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

The design is **not signed off** as a whole. This revision holds the
specification, the full RTL at `NUM_SOURCES = 3` (frozen), the reference
model and a testbench that passes all its runs and the mutant bars, the
constraints by mode, and both levels routed to GDS through their ECO
stages, which repair on the routed database's parasitics and route the
level again. The partition is **SIGNOFF PASS**. The top's ECO run 6,
routed with no router violation, fails its whole sign-off run on
transition (62 pins at SS), one hold endpoint on a scan input (-1.2 ps)
and clock slew at TT (7 pins), as `signoff/pending` and the table below
say. A patch stage for these (`make trn_top-patch`) is written and has not
been routed through. `runs/` records each run.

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
| Core clock at SS, routed partition | 1.0 GHz | met after its ECO: setup +36.3 ps (a scan output's budget; +183.5 ps inside), hold +6.5 ps (sign-off slack group, all modes and corners); 0 router violations, 0 DRC | runs/channel_signoff.rst, ECO run 6 |
| Point cost (`FIGURE point_cycles`) | 272 cycles | 272 | bench `test=workload` |
| Bench, 12 runs | all pass, under 40 s together | 12 of 12 pass, 28 s together | `make bench-top` |
| Mutants | 26 of 30, 14 of 20 | top 28 and 20, channel 28 and 17 | `make mutants` |
| Coverage | 90% lines and branches | lines 99.5%, branches 98.8% (top) | `make coverage` |
| Scan chains | about 1,000 flops at most | partition 10 of 520; top 5 on clk and 1 on mgmt_clk (4,021 and 673 flops) | flow scan_chains.rpt |
| Whole sign-off run, partition | SIGNOFF PASS | **SIGNOFF PASS** (27 groups pass) on ECO run 6 | runs/channel_signoff.rst, ECO run 6 |
| Whole sign-off run, top | SIGNOFF PASS | FAIL on ECO run 6 (variant `eco`), 26 groups pass (drc 0 violations, ir 1.10%, routing, lvs among them): slack fails only on `scan_in[42]` hold (-1.2 ps at SS, 1 of 12,281 endpoints; `phy_rdata` hold -47.1 ps in run 5 now passes, and setup passes in both modes); electrical 62 pins over 150 ps at SS (worst the constant `g_boundary[0].cfg_rdata[31]` 646.1 ps); clocks 95.5 ps at TT on 7 pins; see runs/top_routed.rst for every group | runs/top_routed.rst, ECO run 6 |
| Hold uncertainty, transition | 5 ps, 150 ps (10 ps, 100 ps after the ECO) | partition: hold +6.5 ps with 5 ps uncertainty; 0 pins over 150 ps, worst 120.9 ps at SS | runs/channel_signoff.rst, ECO run 6 |
| IR drop | 1% partition, 2% top | partition 0.40% (VSS) and 0.27% (VDD); top 1.10%, sign-off ir group | runs/channel_signoff.rst, ECO run 6; runs/top_routed.rst, ECO run 6 |
| Hold buffers, SLVT share | < 10% area, <= 32% cells | partition 9.77% and 11.71% (pass); top 10.93% (fail, 2,052 added by the ECO's global-route step) and 4.13% | runs/project_checks.rst, run 4 |
| Clock slew | 80 ps | partition passes the sign-off clocks group (21.3 ps at TT); top `clk` 124.9 ps worst at `g_boundary[2].u_input_gate`, 73 pins over at SS (fail), sign-off 95.5 ps at TT (limit 60) on 7 pins | runs/project_checks.rst, run 4; runs/top_routed.rst, ECO run 6 |
| Top routing | no overflow, no DRC | ECO run 6: global route no overflow (363,296 um); detailed route 0 violations, 315,347 um | runs/top_routed.rst, ECO run 6 |
| Project checks | scan shift, four-state reset, layout figures, flat timing, clock slew, Gray pointers | scan shift pass at both levels (10 and 46 chains); four-state reset pass; Gray pointer proof pass; layout figures pass for the partition, fail for the top (hold buffers 10.93%); flat timing fails only on `scan_in[42]` hold (-13.8 ps at SS) and the +-30 ps port-register band (up to +41.3 ps); every `phy_rdata` and `phy_wdata` bit passes; clock slew fails (top) | runs/project_checks.rst, run 4 |
| Top clock balance (DR-1) | port registers within 60 ps across the partitions | 46.5 ps at SS, 33.9 ps at FF (pass); the register tree balanced on routed parasitics to the partitions' arrival + 25 ps | runs/project_checks.rst, run 4; runs/top_routed.rst, ECO run 6 |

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
OpenSTA, Yosys with `read_slang`, SymbiYosys, Verilator, Icarus Verilog and
KLayout.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: bench of both levels through sign-off, the partition flow through global placement with its checks, the early sign-off of the placed partition and the synthesized top, the Gray pointer proof and its self-test |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make mutants` | the same with mutants |
| `make trn_channel-place`, `make trn_top-place` | flow of a level through placement, into `build/LEVEL/` |
| `make early` | `signoff run --early` on the placed partition and the synthesized top |
| `make coverage` | `signoff run --only coverage` on both levels |
| `make trn_channel-eco`, `make trn_top-eco` | a level to GDS (variant `base`), then the ECO stage `flow/common/eco.tcl` on the routed database, whose result (variant `eco`) is what sign-off judges |
| `make check-gray` | proves with SymbiYosys (abc pdr, both clocks free) that the management FIFO's write and read pointers are Gray codes of their counts and change at most one bit per edge of their own clock between clears; `make check-gray-selftest` runs the same proof on two broken copies of the FIFO and passes only when both fail on the expected assertion |
| `make trn_top-patch` | the patch stage `flow/common/eco_patch.tcl` on the top's routed ECO result (variant `patch`): transition and clock-slew repairs with detailed routing of the changed nets only; written and tried on an earlier database, not yet routed through, and not part of `make signoff` |
| `make signoff` | both levels to GDS and through their ECO stage, `signoff run` on each, then the project's checks (flat timing, layout figures, clock slew, scan shift, four-state reset, Gray pointers); fails if any fails |

`build/` is a scratch folder (a link to a cache folder on the development
machines); everything in it is rebuilt by `make`.
