# SECOND PATCH ROUND (variant patch2), on the first round's routed result
# (runs/top_routed.rst, patch run 2). Sign-off read 4 pins over 150 ps at
# SS, 13 hold misses at FF (worst -9.4 ps, into g_boundary[1] registers
# whose clock the first round's repeater had delayed, on a net that its
# hold repair read without parasitics) and clock nets of 110 and 101 ps at
# SS; the flat check read scan-input hold misses of up to -34.8 ps at SS.
export PATCH_SLEW = 120
# Only the nets still far over: each far sink group gets its repeater
export PATCH_CLOCK_SLEW = 75
export PATCH_HOLD_REMOVE_MAX = 0
# Hold is repaired on this round's extracted parasitics with 10 ps to spare
# (120 endpoints read under 10 ps in an OpenROAD session on the first
# round's result), which also covers the new clock repeaters' nets, read
# here without parasitics
export PATCH_HOLD_MARGIN = 10
# Few nets change, so they are routed around the kept wires
export PATCH_REROUTE = incremental
# The scan inputs' first registers: the flat check reads them against the
# mean over all registers, partitions' included, and read -34.8
# (scan_in[41]), -29.0 (scan_in[40]), -20.6 (scan_in[43]), -11.8
# (scan_in[42], after its first buffer) at SS and -12.8 ps (scan_in[44]) at
# FF on the first round's result, where sign-off reads them passing. Each
# listing is one buffer, about 17 ps at SS and 11 ps at FF.
export PATCH_HOLD_PINS = \
  u_mgmt.u_response_fifo.g_entry[13].word[27]$$_DFF_P_/SI \
  u_mgmt.u_response_fifo.g_entry[13].word[27]$$_DFF_P_/SI \
  u_mgmt.u_response_fifo.g_entry[13].word[27]$$_DFF_P_/SI \
  u_mgmt.u_response_fifo.g_entry[4].word[22]$$_DFF_P_/SI \
  u_mgmt.u_response_fifo.g_entry[4].word[22]$$_DFF_P_/SI \
  u_mgmt.u_response_fifo.g_entry[4].word[22]$$_DFF_P_/SI \
  u_centering.u_run_scan.g_lane[6].best_start[3]$$_DFFE_PP_/SI \
  u_centering.u_run_scan.g_lane[6].best_start[3]$$_DFFE_PP_/SI \
  u_centering.u_run_scan.g_lane[6].best_start[3]$$_DFFE_PP_/SI \
  u_centering.upper_records[84]$$_DFFE_PP_/SI \
  u_centering.upper_records[84]$$_DFFE_PP_/SI \
  u_centering.u_run_scan.g_lane[6].open_start[0]$$_DFFE_PP_/SI
