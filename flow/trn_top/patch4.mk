# FOURTH PATCH ROUND (variant patch4), on the third round's routed result
# (runs/top_routed.rst, patch run 4), for the clock nets that still break
# the clock slew limits:
# - sign-off read 70.3 ps at TT (limit 60) on the nine register pins of
#   patch_clock_repeat_patch2_0_net. Its repeater drives seven registers at
#   x = 337 to 341 um and two at 455 um, on M2 and M3 (the global router
#   keeps nets into register pins on the signal layers). The repeater moves
#   to the seven and a second one serves the two.
# - the flat check read 84.8 ps at SS (limit 80) at the clock pin of
#   g_boundary[2]'s input clock gate (x = 549 um), 106 um of M4 from its
#   repeater patch_clock_repeat_patch2_1 (x = 442 um). The repeater moves
#   midway between its driver (x = 428 um) and the gate.
# Hold is left to the next round, on this round's extracted parasitics.
export PATCH_SLEW = 120
export PATCH_CLOCK_SLEW =
export PATCH_HOLD_REMOVE_MAX = 0
export PATCH_CLOCK_CLUSTER = patch_clock_repeat_patch2_0
export PATCH_MOVE = patch_clock_repeat_patch2_1 488.4 115.4
export PATCH_HOLD_REPAIR = 0
export PATCH_REROUTE = incremental
