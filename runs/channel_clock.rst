=====================================
trn_channel clock tree at the slow corner
=====================================

The flat check reads 64 clock tree pins over 80 ps at SS in the partition
copies, and port registers up to +35.5 ps from the mean clock arrival,
against +-30 ps (runs/project_checks.rst, run 6). The partition's own
sign-off passes its clocks group, which judges slew at TT (limit 60 ps).
These figures come from OpenSTA on the partition's routed ECO result
(variant ``eco``, ``6_final.odb`` with its ``6_final.spef``), slow corner
only loaded, clock propagated.

Clock nets over 80 ps
=====================

All three are upper nets of the register tree. Their sinks are leaf
buffers, or the SRAM clock feed, so the wires are long and the slew is set
by the wire rather than by the driver (an SLVT driver gained 4 ps).

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Sinks and extent
     - Worst slew at SS
   * - ``clknet_3_0__leaf_clk_regs``
     - ``clkbuf_3_0__f_clk_regs`` (BUFx12, x = 43 um)
     - 22 leaf buffers, x = 3 to 47 um along the front band
     - 90.6 ps at ``clkbuf_leaf_107_clk_regs/A``
   * - ``clknet_2_3_0_clk_regs``
     - ``clkbuf_2_3_0_clk_regs`` (BUFx8, y = 19 um)
     - 3 sinks, y = 1 to 103 um; the far one is the SRAM clock feed
     - 89.9 ps
   * - ``clknet_3_5__leaf_clk_regs``
     - ``clkbuf_3_5__f_clk_regs`` (BUFx12, x = 166 um)
     - 18 leaf buffers, x = 165 to 206 um
     - 82.3 ps

Port registers
==============

The 1,152 port registers (first register of each ``phy_rdata`` bit, last
of each ``phy_wdata`` bit) arrive -0.6 to +39.7 ps from the mean over all
5,199 registers (268.9 ps); their own mean is 17.7 ps later than that. They
hang on 93 of the 108 leaf buffers. The latest groups are those below the
slow nets above:

.. list-table::
   :header-rows: 1

   * - Leaf buffers
     - Input net
     - Port registers from the mean
   * - 61, 50, 56, 55, 62
     - ``clknet_3_6__leaf_clk_regs`` (behind ``clknet_2_3_0_clk_regs``)
     - +34 to +40 ps
   * - 0, 106, 1, 105, 107, 104, 103, 102, 99
     - ``clknet_3_0__leaf_clk_regs``
     - +29 to +34 ps

Swapping the 32 leaf buffers whose port registers come more than 24 ps
after the mean to SLVT moves the band to +0.1 to +32.8 ps (same
parasitics, dry run of ``flow/common/eco_patch.tcl`` with
``PATCH_VT_SWAP`` only). All 93 port leaf buffers in SLVT give -5.2 to
+33.8 ps, since the mean moves with them. The swaps alone do not reach the
band; the slow nets must be split as well.

The partition's patch round (``flow/trn_channel/patch.mk``) splits the
three nets (``PATCH_CLOCK_CLUSTER``: a second buffer of the driver's master
for the far part of the sinks) and swaps the 32 leaf buffers. Its effect
could not be judged before routing: the split nets have no parasitics in
the session, and placement estimates (``estimate_parasitics -placement``)
put the unchanged partition at +1.3 to +63.2 ps, far from the extracted
figures.

Partition patch run 1
=====================

The round (variant ``patch``, 8 threads, started from a copy of
``flow/common/eco_patch.tcl``) split the three nets, swapped the 32 leaf
buffers, inserted one buffer for a slew pin and one hold buffer (5 ps
margin), and routed 13 nets again: 950, 696, 697, 2, 0 violations,
44 min 50 s, 18.6 GB peak, 282,607 um. A first attempt, started beside the
top's whole sign-off run, was stopped by the kernel for memory in its
third iteration.

