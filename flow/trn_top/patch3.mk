# THIRD PATCH ROUND (variant patch3), on the second round's routed result
# (runs/top_routed.rst, patch run 3). Sign-off read 128 hold misses at FF
# (worst -15.9 ps), 114 of them into g_boundary[1] registers: the second
# round's repeater on patch_clock_repeat_1_net put delaybuf_10_clk, the head
# of g_boundary[1]'s clock, a stage later, and its hold repair read that
# new net without parasitics. That buffer goes back onto the first round's
# repeater, and hold is repaired on this round's extracted parasitics, with
# 8 ps to spare for the flat check, which read these paths up to 7.5 ps
# worse than sign-off. The clock nets are left as they are.
export PATCH_SLEW = 120
export PATCH_CLOCK_SLEW =
export PATCH_HOLD_REMOVE_MAX = 0
export PATCH_RECONNECT = delaybuf_10_clk/A patch_clock_repeat_1/Y
export PATCH_HOLD_MARGIN = 8
export PATCH_REROUTE = incremental
