# THIRD PATCH ROUND (variant patch3), on the second round's routed result
# (runs/clean_signoff.rst, top round 3). Read on the second round with the
# partition's second round:
# - flat timing puts u_channel2's port registers +0.6 to +30.6 ps from the
#   mean clk arrival in func mode at SS, and u_channel1's -32.2 to -2.2 ps
#   from it in shift mode (limit +-30 ps). Each partition's port registers
#   span 30.0 ps at SS, so the four partition clock pins must arrive within
#   about 11 ps of each other. Their branches differ: at SS this session
#   reads 396.4 (u_channel0), about 389 (u_channel1), about 402 (u_channel2)
#   and 397.5 ps (u_channel3) at the pins.
#   - u_channel2's leaf buffer takes its SLVT twin: 398.1 ps in a dry run.
#   - u_channel1's leaf buffer gets a buffer in front of it (31 ps), and
#     its leaf and leg buffers take their SLVT twins: 388.7 ps in a dry run,
#     in which the leg's wire to the new buffer has no parasitics (with
#     them it took 12.4 ps to the leaf), so about 400 ps once routed.
#   u_channel1 then reads about 11 ps later and u_channel2 about 4 ps
#   earlier; the partition's third round has the hold buffers that its
#   phy_rdata bits need for this.
# - flat timing reads hold misses at scan inputs' first registers: -15.6 ps
#   at SS (u_mgmt.u_response_fifo.g_entry[15].word[27], from scan_in[41]),
#   -1.2 ps at SS (g_entry[7].word[5]), -4.1 ps at FF
#   (u_centering.upper_records[90], from scan_in[44]) and +0.7 ps at FF
#   (u_centering.row_v1[2]), where sign-off reads them passing. Each listing
#   is one buffer, about 17 ps at SS and 11 ps at FF.
# Hold is repaired on this round's extracted parasitics with 10 ps to spare,
# after the SLVT swaps, which keep their wires, and before the listed
# buffers: flat timing reads +3.7 ps at FF on the paths from u_channel2 into
# g_boundary[2], whose launch comes earlier with the swap.
export PATCH_SLEW = 120
export PATCH_CLOCK_SLEW =
export PATCH_HOLD_REMOVE_MAX = 0
export PATCH_VT_SWAP = partition_clock_leaf_2 partition_clock_leaf_1 partition_clock_leg_1
export PATCH_HOLD_MARGIN = 10
# Incremental detailed routes stopped on DRT-1231 in two of the three
# incremental rounds of the rebuilt layouts; the whole level is routed in
# detail
export PATCH_REROUTE = detailed
export PATCH_HOLD_PINS = \
  partition_clock_leaf_1/A \
  u_mgmt.u_response_fifo.g_entry[15].word[27]$$_DFF_P_/SI \
  u_mgmt.u_response_fifo.g_entry[15].word[27]$$_DFF_P_/SI \
  u_mgmt.u_response_fifo.g_entry[7].word[5]$$_DFF_P_/SI \
  u_centering.upper_records[90]$$_DFFE_PP_/SI \
  u_centering.upper_records[90]$$_DFFE_PP_/SI \
  u_centering.row_v1[2]$$_DFFE_PP_/SI