Measured on the round's own extraction at SS as above, and by ``signoff
run signoff/trn_channel.toml -D variant=patch -j 5 --only
slack,electrical,clocks --out build/signoff/trn_channel_patch``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO run 6
     - Patch run 1
   * - clock slew at SS, worst (pins over 80 ps)
     - 90.6 ps (16)
     - 73.5 ps at ``sram_clock_feed_1/A`` (0)
   * - port registers from the mean of all registers, SS
     - -0.6 to +39.7 ps (spread 40.3)
     - +4.2 to +33.9 ps (spread 29.7)
   * - sign-off hold, worst (FF)
     - +6.5 ps
     - +2.7 ps
   * - sign-off setup, worst (SS)
     - +36.3 ps
     - +43.6 ps
   * - sign-off port skew at SS (limit 50 ps)
     - n/a
     - 33.5 ps
   * - sign-off electrical, slack, clocks
     - pass
     - pass

The slow corner's clock slew is met inside the partition, and the port
registers' spread is a quarter narrower, which widens the top's window
for both modes from 3.4 to about 14 ps. Their mean is still 19 ps after
the mean of all registers. Hold inside the partition fell to +2.7 ps,
less than the 4 to 6 ps by which flat timing reads a block's hold worse
than the block alone. The round is not yet on the path to the views:
the partition needs its whole sign-off run, new views, and the top
judged again on them (flat timing too) before its defaults move.

The band at the top
===================

Flat timing on the top's fourth patch round (runs/project_checks.rst, run
8) gives each partition copy's port registers a spread of 38.1 ps at SS,
offset by the top's partition branches: the earliest port register of
``u_channel0`` to ``u_channel3`` comes at 594.8, 606.8, 599.5 and 605.9 ps.
The mean over all registers is 609.1 ps in func mode and 627.6 ps in shift
mode, so a copy passes both modes only if its earliest port register comes
between 597.6 ps (shift: no register more than 30 ps before 627.6) and
601.0 ps (func: none more than 30 ps after 609.1, with 38.1 ps of spread).
That window is 3.4 ps wide. ``u_channel2`` lies in it; ``u_channel0`` would
need its clock 2.8 to 6.2 ps later, ``u_channel1`` 5.8 to 9.2 ps earlier
and ``u_channel3`` 4.9 to 8.3 ps earlier, and the means move with them.
The copies' own spread is what leaves so narrow a window; at 28 ps it
would be 13 ps wide.

Patch run 1, whole sign-off and flat timing
===========================================

Whole sign-off run on the first round: ``signoff run
signoff/trn_channel.toml -D variant=patch -j 8 --record --out
build/signoff_channel_patch`` gives **SIGNOFF PASS trn_channel, 27
passed** in 977 s (hold +2.7 ps at FF, setup +43.6 ps at SS). Its views
(``build/trn_channel/views/patch``, one corner a session) have the same
abstract LEF as those of ECO run 6, byte for byte, and a mean clock
insertion of 240.5 ps at SS and 145.5 ps at FF (240.4 and 146.0 before).
The top's partial run on them (``signoff run signoff/trn_top.toml -D
channel_variant=patch -D channel_views=patch --only
slack,electrical,clocks -j 4``) passes all three groups, with hold +7.9 ps
and setup +49.3 ps.

Flat timing of the top's fourth patch round with this partition (project
checks, ``CHECKS_CHANNEL_FINAL=patch``) passes the clock slew check at
both corners and modes and the port-register band in all four runs, but
fails hold on ``phy_rdata`` at SS in func mode:

.. code-block:: text

   FAIL: worst hold slack -15.2 ps (limit 0)
   FAIL: phy_rdata[1151:576] (u_channel1) hold worst slack -15.2 ps at phy_rdata[951], 28 bits below 0 (limit 0)
   FAIL: phy_rdata[2303:1728] (u_channel3) hold worst slack -14.4 ps at phy_rdata[2103], 28 bits below 0 (limit 0)
   PASS: u_channel1 port registers at 611.6 to 638.6 ps, +2.5 to +29.4 ps from the mean, 0 outside (limit +-30 ps)
   PASS: port register spread across partitions 39.0 ps (limit 60 ps)

