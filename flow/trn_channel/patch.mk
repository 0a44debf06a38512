# PATCH ROUND (variant patch), on the partition's routed ECO result
# Read at SS on that result's parasitics (runs/channel_clock.rst):
# - clknet_3_0__leaf_clk_regs (90.6 ps at clkbuf_leaf_107_clk_regs/A) and
#   clknet_3_5__leaf_clk_regs (82.3 ps) run 44 and 41 um along the front
#   band from one BUFx12 each. clknet_2_3_0_clk_regs (89.9 ps) reaches
#   from y = 1 um to 103 um, where its third sink lies. Each driver gets a
#   second buffer for the far part of its sinks.
# - the port registers arrive -0.6 to +39.7 ps from the mean of all
#   registers, against +-30 ps in the flat check. The late ones hang on
#   those three nets, and the 32 leaf buffers whose port registers come
#   more than 24 ps after the mean take their SLVT twin.
# Hold is repaired with 5 ps over the uncertainty, because the changed
# clock nets have no parasitics in this session.
export PATCH_SLEW = 120
export PATCH_CLOCK_SLEW =
export PATCH_HOLD_REMOVE_MAX = 0
export PATCH_CLOCK_CLUSTER = clkbuf_3_0__f_clk_regs clkbuf_3_5__f_clk_regs clkbuf_2_3_0_clk_regs
export PATCH_VT_SWAP = clkbuf_leaf_0_clk_regs clkbuf_leaf_1_clk_regs clkbuf_leaf_17_clk_regs clkbuf_leaf_18_clk_regs clkbuf_leaf_19_clk_regs clkbuf_leaf_20_clk_regs clkbuf_leaf_21_clk_regs clkbuf_leaf_22_clk_regs clkbuf_leaf_23_clk_regs clkbuf_leaf_50_clk_regs clkbuf_leaf_55_clk_regs clkbuf_leaf_56_clk_regs clkbuf_leaf_61_clk_regs clkbuf_leaf_62_clk_regs clkbuf_leaf_71_clk_regs clkbuf_leaf_72_clk_regs clkbuf_leaf_74_clk_regs clkbuf_leaf_75_clk_regs clkbuf_leaf_76_clk_regs clkbuf_leaf_77_clk_regs clkbuf_leaf_94_clk_regs clkbuf_leaf_95_clk_regs clkbuf_leaf_96_clk_regs clkbuf_leaf_99_clk_regs clkbuf_leaf_100_clk_regs clkbuf_leaf_101_clk_regs clkbuf_leaf_102_clk_regs clkbuf_leaf_103_clk_regs clkbuf_leaf_104_clk_regs clkbuf_leaf_105_clk_regs clkbuf_leaf_106_clk_regs clkbuf_leaf_107_clk_regs
export PATCH_HOLD_MARGIN = 5
export PATCH_REROUTE = incremental
