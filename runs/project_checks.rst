==========================================
Project checks on the routed partition
==========================================

Run in the order below, on the routed
partition of the variant ``base`` (before its ECO) and on the top's
database after its clock tree; the top had no routed layout yet, so flat
timing, clock slew and the top's layout figures were not run.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - scan shift, partition
     - ``make check-scan-shift-channel SIM_CHANNEL_FINAL=base``
     - pass: 10 chains of 519 or 520 flops, 641 bits shifted through in 584
       cycles
   * - scan shift, top
     - ``make check-scan-shift-top SCAN_STAGE=4_cts``
     - fail: the netlist written from the top's database does not compile.
       The partition clock branches had nets named as their buffers
       (``partition_clock_leaf_right`` and others), which Verilog declares
       twice. ``flow/common/partition_clocks.tcl`` now gives the nets a
       suffix and the ECO stage renames any such net; not yet rerun.
   * - four-state reset
     - ``make check-xprop``
     - pass on the synthesized netlists and the RTL: no control output
       unknown 1000 clk and 200 mgmt_clk cycles after the release
   * - layout figures, partition
     - ``make check-layout CHECKS_CHANNEL_FINAL=base``
     - pass: hold buffers 8.99% of cell area (464.4 um2, 6,369 cells), SLVT
       4,201 of 36,506 cells (11.51%), utilization 54.43% of the 21,263 um2
       core; the top part failed, as the top's routed database is missing

Run 2: all the project's checks on the routed data of both levels
=================================================================

``make project-checks CHECKS_TOP_FINAL=base SIM_TOP_FINAL=base``: the top's
routed database of runs/top_routed.rst run 4 (its ECO stage not yet run)
and the partition's routed database of its ECO run 4
(runs/channel_signoff.rst). Flat timing and clock slew run four OpenSTA
sessions (func and shift, SS and FF) on all netlists, with each partition
copy's parasitics read by ``-path``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - fail. All 2,304 ``phy_wdata`` bits meet their budgets (setup
       slack 40.5 ps and more at SS, hold 98 ps and more). ``phy_rdata``
       into ``u_channel0`` and ``u_channel1`` meets setup and hold;
       into ``u_channel2`` and ``u_channel3`` hold fails on 8 and 6 bits at
       SS (worst -12.4 ps) and 9 and 37 bits at FF (worst -3.5 ps). Port
       registers: ``u_channel0`` and ``u_channel1`` within +-30 ps of the
       mean, ``u_channel2`` and ``u_channel3`` 29 to 69 ps after it; spread
       across the partitions 82.8 ps at SS and 68.1 ps at FF (limit
       60 ps). Worst setup: func SS -15.0 ps (``phy_reg_valid``), shift SS
       -34.5 ps (``rst_n`` to ``u_core_reset.u_sync.stage[0]``, 690 ps of
       wire and buffers from the pin); worst hold -12.4 ps (func SS, the
       ``phy_rdata`` bits above), -10.1 ps (func FF)
   * - clock slew
     - fail: ``clk`` 90 of 37,616 tree pins over 80 ps at SS (worst
       128.5 ps at ``u_centering.candidate_group_first``), 48 at FF
       (120.3 ps); ``mgmt_clk`` passes (74.5 ps at SS)
   * - layout figures, partition
     - pass: hold buffers 9.77% of cell area (510.8 um2, 7,005 cells),
       SLVT 11.46%, utilization 54.72%
   * - layout figures, top
     - fail: hold buffers 10.28% of cell area (420.2 um2, 5,763 cells;
       limit under 10%); SLVT 3.01% passes; the channels between the
       partitions are 9.888 um (limit 10 um)
   * - scan shift, partition
     - pass: 10 chains, 641 bits in 584 cycles
   * - scan shift, top
     - pass: 46 chains (the top's 6 and each partition's 10 through the
       top's ports), 25,490 flops on chains, 4,011 bits in 869 cycles for
       each partition copy
   * - four-state reset
     - pass on the synthesized netlists and on the RTL

The late right half of the partition clock H-tree (runs/top_routed.rst,
run 4) is the cause of the port-register spread and of the ``phy_rdata``
hold failures; the top's hold buffer share (10.28%) counts the buffers
that the tree's repair and the global route's repair added for them and
for the scan inputs.

Run 3: routed top run 5 and partition ECO run 6
===============================================

``make project-checks CHECKS_TOP_FINAL=base SIM_TOP_FINAL=base`` on the
top's routed run 5 (runs/top_routed.rst) and the partition's ECO run 6
(runs/channel_signoff.rst). Result: ``make`` fails, on flat timing and
clock slew.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - fail. Port-register spread across the partitions 52.3 ps at SS and
       43.3 ps at FF (limit 60 ps; 82.8 ps in run 2): passes. Each
       partition's port registers within +-30 ps of the mean fails (mean
       pulled down by the top's registers; ``u_channel2`` +19.4 to
       +57.6 ps at SS). All ``phy_wdata`` bits and all ``phy_rdata`` setup
       pass; ``phy_rdata`` hold fails on 5, 112 and 47 bits into
       ``u_channel0``, ``u_channel2`` and ``u_channel3`` at SS (worst
       -12.8 ps) and 87 and 1 bits at FF (worst -6.2 ps). Worst setup:
       func +53.7 ps at SS; shift -68.1 ps at SS, ``rst_n`` to
       ``u_core_reset.u_sync.stage[0]`` (sign-off's slack group reads
       -3.0 ps for that path).
   * - clock slew
     - fail: ``clk`` 89 of 37,600 tree pins over 80 ps at SS, worst
       114.0 ps at ``sram_clock_buffer_1/A`` (the top's result-SRAM clock
       feed); 54 over at FF (107.5 ps)
   * - layout figures, partition
     - pass: hold buffers 9.77% of cell area (515.0 um2, 7,063 cells),
       SLVT 11.71%, utilization 54.92%
   * - layout figures, top
     - pass: hold buffers 7.38% (291.6 um2, 4,000 cells; 10.28% in run
       2), SLVT 3.42%, channels between the partitions 9.888 um
   * - scan shift, both levels; four-state reset
     - pass

