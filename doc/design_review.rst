=============
Design review
=============

The plan was reviewed before any RTL was written, by reviewers who had only
the requirements and the plan, and who worked concrete cases through it. A
second reading of the plan added six cases, and a fresh review of the
finished specification added the rest. Each row gives the failing case as
found, its severity, the fix in the specification and the design, and the
testbench run or sign-off run that covers it. Bench runs are named by their
plusargs (``test=NAME``) in ``tb/trn_top_tb.sv``.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - PHY budgets written against the clock port. The top's 430 um branch to
       a partition's clock pin takes 150 to 200 ps at SS, so every
       ``phy_wdata`` bit misses setup by 50 to 110 ps in flat timing and
       every ``phy_rdata`` bit gains about 150 ps of hold at FF, while each
       level passes alone.
     - High
     - Budgets count from the mean clock arrival at the registers of each
       level (``at_mean_arrival``), and the top's registers are balanced to
       the partitions' register arrival.
     - constraints of both levels; flat timing (``make check-flat-timing``)
       at SS and FF, so far run on placed databases only, where it misses
       setup on 19 to 25 ``phy_wdata`` bits a partition by 53 to 75 ps with
       ideal clocks; the routed top has not been timed flat yet
   * - DR-2
     - Delay range 28 to 35: word 4 never reaches slot 7 and is never
       written, and slots 0 to 3 carry the previous row's passes into the
       next row. A one-point sweep reports no eye.
     - High
     - Staging word set to fail at each word's first step inside the range,
       committed after its last step inside the range.
     - ``test=ranges``
   * - DR-3
     - A reset in mid-packet misaligns the management stream: a data word is
       parsed as a header, or a cut response keeps sending its tail.
     - High
     - Framing on the ``mgmt_clk`` side, start bit through the FIFO, drop
       until start on the ``clk`` side, cut requests dropped, cut responses
       completed with trailer RESET, readies gated by reset.
     - ``test=reset_core``, ``test=reset_mgmt``, ``test=reset_sweep``
   * - DR-4
     - A clock-gated bank sees no edge during reset and keeps X or its old
       value.
     - High
     - Every gate's enable is ORed with the bank's reset; the minimum reset
       length covers the latch.
     - ``test=reset_core`` (every register read in the first access after
       reset); four-state reset simulation (``make check-xprop``), which
       passes on the synthesized netlists and on the RTL
   * - DR-5
     - A record of bounds, center and eye flag needs 34 bits, and four do not
       fit a 128-bit word.
     - Medium
     - The record holds the bounds and the eye flag (23 bits); the center is
       computed on read and on apply.
     - ``test=errors`` (odd bound sums, no eye), ``test=read_training``
   * - DR-6
     - One role bit for both directions: a write training swaps the sets
       again and the read half of the new current set is stale; ``rst_n``
       alone resets the role while the SRAMs keep their contents.
     - High
     - A role bit per direction and a valid bit per set and direction,
       cleared by ``rst_n``; invalid records read 0 and are never applied.
     - ``test=sequence``

Second reading of the plan
==========================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The third training of a direction swaps the role back to a set whose
       valid bit is still set from the first, so its old rectangles read as
       valid, and can be applied, for the whole sweep.
     - High
     - The valid bit of the new current set is cleared when the role
       toggles at the start of a training.
     - ``test=sequence``
   * - R2-2
     - In a write sweep the data window was counted from the read latency,
       so the next point's settings were written after its write beats had
       begun, and a point could collect its neighbour's errors.
     - High
     - The window of a write point is the span of its write beats on
       ``phy_wdata`` (``h + 6`` onwards); settings go in the gap between
       those windows and the 6-cycle rule is judged against them.
     - ``test=write_window``
   * - R2-3
     - A read sweep had no defined pattern in the DRAM and no defined start
       state of the sources per point, so every point after the first could
       fail.
     - High
     - A pattern-load burst (operation 1) precedes every read training, and
       both source sets restart from their seeds at every burst.
     - ``test=read_pattern`` (the PHY model returns only what was written)
   * - R2-4
     - A PHY that raises ``phy_reg_ready`` 20 cycles after valid made every
       repeat void again, and the sweep never ended.
     - High
     - After a void the sequencer waits for the settings write to be
       accepted and requests the repeat without writing it again.
     - ``test=backpressure``
   * - R2-5
     - After ``mgmt_rst_n`` alone the rest of a cut request could be taken as
       a new packet, because the word count is lost in that reset.
     - Medium
     - ``mgmt_rst_n`` resets the packet source too, and the first word after
       it is a header; the drop rule applies to ``rst_n`` alone.
     - ``test=reset_mgmt``
   * - R2-6
     - ``rst_n`` alone lost a request that was fully accepted but not yet
       answered, and the host waited for ever.
     - High
     - The ``mgmt_clk`` side counts requests without a completed response
       and answers each with trailer RESET after ``rst_n``.
     - ``test=reset_core``