The worst capture clock, at ``read_port[7]`` of ``g_group[5].g_lane[6]``
in ``u_channel1``, comes 24 ps later than in the ECO result. The path is
the same down to ``clkbuf_1_1_0_clk_regs``, whose load went from 8.4 to
19.4 fF (slew 23.4 to 41.1 ps), and ``clkbuf_2_2_0_clk_regs`` (7.0 to
13.9 fF): the split placed each new buffer at the centre of its far
sinks, so the wire to it now hangs on the parent net.
``patch_clock_cluster_2_1`` sits 60 um above ``clkbuf_1_1_0_clk_regs``
beside the SRAM clock feed, and ``patch_clock_cluster_1_1`` 50 um to the
right of ``clkbuf_2_2_0_clk_regs``. The 171 port registers behind
``clkbuf_3_4__f_clk_regs`` moved from +3.1..+9.7 to +27.3..+33.9 ps from
the mean.

Moving the new buffers next to their parents would bring those groups
back, but also the groups behind ``clkbuf_3_7__f_clk_regs`` (+8.7 ps),
and the band's lower edge in shift mode has 1.8 ps to spare in
``u_channel0`` (599.6 ps against 597.8). The clocks therefore stay, and
the second round adds delay on the data side.

Partition patch run 2
=====================

The second round (variant ``patch2``, ``flow/trn_channel/patch2.mk``, 10
threads) starts from a copy of the first round's routed result. It puts
one ``BUFx2_ASAP7_75t_R`` in front of the D pin of each of the 39 read
port registers whose ``phy_rdata`` hold read under 8 ps in any copy at
SS in func mode (``PATCH_HOLD_PINS``). The session itself reads them at
+26 to +36 ps, since the partition's SDC counts the input budget from the
partition's own clock. No clock cell changes. The router routed 78 nets
again, 399, 365, 363 and 0 violations, in 33 min (19.5 GB peak,
282,631 um).

Whole sign-off run, ``signoff run signoff/trn_channel.toml -D
variant=patch2 -j 6 --record --out build/signoff_channel_patch2``:
**SIGNOFF PASS trn_channel, 27 passed**, with hold +2.7 ps at FF and setup
+43.5 ps at SS. Views written to ``build/trn_channel/views/patch2`` (same
LEF; insertion 240.4 ps at SS, 145.4 ps at FF).

Flat timing and clock slew of the top's fourth round with this partition
(``CHECKS_CHANNEL_FINAL=patch2``) pass every item in both modes at both
corners:

.. list-table::
   :header-rows: 1

   * - Figure (flat, SS func unless named)
     - ECO run 6 partition
     - Patch run 1
     - Patch run 2
   * - worst hold, SS func
     - +8.5 ps
     - -15.2 ps (28 ``phy_rdata`` bits in ``u_channel1``)
     - +7.8 ps
   * - worst hold, FF func
     - +0.3 ps
     - +0.4 ps
     - +0.3 ps
   * - port registers from the mean, all copies, func
     - -14.3 to +36.0 ps (98 outside)
     - -9.6 to +29.4 ps
     - -9.5 to +29.5 ps
   * - port registers from the mean, all copies, shift
     - down to -32.8 ps
     - -28.3 to +10.8 ps
     - -28.3 to +10.8 ps
   * - clock tree pins over 80 ps at SS
     - 64 (90.6 ps)
     - 0
     - 0

The read port registers keep their clocks, so the band is as in the first
round, and the added buffers give the 28 failing bits +7.8 ps or more. The
``phy_rdata`` setup slack at SS in func mode is at least 80.7 ps in every
copy with the first round and has not been read bit by bit since; the flat
check's worst setup, +41.3 ps, is unchanged. The band's lower edge in
shift mode keeps only 1.8 ps (``u_channel0`` at 599.6 ps against 597.8),
and its upper edge in func mode 0.5 ps (``u_channel1`` at 638.7 ps against
639.2), so any later change to the clocks of either level must be judged
by flat timing again. The partition's second round is now the source of
its views and layout at the top (runs/top_routed.rst, final layout), and
the project's checks on it are run 9 of runs/project_checks.rst.