Run 4: top ECO run 6 and partition ECO run 6
============================================

``make project-checks`` (variant ``eco`` at both levels, the defaults) on
the top's ECO run 6 (runs/top_routed.rst) and the partition's ECO run 6.
Result: ``make`` fails, on flat timing, the top's layout figures and clock
slew.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - fail. Every ``phy_rdata`` bit now meets setup and hold (worst hold
       +2.7 ps at SS into ``u_channel2``, -12.8 ps in run 3) and every
       ``phy_wdata`` bit its budget; setup passes in both modes (func SS
       +76.0 ps, shift SS +846.2 ps, -68.1 ps in run 3 on ``rst_n``).
       Worst hold -13.8 ps at SS and -5.8 ps at FF in func mode,
       ``scan_in[42]`` to ``u_centering.u_run_scan.g_lane[6].open_start[0]``
       (its scan input). Port registers within +-30 ps of the mean: fail
       at SS on all four partitions (up to +41.3 ps, ``u_channel2``, 142
       registers outside), at FF on ``u_channel2`` only (+32.7 ps, 97
       outside). Spread across the partitions 46.5 ps at SS and 33.9 ps at
       FF (limit 60 ps)
   * - clock slew
     - fail: ``clk`` 73 of 37,610 tree pins over 80 ps at SS, worst
       124.9 ps at ``g_boundary[2].u_input_gate.u_cell/CLK`` (a BUFx16f
       leaf driving 186 um to three clock gates); 52 over at FF (120.3 ps);
       ``mgmt_clk`` passes (65.7 ps)
   * - layout figures, top
     - fail: hold buffers 10.93% of cell area (473.6 um2, 6,481 cells;
       limit under 10%, 7.38% in run 3); the global-route step added
       2,052 of them for 1,646 endpoints under its 15 ps margin, after
       the register tree was delayed by 88 ps (its worst endpoint
       ``g_boundary[2].map_rdata[8]``, a partition output; the other
       endpoints were not listed by the step). SLVT
       4.13% and the 9.888 um channels pass
   * - layout figures, partition
     - pass (as in run 3)
   * - scan shift, both levels; four-state reset; Gray pointers
     - pass (46 chains at the top, 4,011 bits for each partition copy;
       ``make check-gray`` proves both pointers)

Run 5: top patch run 2 (first round) and partition ECO run 6
============================================================