Review of the specification
===========================

The finished specification was read once more by a reviewer who had only the
requirements and the specification.
Items 1 to 15 were shown with a failing case. Items 16 to 27 of the review
were behaviour left open (FIFO depth and outstanding requests, write response
timing, rejected commands, the first point's timing, SRAM port priority, when
POINTS and VOIDS clear, the tie within a row pair, map contents after reset,
the sign-off window, host duties); each is now settled in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A write training's end was counted from its write window, so
       centering could read the last map words before their commit (zero
       read back, delays 56 to 63 lost with LATENCY 32).
     - High
     - The drain counts from the end of the last read-back (``h + L + B -
       1``) in both directions.
     - ``test=write_training``, ``test=write_window``
   * - SR-2
     - With LATENCY above ``B + G + 5`` later points were requested before a
       void was known, and the repeat ran at another point's settings.
     - High
     - Requests are spaced ``S = max(B + G, L - 2)``, so a point's void is
       known and repeated before the next request.
     - ``test=backpressure`` (void and repeat); a void with a long latency
       and short bursts is not yet a directed case
   * - SR-3
     - ``rst_n`` alone withdrew a response word on offer from the
       ``mgmt_clk`` side, which breaks the stream rules.
     - Medium
     - A word on offer stays until accepted; the repair starts with the next
       word.
     - ``test=reset_core``
   * - SR-4
     - A training leaves the PHY at the last swept point, so a write
       training straight after a read training fails every lane.
     - Medium
     - The host rule is stated: apply read results before a write training.
     - ``test=sequence``
   * - SR-5
     - The ``clk`` FIFO half cleared its pointers 2 ns after its reset
       indication, and a ``mgmt_clk`` edge could catch a half-switched
       pointer.
     - Medium
     - The ``clk`` half waits 16 cycles, and a peer's indication masks its
       pointer from the cycle it arrives.
     - ``test=reset_sweep``
   * - SR-6
     - The outputs can still offer a transfer during the reset
       synchronizer's latency.
     - Medium
     - The latency (3 cycles of the clock) is stated as part of the reset
       behaviour.
     - ``test=reset_core``
   * - SR-7
     - The select broadcast (1,152 nets across the width at 9 sources) does
       not fit the 20 um middle band.
     - Medium
     - A track budget over the front and middle bands on M4 and M6, and a
       routing cap of about 12 sources.
     - placement and global route of ``trn_channel`` (runs/)
   * - SR-8
     - The back-edge pins lie behind the SRAM row with 3 um to escape.
     - Medium
     - The pins are on M5 and run over the SRAMs, which block M1 to M4 only.
     - placement of ``trn_channel``; floorplan check script
   * - SR-9
     - COMMAND lay below the settings, so one packet that wrote both started
       the training with the old settings.
     - Low
     - COMMAND moved to 0x08, after the settings.
     - ``test=read_training`` (one packet sets and starts)
   * - SR-10
     - The reset-length table omitted steps and its total did not cover its
       own margin.
     - Low
     - Recomputed; the minimum is now 100 ns.
     - ``test=reset_sweep`` at 100 ns
   * - SR-11
     - The state of the PHY's command path over ``rst_n`` was undefined.
     - Low
     - The PHY's command path is reset with the block; bursts in flight are
       abandoned.
     - specification only
   * - SR-12
     - The status of a write to a read-only region and the order of status
       codes were undefined.
     - Low
     - BAD_ADDRESS; order BAD_OPCODE, BAD_TARGET, BAD_ADDRESS, BUSY.
     - ``test=errors``
   * - SR-13
     - Centering adds up to 55% to a training (304,000 cycles estimated).
     - Low
     - The engine reads rows back to back, 8 cycles a row, so the worst case is 152,000 cycles (27%); stated as the training time.
     - none
   * - SR-14
     - No gap between the partitions and the top's bottom edge.
     - Low
     - Partitions sit 5 um above the edge.
     - top floorplan
   * - SR-15
     - The FIFO data path across the clocks had no bound.
     - Low
     - FIFO storage to the reading domain bounded at one reading-clock
       period, like the pointers.
     - ``signoff run --early`` of ``trn_top`` (constrained, exceptions)

