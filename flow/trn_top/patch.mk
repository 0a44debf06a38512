# FIRST PATCH ROUND (variant patch), on the ECO stage's routed result
# It mends data pins over 120 ps and clock pins over 55 ps at SS.
export PATCH_SLEW = 120
export PATCH_CLOCK_SLEW = 55
# Hold buffers whose path keeps 20 ps of hold slack without them go, up to
# 1,000 (the top's hold buffers were 10.93% of its cell area in ECO run 6,
# against a limit under 10%). That touches too many nets for the
# incremental global route, so the patch routes the whole top again.
export PATCH_HOLD_REMOVE_MAX = 1000
export PATCH_HOLD_KEEP = 20
export PATCH_REROUTE = full
# Sign-off read -1.2 ps of hold at SS on this scan input's register in ECO
# run 6, where the patch's own session reads it over 0
export PATCH_HOLD_PINS = u_centering.u_run_scan.g_lane[6].open_start[0]$$_DFFE_PP_/SI