``make project-checks`` with the top's variant ``patch`` (the first patch
round, runs/top_routed.rst) and the partition's variant ``eco``, beside
that round's whole sign-off run. Result: ``make`` fails, on flat timing
and clock slew.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - fail. Every ``phy_rdata`` and ``phy_wdata`` bit meets setup and
       hold (worst ``phy_rdata`` hold +8.8 ps, at FF into ``u_channel1``).
       Setup passes (func SS +40.4 ps, +76.0 in run 4). Hold fails on
       five scan inputs' first registers: -34.8 ps at SS
       (``scan_in[41]`` to ``u_mgmt.u_response_fifo.g_entry[13].word[27]``),
       -29.0 (``scan_in[40]``), -20.6 (``scan_in[43]``), -11.8
       (``scan_in[42]``), -12.8 ps at FF (``scan_in[44]``). The first round
       removed hold buffers on paths that its own session read with 20 ps
       to spare, against the top's own registers as the ports' reference;
       this check takes the mean over all registers, 608.7 ps at SS. Also
       -12.7 ps at FF from ``u_channel1/map_rdata[3]`` and -9.4 ps at FF
       into ``g_boundary[1]`` (the clock repeater of sign-off's misses), and
       -1.0 ps at FF in shift mode (``u_apply.channel[0]`` to
       ``phy_reg_data[10]``). Port registers within +-30 ps of the mean:
       fail on ``u_channel1`` and ``u_channel3`` (up to +35.7 ps at SS) and
       in shift mode on ``u_channel0`` (-33.2 ps); the partitions' earliest
       port registers now read 594 to 606 ps at SS, where run 4 had 612 to
       621. Spread
       across the partitions 50.2 ps at SS (limit 60 ps)
   * - clock slew
     - fail: ``clk`` 72 of 37,630 tree pins over 80 ps at SS, worst
       110.2 ps at ``g_boundary[0].map_rdata[54]/CLK`` (the net that the
       full reroute laid on M2 and M3); 64 of the 72 are the partition
       copies' own tree pins (16 in each, up to 90.6 ps at
       ``clkbuf_leaf_107_clk_regs/A``), as in run 4; ``mgmt_clk`` passes
   * - layout figures, top
     - pass: hold buffers 9.40% of cell area (400.9 um2, 5,484 cells;
       10.93% in run 4), SLVT 4.25%, channels 9.888 um
   * - layout figures, partition
     - pass (as in run 3)
   * - scan shift, both levels; four-state reset; Gray pointers
     - pass

Run 6: top patch run 3 (second round) and partition ECO run 6
=============================================================

``make project-checks`` with the top's variant ``patch2`` (now the
default) and the partition's variant ``eco``, beside that round's whole
sign-off run. Result: ``make`` fails, on flat timing and clock slew.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - fail. Every ``phy_rdata`` and ``phy_wdata`` bit meets setup and
       hold (worst ``phy_rdata`` hold +9.0 ps at SS into ``u_channel1``).
       Setup passes (func SS +40.6 ps). The scan inputs' first registers
       pass now. Hold fails in func mode only: -12.4 ps at SS
       (``g_boundary[0].pt_check`` to ``g_boundary[1].pt_beats[3]``) and
       -23.4 ps at FF (``u_channel1/map_rdata[46]`` to
       ``g_boundary[1].map_rdata[46]``), the endpoints that sign-off also
       reads failing (-15.9 ps at FF there). Port registers within +-30 ps
       of the mean: fail on ``u_channel1`` and ``u_channel3`` (up to
       +35.5 ps at SS) and in shift mode on ``u_channel0`` (-33.1 ps).
       Spread across the partitions 50.2 ps at SS (limit 60 ps)
   * - clock slew
     - fail: ``clk`` 65 of 37,634 tree pins over 80 ps at SS, worst
       90.6 ps at ``u_channel0/clkbuf_leaf_107_clk_regs/A``: 64 are the
       partition copies' own tree pins (16 in each), one is the top's
       ``g_boundary[2].u_input_gate.u_cell/CLK`` (84.8 ps, 124.9 in run
       4); ``mgmt_clk`` passes
   * - layout figures, top
     - pass: hold buffers 9.54% of cell area (407.9 um2, 5,580 cells),
       SLVT 4.25%, channels 9.888 um
   * - layout figures, partition
     - pass (as in run 3)
   * - scan shift, both levels; four-state reset; Gray pointers
     - pass

Run 7: top patch run 4 (third round) and partition ECO run 6
============================================================