Review of the routed layout and of the late change
==================================================

The signed-off layout of 26 December and the plan of the late change were
reviewed against the same budgets. The R3 cases are the base's, and the ER
cases those of the late change where the base must make room for it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The layout is not reproducible: the thread count of each stage was
       set on make's command line, and the clean build ran at 6, 8 or 14
       threads, so settings read on one build missed on the next.
     - High
     - ``flow/flow.mk`` overrides ``FLOW_CORES`` to 8 for every stage.
       The partition is built twice from synthesis through detailed route
       at that count and the results compared.
     - runs/closure.rst, repeat build: identical through global routing,
       detailed route not yet finished
   * - R3-2
     - Closure rests on lists of instance pins, cells and coordinates read
       on one build (the patch rounds of both levels).
     - High
     - Each class is mended in the stage that owns its cause: a 25 ps
       window for the top's clock branch in the partition's ``phy_rdata``
       hold repair, a spine for the PHY port registers, an SRAM clock
       branch placed by rule, scan chains ordered by clock net after the
       tree. The patch rounds are gone. The top's branches and its scan
       inputs follow in the top's flow.
     - runs/closure.rst, partition clock tree trials and build;
       runs/closure_build.rst, the partition of these scripts SIGNOFF PASS
   * - R3-3
     - The hold buffers leave the late change no room: 9.86% of the
       partition's cell area (limit 10%), about 110 BUFx2 to spare.
     - High
     - The two large classes are mended at their cause: SRAM inputs (59%
       of the partition's hold area) by an SRAM clock 80 ps ahead of the
       registers, scan links (24%, and 70% at the top) by ordering the
       chains by clock net. Hold repair after the partition's tree
       inserted 1,721 buffers where it inserted 5,987.
     - runs/closure.rst, where the hold buffers were, and trial 6;
       runs/closure_build.rst: 3.73% of the partition's cell area after
       its repair stage
   * - R3-4
     - Margins are thin where the late change needs room: top setup
       +4.9 ps, port skew 49.6 of 50 ps, port band 3.4 ps inside its edge,
       partition clock slew 77.8 of 80 ps, flat hold +1.2 ps at SS.
     - Medium
     - The spine puts the port registers within about 5 ps of each other
       and 10 ps ahead of the mean. The top's paths are read and mended in
       the top's flow.
     - Partition: port skew 30.4 ps, clock slew 38.3 ps at TT, setup
       +37.8 ps (runs/closure_build.rst). Top: open, its repair stage not
       yet signed off
   * - R3-5
     - The README shows two layout pictures of 3.0 and 1.7 MB and opens its
       table with placement figures.
     - Low
     - One small picture of the top; final figures, each with its run.
     - README
   * - ER-1
     - Hold buffers of base and ECO together must stay under 10%.
     - High
     - As R3-3.
     - runs/closure.rst; runs/closure_build.rst: the partition's base
       takes 3.73%, so the ECO has over 6 points of the 10%
   * - ER-2
     - The ECO's reroute moves setup (12.7 ps on an unedited top path) and
       transition.
     - Medium
     - The ECO repairs setup with a 13 ps margin and transition to 84 ps.
     - runs/late_eco.rst, dry run on the base of 071e327 (before
       routing: 660 pins over 100 ps to 0, setup +46.3 ps kept); not yet
       signed off
   * - ER-3
     - Hold is judged across the hierarchy: the partition's own view sees
       none of the spread between its four copies.
     - High
     - The ECO's hold repair is driven from a flat session with all four
       copies (``eco/flat_hold.tcl``); the partition is repaired once, in
       its worst copy's context.
     - runs/late_eco.rst, dry run: flat hold -3.6 and -5.1 ps to +5.2 and
       +5.0 ps at SS and FF before routing; not yet signed off
   * - ER-4
     - The clock tree is frozen, but the base's repair stage destroys the
       clock nets' wires with every other wire.
     - Medium
     - The ECO keeps every clock net's wires and cells, and stops if a
       clock net would lose its wires.
     - runs/late_eco.rst, dry run: 915 clock nets and 914 tree cells kept
   * - R3-6
     - Incremental detailed routes stopped on DRT-1231 at scan flop pins
       (four of four recorded stops), cause unknown.
     - Medium
     - A kept wire split by the earlier route on a global-route cell line
       inside its own pin loses its access points in the worker on the far
       side of that line. Every kept net with such a split is routed again
       from its access points; no placement rule can prevent it.
     - partition first patch round, repeated incrementally with the rule:
       0 violations after four passes (runs/closure.rst)
