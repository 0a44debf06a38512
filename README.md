# Bitternut-TRN

Bitternut-TRN is an HBM4 per-bit deskew and 2-D eye training engine in ASAP7
at 1.0 GHz. For each of the 72 lanes of four channels it sweeps 64 delay steps
by 32 Vref steps, judges every point by comparing a burst of PRBS data, keeps
the pass maps in SRAM, and finds the largest passing rectangle of each lane
and its center. The block has two levels: four copies of the hardened channel
partition `trn_channel` (9 SRAMs each) under the top level `trn_top` (2 result
SRAMs, management, sequencer, centering).

![trn_top routed, with its four partitions](runs/trn_top.png)

The routed top with its four partitions, as built on 26 December by the
scripts of commit 071e327 (runs/clean_signoff.rst).

## Status

Both levels are now built by the scripts of this commit, which close by
construction and by rule, every stage at 8 threads (runs/closure.rst,
runs/closure_build.rst). The PHY port registers hang on a spine of their
own, the SRAMs on a clock branch 80 ps ahead of the registers, the scan
chains are ordered by clock net once the tree stands, and the hold of the
PHY inputs is repaired against a window for the top's clock branch. The
top's partition clock branches are built mirrored and equalized after
routing, and `u_apply` is fenced by the result SRAMs. Each level ends with
one repair stage on its routed database, and the top's base stages run
beside the partition's repair stage, from the views of the partition's
base layout.

`make signoff` from a clean checkout of these scripts' previous commit
(8011c80) ran every stage of both levels and both ECOs on 28 December
(runs/make_signoff.rst). In it the partition is **SIGNOFF PASS** (29
groups; setup +37.8 ps, hold +10.8 ps). The top failed four groups on its
repair result, with timing met (setup +35.9 ps at SS, hold +8.5 ps at FF):
crossings (the `mgmt_clk` scan chain ended on a synchronizer's first
stage), electrical (two pins at 264.9 and 163.3 ps against 150 ps), clocks
(slew 145.29 ps at TT against 60 ps, at 8 registers 124 um from their
buffer) and macros (the partition's abstract in the top's database was
that of its base layout, 6 nm off the final one), and its record group
failed on figures recorded from an earlier layout. The scripts of this
commit are to mend the four groups. In two trials of the top's repair stage
alone, on the same base, electrical and macros passed; clock slew was
64.03 ps in the first trial and 92.85 ps on another net in the second (the
committed settings take the part of each trial that worked, and have not
run), and the second trial missed setup by 6.2 ps on one path. `make
signoff` on these scripts has not run, so the top is not yet signed off. The partition has been built twice from synthesis at 8
threads: the databases are byte for byte the same through global routing.

The ECO to the raised hold and transition limits (10 ps hold uncertainty,
100 ps transition) is written (`eco/`, runs/late_eco.rst) and ran in that
`make signoff` at both levels. The partition's ECO revision passed 29
groups there and failed only record, for want of a recorded row; a second
run that recorded it was **SIGNOFF PASS trn_channel-eco** (runs/make_signoff.rst); the top's ECO revision passed timing and failed
electrical on 15 pins over 100 ps, the nets of the top's own misses among
them. Its whole run was stopped unfinished.

## Targets and results