``make project-checks`` with the top's variant ``patch3`` (now the
default) and the partition's variant ``eco``, once that round's whole
sign-off run had ended (4 threads, beside the fourth round's route).
Result: ``make`` fails, on flat timing and clock slew.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - fail. Every ``phy_rdata`` and ``phy_wdata`` bit meets setup and
       hold. Setup passes (func SS +39.9 ps). Hold passes at SS (+9.0 ps),
       in shift mode at both corners, and fails by -0.9 ps at FF in func
       mode on one endpoint (``u_channel2/u_regs.cfg_rdata[7]`` through
       four hold buffers to ``g_boundary[2].cfg_rdata[7]``, 5 ps hold
       uncertainty); the next one, ``g_boundary[2].map_rdata[41]``, has
       0.0 ps. Sign-off reads the same top at +8.0 ps at FF on the
       partition's Liberty view. Port registers within +-30 ps of the
       mean: fail on ``u_channel1`` and ``u_channel3`` in func mode (up to
       +35.5 ps at SS, +30.7 ps at FF) and on ``u_channel0`` in shift mode
       (-33.4 ps at SS), whose mean is 18 ps later. Spread across the
       partitions 50.2 ps at SS (limit 60 ps)
   * - clock slew
     - fail: ``clk`` 64 of 37,634 tree pins over 80 ps at SS, all the
       partition copies' own (16 in each, worst 90.6 ps at
       ``u_channel0/clkbuf_leaf_107_clk_regs/A``; runs/channel_clock.rst);
       the top's ``g_boundary[2].u_input_gate.u_cell/CLK`` is no longer
       over; ``mgmt_clk`` passes
   * - layout figures, top
     - pass: hold buffers 9.67% of cell area (413.8 um2, 5,660 cells),
       SLVT 4.24%, channels 9.888 um
   * - layout figures, partition
     - pass: hold buffers 9.77%, SLVT 11.71%, utilization 54.92%
   * - scan shift, both levels; four-state reset; Gray pointers
     - pass (10 chains in the partition; 46 chains and 25,490 flops at the
       top, in each partition copy)

Both modes together leave the port registers a window of 42 ps, not 60:
the shift mode's mean over all registers is 18 ps later than the func
mode's, and each window is +-30 ps about its own mean. The port
registers span 50.2 ps across the four partitions, 38 ps of it within
each partition (runs/channel_clock.rst).

Run 8: flat timing and clock slew on top patch run 5 (fourth round)
===================================================================

``make check-flat-timing check-clock-slew CHECKS_TOP_FINAL=patch4``
(the other checks read nothing that this round changed: no cell was added
apart from one clock repeater, and no chain or register moved). Result:
both fail, on the partition alone.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - fail on the port-register band only. Hold now passes everywhere:
       +0.3 ps at FF in func mode (``g_boundary[2]``, whose clock gate
       the round's moved repeater clocks earlier; -0.9 ps in run 7),
       +8.5 ps at SS. Setup +41.2 ps at SS. Every ``phy_rdata`` and
       ``phy_wdata`` bit passes. Port registers: ``u_channel1`` up to
       +36.0 ps and ``u_channel3`` up to +35.1 ps at SS in func mode,
       ``u_channel1`` +31.0 ps at FF, ``u_channel0`` -32.8 ps at SS in
       shift mode
   * - clock slew
     - fail: the same 64 partition tree pins over 80 ps at SS (90.6 ps);
       every top pin of ``clk`` and ``mgmt_clk`` is within 80 ps

Run 9: every check on the final layout
======================================

``make project-checks`` with the defaults that now read the top's variant
``final`` and the partition's variant ``patch2`` (runs/channel_clock.rst,
partition patch run 2; runs/top_routed.rst, final layout), 32 min 20 s
for the seven checks. Every check passes, so ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - pass in both modes at SS and FF. Setup +41.3 ps at SS, hold +7.8 ps
       at SS and +0.3 ps at FF (func), +18.3 and +5.0 ps in shift mode.
       Every ``phy_rdata`` bit passes (worst hold +7.8 ps in
       ``u_channel1``, +11.8 ps at FF). Port registers from the mean:
       -9.5 to +29.5 ps in func mode at SS, -28.3 to +10.8 ps in shift
       mode; spread across the partitions 39.1 ps at SS and 26.2 ps at FF
       (limit 60 ps)
   * - clock slew
     - pass in both modes at SS and FF, every pin of both trees within
       80 ps
   * - layout figures, partition
     - pass: hold buffers 9.82% of cell area (517.9 um2, 7,103 cells),
       SLVT 11.79%, utilization 54.93%
   * - layout figures, top
     - pass: hold buffers 9.67%, SLVT 4.24%, channels 9.888 um
   * - scan shift
     - pass: 10 chains in the partition (641 bits in 584 cycles); 46 chains
       and 25,490 flops at the top, through each partition copy
   * - four-state reset, Gray pointers
     - pass
   * - mutant proofs (``make check-mutant-proofs``)
     - pass, all four tasks: ``compare_lane`` count and gate,
       ``point_attributes`` channel and top (about 12 min for the last)

