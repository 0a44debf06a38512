# SECOND PATCH ROUND (variant patch2), on the first round's routed result
# (runs/channel_clock.rst, partition patch run 2)
# Flat timing of the top with the first round's partition reads the
# phy_rdata hold of 28 port registers under 0 at SS in func mode (worst
# -15.2 ps in u_channel1, read_port[7] of g_group[5].g_lane[6]). The first
# round's new clock buffers hang long wires on clkbuf_1_1_0 and
# clkbuf_2_2_0, which puts clkbuf_3_4__f's registers 24 ps later than
# before. Moving them back would pull the early port registers below the
# band in shift mode, where it has 1.8 ps to spare, so the clocks stay and
# each read port register that reads under 8 ps in any copy gets one
# buffer in front of its D pin. The phy_rdata setup slack at SS is 80 ps or
# more.
export PATCH_SLEW = 120
export PATCH_CLOCK_SLEW =
export PATCH_HOLD_REMOVE_MAX = 0
export PATCH_HOLD_REPAIR = 0
export PATCH_REROUTE = incremental
export PATCH_HOLD_PINS = \
  g_group[5].g_lane[6].u_lane.read_port[7]$$_DFF_P_/D \
  g_group[5].g_lane[6].u_lane.read_port[5]$$_DFF_P_/D \
  g_group[6].g_lane[5].u_lane.read_port[2]$$_DFF_P_/D \
  g_group[6].g_lane[5].u_lane.read_port[6]$$_DFF_P_/D \
  g_group[6].g_lane[3].u_lane.read_port[3]$$_DFF_P_/D \
  g_group[6].g_lane[4].u_lane.read_port[7]$$_DFF_P_/D \
  g_group[6].g_lane[3].u_lane.read_port[6]$$_DFF_P_/D \
  g_group[6].g_lane[4].u_lane.read_port[4]$$_DFF_P_/D \
  g_group[6].g_lane[4].u_lane.read_port[0]$$_DFF_P_/D \
  g_group[6].g_lane[5].u_lane.read_port[1]$$_DFF_P_/D \
  g_group[6].g_lane[4].u_lane.read_port[5]$$_DFF_P_/D \
  g_group[6].g_lane[5].u_lane.read_port[0]$$_DFF_P_/D \
  g_group[6].g_lane[5].u_lane.read_port[4]$$_DFF_P_/D \
  g_group[6].g_lane[4].u_lane.read_port[3]$$_DFF_P_/D \
  g_group[7].g_lane[1].u_lane.read_port[3]$$_DFF_P_/D \
  g_group[7].g_lane[0].u_lane.read_port[2]$$_DFF_P_/D \
  g_group[7].g_lane[0].u_lane.read_port[1]$$_DFF_P_/D \
  g_group[7].g_lane[2].u_lane.read_port[0]$$_DFF_P_/D \
  g_group[7].g_lane[0].u_lane.read_port[5]$$_DFF_P_/D \
  g_group[6].g_lane[7].u_lane.read_port[4]$$_DFF_P_/D \
  g_group[7].g_lane[2].u_lane.read_port[4]$$_DFF_P_/D \
  g_group[7].g_lane[1].u_lane.read_port[5]$$_DFF_P_/D \
  g_group[7].g_lane[1].u_lane.read_port[4]$$_DFF_P_/D \
  g_group[6].g_lane[7].u_lane.read_port[5]$$_DFF_P_/D \
  g_group[7].g_lane[1].u_lane.read_port[7]$$_DFF_P_/D \
  g_group[7].g_lane[2].u_lane.read_port[1]$$_DFF_P_/D \
  g_group[7].g_lane[2].u_lane.read_port[5]$$_DFF_P_/D \
  g_group[7].g_lane[1].u_lane.read_port[6]$$_DFF_P_/D \
  g_group[1].g_lane[5].u_lane.read_port[6]$$_DFF_P_/D \
  g_group[2].g_lane[1].u_lane.read_port[6]$$_DFF_P_/D \
  g_group[1].g_lane[6].u_lane.read_port[7]$$_DFF_P_/D \
  g_group[1].g_lane[5].u_lane.read_port[5]$$_DFF_P_/D \
  g_group[2].g_lane[1].u_lane.read_port[1]$$_DFF_P_/D \
  g_group[2].g_lane[1].u_lane.read_port[2]$$_DFF_P_/D \
  g_group[1].g_lane[7].u_lane.read_port[4]$$_DFF_P_/D \
  g_group[6].g_lane[2].u_lane.read_port[3]$$_DFF_P_/D \
  g_group[6].g_lane[2].u_lane.read_port[0]$$_DFF_P_/D \
  g_group[5].g_lane[7].u_lane.read_port[5]$$_DFF_P_/D \
  g_group[5].g_lane[7].u_lane.read_port[7]$$_DFF_P_/D