Figures come from the runs named in the last column, on the layout of
the commit that the row names; `runs/runs.rst` has the table
of runs and a record of each.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Whole sign-off run, partition | SIGNOFF PASS | **SIGNOFF PASS**, 29 groups, in `make signoff` from a clean checkout: setup +37.8 ps, hold +10.8 ps, 67.0 mW, die 22,050 um2 (also SIGNOFF PASS on 27 December, 28 groups, and on the layout of 071e327) | `make signoff`, 28 December, scripts of 8011c80 (runs/make_signoff.rst) |
| Whole sign-off run, top | SIGNOFF PASS | not yet: SIGNOFF FAIL on crossings, electrical (264.9 and 163.3 ps), clocks (slew 145.29 ps at TT), macros and record; 25 groups pass, setup +35.9 ps, hold +8.5 ps, drc and lvs pass. The mending scripts of this commit are measured on the repair stage alone | `make signoff`, 28 December, scripts of 8011c80 (runs/make_signoff.rst) |
| Core clock at SS, routed | 1.0 GHz | met: partition setup +37.8 ps (a scan output's budget; ffb92f5), top +4.9 ps (`u_apply.read_word[6]`; 071e327); hold +10.8 and +9.0 ps at FF | sign-off runs above |
| Partition cells | planned 22,000, corrected to 27,000 | 26,801 at `NUM_SOURCES` 3 (36,938 at 9) | runs/synth_num_sources.rst |
| Top own cells | planned 15,000, corrected to 17,500 | 17,506 | runs/synth_num_sources.rst |
| Partition utilization | 53% | 50.8% placed | CI flow, check_floorplan |
| Outline | partition 22,050 um2, top 202,500 um2 | 210 x 105 um and 900 x 225 um | sign-off `die_area_um2` |
| Point cost (`FIGURE point_cycles`) | 272 cycles | 272 | bench `test=workload` |
| Bench, 12 runs | all pass, under 40 s together | 12 of 12 pass at both levels | runs/top_routed.rst, function groups |
| Mutants | 26 of 30, 14 of 20 | top 29 and 20, channel 28 and 17; the survivors are proved to change nothing that the top can see (`make check-mutant-proofs`; the compare enable only in lanes 3 and 19) | runs/project_checks.rst, runs 9 and 10 |
| Coverage | 90% lines and branches | top lines 99.5%, branches 98.8%; channel 99.1% and 98.3% | runs/top_routed.rst |
| Hold uncertainty, transition | 5 ps, 150 ps (10 ps, 100 ps after the ECO) | hold met at 5 ps at both levels; 150 ps met in the partition and missed at the top on 2 pins (264.9 ps worst); the ECO revision: partition meets 10 ps and 100 ps (sign-off slack and electrical), top misses 100 ps on 15 pins (237.6 ps worst) | `make signoff`, 28 December (runs/make_signoff.rst) |
| IR drop | 1% partition, 2% top | partition 0.22% (ffb92f5), top 1.10% (071e327) | sign-off `ir` group, runs/closure_build.rst, runs/clean_signoff.rst |
| Hold buffers, SLVT share | < 10% of area, <= 32% of cells | partition 3.73% and 13.56% (ffb92f5; 9.86% and 11.76% on 071e327), top 8.61% and 4.33% (071e327) | runs/closure_build.rst; runs/project_checks.rst, run 11 |
| Clock slew | 80 ps | worst 77.8 ps at SS, partition leaf buffer | runs/project_checks.rst, run 11 |
| Flat timing, port-register band | +-30 ps of the mean | setup +4.9 ps, hold +1.2 ps at SS and +1.7 ps at FF; port registers -8.8 to +26.2 ps (func), -26.6 to +8.5 ps (shift) on 071e327. The new spine puts the partition's port registers within 5 ps of each other, between the modes' means | runs/project_checks.rst, run 11; runs/closure.rst |
| Top port skew | 50 ps | 49.6 ps (071e327) | sign-off `slack` group |
| Scan chains | about 1,000 flops at most | partition 10 of 520; top 5 on clk and 1 on mgmt_clk | flow scan_chains.rpt |
| Repeat build | the same layout at the pinned thread count | partition from synthesis through global routing: identical databases (new scripts, two builds at 8 threads); detailed route the same as far as compared, not finished | runs/closure.rst |
| `make signoff` from a clean checkout | one run passes at both levels | not yet: on 28 December every stage ran and the partition passed; the top failed four groups (row above). Not yet run on this commit's scripts | runs/make_signoff.rst |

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
| `make ci` | the test command: bench of both levels through sign-off, the partition flow through global placement with its checks, the early sign-off of the placed partition and the synthesized top, the Gray pointer proof and its self-test, and the check that calls of the flow run their steps in order |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make mutants` | the same with mutants |
| `make trn_channel-place`, `make trn_top-place` | flow of a level through placement, into `build/LEVEL/` |
| `make early` | `signoff run --early` on the placed partition and the synthesized top |
| `make coverage` | `signoff run --only coverage` on both levels |
| `make trn_channel-repair`, `make trn_top-repair` | a level to GDS (variant `base`), then the repair stage `flow/common/repair.tcl` on the routed database, whose result (variant `repair`) is the level's last layout; the top's base stages use the views of the partition's base (`views/early`), its repair stage those of the partition's repair result. `make implement-levels` runs the partition's repair beside the top's base stages |
| `make handoff` | the hand-off views of both levels and both revisions (`make handoff-base`: the repair results; `make handoff-eco`: the ECO revision) into `build/handoff/<revision>/<level>/`: database, GDS, abstract LEF, a Liberty model for each corner, netlist, SPEF, flat SDC for `func` and `shift`, and the pin order, which must equal the committed `doc/pins/<level>.csv` (doc/integration.rst) |
| `make signoff` | both levels to GDS and through their repair stage, the ECO of both levels, `signoff run` on each level and revision, then the project's checks (flat timing, layout figures, clock slew, scan shift, four-state reset, Gray pointers, mutant proofs) and, on the ECO revision, flat timing, layout figures, clock slew, the 100 ps transition check, scan shift and the four-state check on its routed netlists; fails if any fails |
| `make -f flow/flow.mk pin-order` | writes `doc/pins/<level>.csv`, the pin order of each level, from its repair result (`scripts/pin_order.tcl`) |
| `make -f flow/flow.mk runs/trn_top.png` | the README's picture, scaled from the flow's image of the top's last layout (`flow/common/picture_scale.py`) |
| `make check-flow-serial` | a call of the flow's Makefile, as `flow/flow.mk` makes it (`-j1`), inside a `make -j2` with a free job slot, on a stand-in (`tests/cases/serial_flow`) whose second step needs the first step's file; `make check-flow-serial-selftest` passes only when the same call without `-j1` fails on that step |
| `make check-gray` | proves with SymbiYosys (abc pdr, both clocks free) that the management FIFO's write and read pointers are Gray codes of their counts and change at most one bit per edge of their own clock between clears; `make check-gray-selftest` runs the same proof on two broken copies of the FIFO and passes only when both fail on the expected assertion |
| `make check-mutant-proofs` | SymbiYosys proofs that the mutants surviving the draws of both levels change nothing that the top can see; `make check-mutant-proofs-selftest` passes only when the count proof on a bound of 2047 and the adder proof of a mutant that changes block 1's carry in both fail to pass |

`build/` is a scratch folder (a link to a cache folder on the development
machines); everything in it is rebuilt by `make`. `make` first gives each
committed file whose content matches the last build's record
(`build/input_stamps.json`, written at the end of `make implement`) that
build's date back, so that a new checkout redoes only the stages whose
inputs changed (`scripts/input_stamps.py`).