The hold margin at FF in func mode stays thin: +0.3 ps from
``u_channel1/map_rdata[46]`` to the top's ``g_boundary[1].map_rdata[46]``,
with six more ``g_boundary[1]`` registers under 1 ps. So does the port band
(1.8 ps at its lower edge in shift mode).

Run 10: mutant proofs in every lane
===================================

The count proof covered lanes 3 and 19, the lanes of the partition's draw.
The top's draw left a survivor in lane 39 of ``u_channel2``
(``g_group[4].g_lane[7]``, ``rtl/trn_sparse_adder.sv`` line 51,
``g_block[2].low_generate`` inverted), which the README had only argued.

- ``tests/formal/error_count_check.sv`` now asserts the popcount range,
  the counter bound and the low carry out for all 72 lanes.
- Each survivor in the adder's block 2 (lines 47 and 51) is written into
  every lane's adder by a sed script in ``tests/formal``, and the count
  proof runs on that copy of the RTL (``ADDER_MUTANTS`` in
  ``scripts/formal.mk``). The changed nets reach only the carry out, so a
  pass means every counter keeps the values of the unchanged design.
- The line 61 survivor holds the carry out at 0, which the proof on the
  unchanged RTL shows it always is.

With Z3 the 72-lane induction had not ended after 15 minutes (sby
time-out). Yices ends it in 40 s, so ``compare_lane.sby`` now uses Yices
for both of its tasks. The gate proof stays on lanes 3 and 19: over all 72
lanes at depth 10 its induction ran into the same 15-minute time-out.

.. list-table::
   :header-rows: 1

   * - Task (``make -f scripts/formal.mk``, 26 Dec)
     - Result
   * - ``compare_lane`` count, 72 lanes
     - PASS
   * - ``compare_lane`` gate, lanes 3 and 19
     - PASS
   * - ``point_attributes`` channel
     - PASS
   * - adder, line 47 in every lane
     - PASS
   * - adder, line 51 in every lane
     - PASS
   * - self-test: bound of 2047, and line 51's change in block 0
     - neither passes (induction fails at
       ``g_lane[71].count_at_most_2048`` and
       ``g_lane[55].count_of_counted_beats``), so the self-test passes

``point_attributes`` top was not run again, since none of its files
changed.

Run 11: every check on the rebuilt layout
=========================================

``make project-checks`` in the clean clone (runs/clean_signoff.rst), with
the defaults that read the top's variant ``final`` and the partition's
third round, ``patch3``. It ran from 23:42 to 00:26 on 26 and 27 December,
44 minutes, beside the top's whole sign-off run. Every check passes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - pass in both modes at SS and FF. Setup +4.9 ps at SS
       (``u_apply.record_index[0]`` to ``u_apply.read_word[6]``), hold
       +1.2 ps at SS (``apply_accepted``) and +1.7 ps at FF (func), +18.3
       and +5.6 ps in shift mode. Every ``phy_rdata`` bit passes (worst
       hold +7.9 ps at SS, in ``u_channel2``). Port registers from the
       mean: -8.8 to +26.2 ps in func mode at SS, -26.6 to +8.5 ps in shift
       mode; spread across the partitions 35.0 ps at SS and 22.3 ps at FF
       (limit 60 ps)
   * - clock slew
     - pass in both modes at SS and FF. Worst 77.8 ps at SS (65.9 ps at
       FF) at ``u_channel0/clkbuf_leaf_15_clk_regs/A`` on ``clk``, 31.8 ps
       on ``mgmt_clk``
   * - layout figures, partition
     - pass: hold buffers 9.86% of cell area (520.7 um2, 7,140 cells),
       SLVT 11.76%, utilization 54.96%
   * - layout figures, top
     - pass: hold buffers 8.61% (363.5 um2, 4,970 cells), SLVT 4.33%,
       channels 9.888 um
   * - scan shift
     - pass: 10 chains in the partition (641 bits in 584 cycles); 46 chains
       at the top, through each partition copy (4,011 bits in 869 cycles)
   * - four-state reset, Gray pointers
     - pass
   * - mutant proofs
     - pass, all six tasks

The margins are thin in three places: hold +1.2 ps at SS into
``apply_accepted``, setup +4.9 ps at SS into ``u_apply.read_word[6]``
(+17.6 ps on the second round, whose route differed), and the port band,
3.4 ps inside its lower edge in shift mode (``u_channel1``) and 3.8 ps
inside its upper edge in func mode (``u_channel2``).
