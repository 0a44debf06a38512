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
