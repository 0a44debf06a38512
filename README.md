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

The layout that `make` builds from a clean checkout has been built and
judged in a fresh clone of the repository (runs/clean_signoff.rst): the
partition on its third patch round (variant `patch3`), the top on its third
patch round finished again with that partition (variant `final`). The
partition's whole sign-off run is **SIGNOFF PASS**, and the project's own
checks all pass. The top's whole run passed all 28 of its design groups
and ended SIGNOFF FAIL on `record` alone, because `runs/signoff.csv` still
held the earlier layout's setup slack (+49.3 ps, against +4.9 ps now). The
file now holds this layout's slack figures (`--only slack --record`), and a
run of `slack` and `record` passes. The top's whole run has not been made
again since, so the top is not yet signed off. The earlier layout, built
stage by stage while the scripts were written, was SIGNOFF PASS at both
levels, but `make` no longer builds it.

This revision holds the specification, the full RTL at `NUM_SOURCES = 3`
(frozen), the reference model and a testbench that passes all its runs and
the mutant bars, the constraints by mode, both levels routed to GDS through
their ECO stages and patch rounds (`make trn_top-patch`), and the hand-off
views (`make handoff`, doc/integration.rst). The ECO to the raised hold and
transition limits has not started. The clean run went on over four
working sessions, each time from the first stage not yet built, at 6, 8 or
14 threads a stage. A second rebuild, which would show that the layout
repeats, has not been run. `runs/` records each run.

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
| Core clock at SS, routed partition | 1.0 GHz | met on its third patch round: setup +45.4 ps (a scan output's budget), hold +5.6 ps (sign-off slack group, all modes and corners); 0 router violations, 0 DRC | runs/clean_signoff.rst, partition patch round 3 |
| Point cost (`FIGURE point_cycles`) | 272 cycles | 272 | bench `test=workload` |
| Bench, 12 runs | all pass, under 40 s together | 12 of 12 pass at both levels, 23.9 s of simulation (top) | runs/top_routed.rst, function groups after patch run 5 |
| Mutants | 26 of 30, 14 of 20 | top 29 and 20, channel 28 and 17 (bars met). The survivors change nothing that the top can see, which SymbiYosys proves (`make check-mutant-proofs`): three counter adder bits (`rtl/trn_sparse_adder.sv` line 61 in the partition, carry out stuck at 0, and lines 47 and 51, one in each level, written into every lane's adder; a point counts at most 2,048, so the carry out stays low in all 72 lanes), the compare enable held at 1 (`rtl/trn_channel.sv` line 242; the extra loads are never read, proved in lanes 3 and 19) and `pt_check_reg` inverted or held at 1 (line 248; the top changes the point inputs only with a check, proved on the top's boundary registers) | runs/top_routed.rst, function groups after patch run 5; runs/project_checks.rst, runs 9 and 10 |
| Coverage | 90% lines and branches | top lines 99.5%, branches 98.8%; channel 99.1% and 98.3% | runs/top_routed.rst, function groups after patch run 5 |
| Scan chains | about 1,000 flops at most | partition 10 of 520; top 5 on clk and 1 on mgmt_clk (4,021 and 673 flops) | flow scan_chains.rpt |
| Whole sign-off run, partition | SIGNOFF PASS | **SIGNOFF PASS** (27 groups pass) on the third patch round (variant `patch3`) of the clean build: setup +45.4 ps, hold +5.6 ps, 67.4 mW. The clean build's `patch2` and ECO stage passed before it, as did the stage-by-stage chain's `patch2`, `patch` and ECO run 6 | runs/clean_signoff.rst; runs/channel_clock.rst, partition patch runs 1 and 2 |
| Whole sign-off run, top | SIGNOFF PASS | not yet on the clean build. Its whole run on `final` passes 28 groups (setup +4.9 ps at SS, hold +9.0 ps at FF, clock slew 57.4 ps at TT (limit 60), port skew 49.6 ps (limit 50), drc and lvs, IR drop 1.10%) and fails `record`, whose file held the earlier layout's setup slack. The file is renewed, and `--only slack,record` passes. The stage-by-stage layout's `final` was SIGNOFF PASS (29 groups) | runs/clean_signoff.rst; runs/top_routed.rst, final layout |
| Hold uncertainty, transition | 5 ps, 150 ps (10 ps, 100 ps after the ECO) | met at 5 ps and 150 ps at both levels (partition hold +5.6 ps, top +9.0 ps at FF); the ECO figures are not yet applied | runs/clean_signoff.rst |
| IR drop | 1% partition, 2% top | partition 0.40% (VSS) and 0.27% (VDD); top 1.10% (VDD) and 1.03% (VSS), sign-off ir group | runs/clean_signoff.rst |
| Hold buffers, SLVT share | < 10% area, <= 32% cells | partition 9.86% and 11.76%; top 8.61% and 4.33% | runs/project_checks.rst, run 11 |
| Clock slew | 80 ps | pass: every pin of both trees within 80 ps at SS and FF in both modes, worst 77.8 ps at SS on a partition leaf buffer. The partition's third round moved an SRAM clock feed next to its driver (83.3 ps at SS before); sign-off reads 57.4 ps at TT at the top (limit 60) | runs/project_checks.rst, run 11; runs/clean_signoff.rst |
| Top routing | no overflow, no DRC | third patch round (whole top routed again in detail): 0 violations, 315,156 um; sign-off drc passes (258 rules) | runs/clean_signoff.rst |
| Project checks | scan shift, four-state reset, layout figures, flat timing, clock slew, Gray pointers, mutant proofs | all pass (`make project-checks`, 44 min). Flat timing: setup +4.9 ps at SS, hold +1.2 ps at SS and +1.7 ps at FF, every `phy_rdata` and `phy_wdata` bit, port registers -8.8 to +26.2 ps from the mean in func mode and -26.6 to +8.5 ps in shift mode (+-30 ps) | runs/project_checks.rst, run 11 |
| `make signoff` from a clean checkout | one run passes at both levels | not yet: every step of `make signoff` has run in a fresh clone, over four sessions. The partition's whole run is SIGNOFF PASS, and the seven project checks pass. The top's whole run is SIGNOFF FAIL on `record` alone (setup slack recorded from the earlier layout), since renewed. The rounds after the second were set from the clean build's own reports. Neither a whole top run after the renewal nor a repeat of the rebuild has been run | runs/clean_signoff.rst |
| Top clock balance (DR-1) | port registers within 60 ps across the partitions | 35.0 ps at SS, 22.3 ps at FF | runs/project_checks.rst, run 11 |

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
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the machine's installed tools and nothing else:
`signoff` (the project's sign-off command; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD and
OpenSTA, Yosys with `read_slang`, SymbiYosys with the Yices and Z3 solvers,
Verilator, Icarus Verilog and KLayout.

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
| `make trn_top-patch` | the patch rounds `flow/common/eco_patch.tcl` on the top's routed ECO result, each in its own variant (`patch` to `patch3`) with its settings in `flow/trn_top/<variant>.mk`: surplus hold buffers removed, transition, clock-slew and hold repairs, listed hold endpoints, then the whole top or only the changed nets routed again (after a stop on DRT-1231, a second try routes the whole level in detail on the kept guides); then the partition's rounds and views, and the top's variant `final`: the third round's database finished again with the partition's last views and layout, which sign-off and the checks read |
| `make trn_channel-patch` | the partition's patch rounds on its ECO result: variant `patch` (`flow/trn_channel/patch.mk`) splits three long upper clock nets and puts 32 leaf buffers in SLVT, for the clock slew at SS and the port registers' spread; variant `patch2` puts a buffer before 39 read port registers for the `phy_rdata` hold that flat timing reads (runs/channel_clock.rst); variant `patch3` puts two buffers before 17 more and moves an SRAM clock feed next to its driver, for the clean build (runs/clean_signoff.rst) |
| `make handoff` | the hand-off views of both levels from the final layout into `build/handoff/<level>/`: GDS, abstract LEF, a Liberty model for each corner, netlist, SPEF, and flat SDC for `func` and `shift` (doc/integration.rst) |
| `make check-mutant-proofs` | SymbiYosys proofs that the mutants surviving the draws of both levels change nothing that the top can see; `make check-mutant-proofs-selftest` passes only when the count proof on a bound of 2047 and the adder proof of a mutant that changes block 1's carry in both fail to pass |
| `make signoff` | both levels to GDS and through their ECO stage and patch rounds, `signoff run` on each, then the project's checks (flat timing, layout figures, clock slew, scan shift, four-state reset, Gray pointers, mutant proofs); fails if any fails |

`build/` is a scratch folder (a link to a cache folder on the development
machines); everything in it is rebuilt by `make`. `make` first gives each
committed file whose content matches the last build's record
(`build/input_stamps.json`, written at the end of `make implement`) that
build's date back, so that a new checkout redoes only the stages whose
inputs changed (`scripts/input_stamps.py`).
