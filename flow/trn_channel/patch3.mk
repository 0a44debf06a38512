# THIRD PATCH ROUND (variant patch3), on the second round's routed result
# (runs/clean_signoff.rst, partition round 3). Read on the top's second
# round with this partition's second round, at SS:
# - flat timing reads phy_rdata hold under 0 on 48 bits, worst -15.1 ps
#   (u_channel2, g_group[7].g_lane[0].u_lane.read_port[7]). The bits are
#   those of 17 read port registers, worst in each copy at -7.5 (u_channel0),
#   -0.4 (u_channel1), -15.1 (u_channel2) and -8.1 ps (u_channel3); the
#   next register reads +5.5 ps or more in every copy. The top's third round
#   moves u_channel1's clock about 7 ps later and u_channel2's about 4 ps
#   earlier, which leaves the worst near -11 ps. Each of the 17 registers
#   that reads under 5 ps in any copy gets two buffers in front of its D
#   pin (about 17 ps each at SS, 11 ps at FF). The phy_rdata setup slack at
#   SS is 100 ps or more.
# - the clock slew check reads 83.3 ps (limit 80) at sram_clock_feed_1/A,
#   95 um of wire from its driver clkbuf_2_1_0_clk_regs at (72.6, 54.9) um;
#   the feed sits at (25.3, 103.3) um, at the left end of its four SRAM
#   clock buffers (x = 20.5 to 72.0 um, y = 103.5 um). It moves into the
#   cell rows between SRAMs 2 and 3, 38 um from its driver and 16 um below
#   the buffers of SRAMs 2 and 3, which halves the wire that its driver sees.
#   An SLVT twin of the driver reads 78.9 ps in a dry run, but it would
#   also bring the registers of clkbuf_3_2__f and clkbuf_3_3__f 6.8 ps
#   earlier.
# The moved feed's nets have no parasitics in this session, so hold is not
# repaired here; the round's extracted parasitics are read by sign-off and
# the flat check.
export PATCH_SLEW = 120
export PATCH_CLOCK_SLEW =
export PATCH_HOLD_REMOVE_MAX = 0
export PATCH_HOLD_REPAIR = 0
export PATCH_MOVE = sram_clock_feed_1 68.5 90.0
# Incremental detailed routes stopped on DRT-1231 in two of the three
# incremental rounds of the rebuilt layouts; the whole level is routed in
# detail
export PATCH_REROUTE = detailed
export PATCH_HOLD_PINS = \
  g_group[7].g_lane[0].u_lane.read_port[7]$$_DFF_P_/D \
  g_group[7].g_lane[0].u_lane.read_port[7]$$_DFF_P_/D \
  g_group[7].g_lane[1].u_lane.read_port[0]$$_DFF_P_/D \
  g_group[7].g_lane[1].u_lane.read_port[0]$$_DFF_P_/D \
  g_group[6].g_lane[6].u_lane.read_port[5]$$_DFF_P_/D \
  g_group[6].g_lane[6].u_lane.read_port[5]$$_DFF_P_/D \
  g_group[6].g_lane[6].u_lane.read_port[3]$$_DFF_P_/D \
  g_group[6].g_lane[6].u_lane.read_port[3]$$_DFF_P_/D \
  g_group[6].g_lane[4].u_lane.read_port[6]$$_DFF_P_/D \
  g_group[6].g_lane[4].u_lane.read_port[6]$$_DFF_P_/D \
  g_group[6].g_lane[2].u_lane.read_port[7]$$_DFF_P_/D \
  g_group[6].g_lane[2].u_lane.read_port[7]$$_DFF_P_/D \
  g_group[6].g_lane[3].u_lane.read_port[7]$$_DFF_P_/D \
  g_group[6].g_lane[3].u_lane.read_port[7]$$_DFF_P_/D \
  g_group[7].g_lane[1].u_lane.read_port[2]$$_DFF_P_/D \
  g_group[7].g_lane[1].u_lane.read_port[2]$$_DFF_P_/D \
  g_group[6].g_lane[4].u_lane.read_port[1]$$_DFF_P_/D \
  g_group[6].g_lane[4].u_lane.read_port[1]$$_DFF_P_/D \
  g_group[6].g_lane[3].u_lane.read_port[0]$$_DFF_P_/D \
  g_group[6].g_lane[3].u_lane.read_port[0]$$_DFF_P_/D \
  g_group[6].g_lane[3].u_lane.read_port[5]$$_DFF_P_/D \
  g_group[6].g_lane[3].u_lane.read_port[5]$$_DFF_P_/D \
  g_group[6].g_lane[5].u_lane.read_port[3]$$_DFF_P_/D \
  g_group[6].g_lane[5].u_lane.read_port[3]$$_DFF_P_/D \
  g_group[6].g_lane[7].u_lane.read_port[1]$$_DFF_P_/D \
  g_group[6].g_lane[7].u_lane.read_port[1]$$_DFF_P_/D \
  g_group[6].g_lane[4].u_lane.read_port[2]$$_DFF_P_/D \
  g_group[6].g_lane[4].u_lane.read_port[2]$$_DFF_P_/D \
  g_group[6].g_lane[2].u_lane.read_port[6]$$_DFF_P_/D \
  g_group[6].g_lane[2].u_lane.read_port[6]$$_DFF_P_/D \
  g_group[7].g_lane[0].u_lane.read_port[6]$$_DFF_P_/D \
  g_group[7].g_lane[0].u_lane.read_port[6]$$_DFF_P_/D \
  g_group[7].g_lane[2].u_lane.read_port[2]$$_DFF_P_/D \
  g_group[7].g_lane[2].u_lane.read_port[2]$$_DFF_P_/D
