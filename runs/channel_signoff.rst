=====================================
trn_channel: sign-off runs, routed
=====================================

Run 1: the routed partition of the variant ``base``
===================================================

``signoff run signoff/trn_channel.toml -j 6`` on
``build/trn_channel/results/asap7/trn_channel/base/6_final.{odb,gds}``
(signoff 1.6d, func and shift at SS, TT and FF). Verdict: **SIGNOFF FAIL**;
24 groups passed, four failed.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, placement, size, design, equiv, lvs, crossings, parasitics,
       slack, corners, rtl, grid, macros, exceptions, constrained, sdc,
       bench, power, routing, coverage, drc, mutants
     - pass (setup slack +93.4 ps, hold slack +7.5 ps, 23,712 timed
       endpoints, 67.2 mW)
   * - structure
     - fail: ``cfg_rdata[31]`` constant, ``cfg_wdata[31]`` unread
   * - clocks
     - fail: port register skew 57.4 ps at SS and 51.7 ps at TT (limit
       50 ps); the 14 map port registers (``map_addr_reg``,
       ``map_group_reg``, ``map_read_reg``, ``map_pending``) at 307 ps
       against a mean of 250 ps
   * - electrical
     - fail: 46 pins over the 150 ps transition limit at SS (6 at TT and
       FF), worst ``scan_out[3]`` 218 ps; ``scan_out[3]`` and
       ``scan_out[7]`` driven by a flop with no buffer; SRAM clock buffers
       6 to 8 at 170 to 190 ps on their inputs
   * - record
     - error: no row in ``runs/signoff.csv`` yet (written by ``--record``)

Causes, read from the reports and the database
-----------------------------------------------

- The SRAM clock buffers (``flow/common/sram_clocks.tcl``) were hung on the
  net that feeds the nearest leaf buffer. On ``clknet_3_6__leaf_clk_regs``
  five of them spread the net along 95 um of the top edge, besides nine leaf
  buffers: the input slew of ``clkbuf_leaf_15_clk_regs`` rose to 140 ps
  (OpenSTA on ``6_final`` and its SPEF, slow corner), and the map port
  registers behind it were clocked 40 to 60 ps after the rest.
- The chains are stitched after the flow buffered the ports, so two
  ``scan_out`` ports kept the last flop of their chain as driver.
- The flow's repair works on placement and global-route estimates, and left
  46 data pins between 150 and 175 ps after extraction.
- The channel registers are 31 bits wide at most (SEED, bits 30:0), on a
  32-bit register bus: bit 31 is by design constant on reads and unread on
  writes. Both are now listed under ``[[allow]]`` with that reason.

The ECO stage ``flow/common/eco.tcl`` (variant ``eco``) mends the first
three on the routed database.
