=============
Table of runs
=============

One row per run that decided something. WNS and TNS are setup at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps uncertainty, ideal
clocks before the tree and propagated clocks after it; hold, overflow and
DRC are given where the run reached the tree and routing. Cells and area are standard cells
without fill or taps, SRAMs aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
   * - synthesis 1, NUM_SOURCES 9
     - trn_channel
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,182
     - 36,938
     - synth_num_sources.rst
   * - synthesis 2, NUM_SOURCES 3
     - trn_channel
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,860
     - 26,801
     - synth_num_sources.rst
   * - synthesis 1
     - trn_top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,120
     - 17,506
     - synth_num_sources.rst
   * - placement, NUM_SOURCES 9
     - trn_channel
     - detailed placement
     - 0 (met)
     - 0
     - not run
     - not run
     - not run
     - n/a
     - 36,938 at synthesis
     - placement.rst
   * - placement, NUM_SOURCES 3
     - trn_channel
     - detailed placement
     - +205 (worst slack)
     - 0
     - not run
     - not run
     - not run
     - 10,874 with SRAMs, 51%
     - 26,801 at synthesis
     - placement.rst
   * - first top placement
     - trn_top
     - detailed placement
     - -1,370
     - -777,307
     - not run
     - not run
     - not run
     - n/a
     - 17,506 at synthesis
     - placement.rst
   * - placement with the crossing and test_mode fixes
     - trn_top
     - detailed placement
     - +18.8 (worst slack)
     - 0
     - -9 ps at an SRAM pin, ideal clocks
     - not run
     - not run
     - 94,837 with SRAMs and partitions, 48%
     - 17,506 at synthesis
     - placement.rst
   * - sign-off run 1 (whole)
     - trn_channel
     - routed, before the ECO
     - +93.4
     - 0
     - +7.5
     - n/a
     - drc passes
     - 22,050 die
     - 36,044 routed
     - channel_signoff.rst
   * - tree run 1, trial global route
     - trn_top
     - global route (trial)
     - -220 after the tree
     - n/a
     - n/a
     - 978,432
     - not run
     - 202,500 die
     - n/a
     - top_routed.rst
   * - floorplan with PHY buffer strip, tree, global route
     - trn_top
     - global route
     - -90.5 (scan_en, flow only)
     - n/a
     - -34 after the tree
     - 0
     - not run
     - 202,500 die
     - n/a
     - top_routed.rst
   * - ECO run 4 (full reroute) and whole sign-off run
     - trn_channel
     - routed, GDS (variant eco)
     - +96.7
     - 0
     - +3.2
     - 0
     - 1 (M3 spacing)
     - 22,050 die
     - n/a
     - channel_signoff.rst
   * - floorplan to GDS with rebuilt H-tree (run 4), whole sign-off run
     - trn_top
     - routed, GDS (variant base)
     - -3.7 (sign-off, output)
     - n/a
     - -42.9 (sign-off, SS)
     - 0
     - 0 (router)
     - 202,500 die
     - 31,765
     - top_routed.rst
   * - ECO run 5 (scan-output repeaters), whole sign-off run
     - trn_channel
     - routed, GDS (variant eco)
     - slack group passes
     - 0
     - slack group passes
     - 0
     - 0 (router)
     - 22,050 die
     - n/a
     - channel_signoff.rst
   * - ECO run 6 (nets renamed, repair to 105 ps), whole sign-off run: SIGNOFF PASS
     - trn_channel
     - routed, GDS (variant eco)
     - +36.3
     - 0
     - +6.5
     - 0
     - 0 (router and deck)
     - 22,050 die
     - 37,766
     - channel_signoff.rst
   * - partition patch run 1 (three clock nets split, 32 leaf buffers in SLVT), whole sign-off run: SIGNOFF PASS
     - trn_channel
     - routed, GDS (variant patch)
     - +43.6
     - 0
     - +2.7
     - 0 (incremental)
     - 0 (router and deck)
     - 22,050 die
     - 37,771 (layout check)
     - channel_clock.rst
   * - partition patch run 2 (39 read port registers behind a buffer), whole sign-off run: SIGNOFF PASS
     - trn_channel
     - routed, GDS (variant patch2)
     - +43.5
     - 0
     - +2.7
     - 0 (incremental)
     - 0 (router and deck)
     - 22,050 die
     - 37,810 (layout check)
     - channel_clock.rst
   * - floorplan to GDS (run 5: M7 at 5.4 um, H-tree halves, scan-port buffers), whole sign-off run
     - trn_top
     - routed, GDS (variant base)
     - -3.0 (sign-off, shift)
     - -3.0
     - -47.1 (sign-off, SS)
     - 0
     - 0 (router); deck see record
     - 202,500 die
     - 29,963
     - top_routed.rst
   * - ECO run 6 (register tree balanced on routed parasitics, clock drivers, reset bound), whole sign-off run
     - trn_top
     - routed, GDS (variant eco)
     - +72.7 (sign-off)
     - 0
     - -1.2 (sign-off, SS, one scan input)
     - 0
     - 0 (router and deck)
     - 202,500 die
     - 33,965
     - top_routed.rst
   * - patch run 2 (first round: 1,000 surplus hold buffers removed, whole top routed again), whole sign-off run
     - trn_top
     - routed, GDS (variant patch)
     - +61.8 (sign-off)
     - 0
     - -9.4 (sign-off, FF, 13 endpoints)
     - 0
     - 0 (router and deck)
     - 202,500 die
     - 32,999 (layout check)
     - top_routed.rst
   * - patch run 3 (second round: clock repeaters, hold margin 10 ps, scan-input buffers), whole sign-off run
     - trn_top
     - routed, GDS (variant patch2)
     - +59.5 (sign-off)
     - 0
     - -15.9 (sign-off, FF, 128 endpoints)
     - 0 (incremental)
     - 0 (router and deck)
     - 202,500 die
     - 33,105 (layout check)
     - top_routed.rst
   * - patch run 4 (third round: clock branch reconnected, hold margin 8 ps), whole sign-off run
     - trn_top
     - routed, GDS (variant patch3)
     - +63.3 (sign-off, func)
     - 0
     - +8.0 (sign-off, FF)
     - 0 (incremental)
     - 0 (router and deck)
     - 202,500 die
     - 33,185 (layout check)
     - top_routed.rst
   * - patch run 5 (fourth round: clock repeater split and moved), whole sign-off run, SIGNOFF PASS
     - trn_top
     - routed, GDS (variant patch4)
     - +63.2 (sign-off, func)
     - 0
     - +7.9 (sign-off, FF)
     - 0 (incremental)
     - 0 (router and deck)
     - 202,500 die
     - 33,186 (one repeater more than patch run 4)
     - top_routed.rst
   * - final layout (fourth round's database finished with the partition's patch2 views and layout), whole sign-off run: SIGNOFF PASS
     - trn_top
     - routed, GDS (variant final)
     - +49.3 (sign-off, func)
     - 0
     - +7.8 (sign-off, FF)
     - 0 (as patch run 5)
     - 0 (router and deck)
     - 202,500 die
     - 33,186 (layout check)
     - top_routed.rst
   * - clean make signoff: partition ECO stage, whole sign-off run by hand, SIGNOFF PASS
     - trn_channel
     - routed, GDS (variant eco, clean clone)
     - +42.0 (sign-off)
     - 0
     - +3.8 (sign-off, FF)
     - 0
     - 0 (router and deck)
     - 22,050 die, 5,274 cell area
     - not counted
     - clean_signoff.rst
   * - clean make signoff: partition patch round 1, two tries
     - trn_channel
     - detailed route stopped (DRT-1231)
     - n/a
     - n/a
     - n/a
     - 0 (incremental)
     - 696 to 703 in passes 1 to 3
     - n/a
     - n/a
     - clean_signoff.rst
   * - clean make signoff: partition patch round 1, second try (whole partition in detail)
     - trn_channel
     - routed, GDS (variant patch, clean clone)
     - not read
     - not read
     - not read
     - 0 (incremental)
     - 0 (router)
     - 22,050 die
     - n/a
     - clean_signoff.rst
   * - clean make signoff: top to GDS (variant base)
     - trn_top
     - routed, GDS
     - not read
     - not read
     - not read
     - 0
     - 0 (router)
     - 202,500 die
     - n/a
     - clean_signoff.rst
   * - clean make signoff: partition patch round 2, whole sign-off run, SIGNOFF PASS
     - trn_channel
     - routed, GDS (variant patch2, clean clone)
     - +45.9 (sign-off)
     - 0
     - +5.9 (sign-off, FF)
     - 0 (incremental)
     - 0 (router and deck)
     - 22,050 die, 5,278 cell area
     - not counted
     - clean_signoff.rst
   * - clean make signoff: top ECO stage
     - trn_top
     - routed, GDS (variant eco, clean clone)
     - not read
     - not read
     - not read
     - 0
     - 0 (router)
     - 202,500 die
     - n/a
     - clean_signoff.rst
   * - clean make signoff: top patch round 1 (whole top routed again)
     - trn_top
     - routed, GDS (variant patch, clean clone)
     - not read
     - not read
     - not read
     - 0
     - 0 (router)
     - 202,500 die
     - n/a
     - clean_signoff.rst
   * - clean make signoff: top patch round 2 (second try after DRT-1231), partial sign-off run and flat timing
     - trn_top
     - routed, GDS (variant patch2, clean clone)
     - +17.6 (sign-off, func)
     - 0
     - +3.6 (sign-off, FF); flat -15.6 (SS), -4.1 (FF)
     - 0
     - 0 (router)
     - 202,500 die
     - n/a
     - clean_signoff.rst
   * - clean make signoff: partition patch round 3, whole sign-off run, SIGNOFF PASS
     - trn_channel
     - routed, GDS (variant patch3, clean clone)
     - +45.4 (sign-off)
     - 0
     - +5.6 (sign-off, FF)
     - 0 (global route of 53 changed nets)
     - 0 (router and deck)
     - 22,050 die, 5,281 cell area
     - not counted
     - clean_signoff.rst
   * - clean make signoff: top patch round 3 (whole top routed in detail), flat timing and clock slew pass
     - trn_top
     - routed, GDS (variant patch3, clean clone)
     - +4.9 (sign-off and flat, func)
     - 0
     - +9.0 (sign-off, FF); flat +1.2 (SS), +1.7 (FF)
     - 0 (global route of 36 changed nets)
     - 0 (router)
     - 202,500 die
     - n/a
     - clean_signoff.rst
   * - clean make signoff: top variant final, whole sign-off run, SIGNOFF FAIL on record only (28 groups pass)
     - trn_top
     - routed, GDS (variant final, clean clone)
     - +4.9 (sign-off)
     - 0
     - +9.0 (sign-off, FF)
     - 0
     - 0 (router and deck)
     - 202,500 die
     - n/a
     - clean_signoff.rst
   * - partition clock tree trials 1 to 6 (spine, SRAM branch, scan chains by clock net), 4 threads, from the placed database of 071e327
     - trn_channel
     - clock tree (scratch)
     - no setup violation
     - 0
     - 869 hold endpoints, 1,721 buffers (5,987 before)
     - n/a
     - n/a
     - n/a
     - n/a
     - closure.rst
   * - partition base, scripts of 867eb13, twice at 8 threads (repeat)
     - trn_channel
     - clock tree, both builds; detailed route, one build
     - no setup violation after the tree
     - 0
     - 870 hold endpoints, 1,946 buffers, both builds
     - n/a
     - see closure.rst
     - n/a
     - identical databases through the tree
     - closure.rst
   * - top clock tree with the new scripts, 4 threads, partition views of 071e327
     - trn_top
     - clock tree (scratch)
     - -142.6 (flow's view, partition scan_en held by case analysis in sign-off)
     - n/a
     - 768 hold endpoints, 720 buffers (3,881 before)
     - n/a
     - n/a
     - n/a
     - n/a
     - closure.rst
   * - late-change ECO, partition, dry run on the base of 071e327, 4 threads
     - trn_channel
     - routed (scratch)
     - +46.3 (before routing)
     - 0
     - flat +5.2 SS, +5.0 FF with 10 ps (before routing)
     - n/a
     - 0 (router)
     - 1,876 cells added, 116 moved
     - n/a
     - late_eco.rst
   * - partition repair stage on the base of 867eb13, 8 threads, and whole sign-off run
     - trn_channel
     - routed, signed off
     - +37.8 (sign-off; +130.8 inside)
     - 0
     - +10.8 FF (sign-off)
     - n/a
     - 0 (router and sign-off)
     - 4,925.7
     - 33,141
     - closure_build.rst
   * - top base with the early views, 8 threads
     - trn_top
     - routed
     - -113.3 (flow's view, partition scan_en; held by case analysis in sign-off)
     - n/a
     - +15.0 at global route (flow's view)
     - n/a
     - 0 (router)
     - n/a
     - n/a
     - closure_build.rst
   * - transition check (100 ps) on the routed base of 071e327, ECO constraints
     - trn_top, flat
     - routed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,737 signal pins over at SS, 3 at FF
     - late_eco.rst
