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
