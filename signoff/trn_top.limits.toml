kind = "block"
kit = "asap7"
cells = 30000                  # ceiling: twice the planned 15,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # this level's share of the 3% rail budget; each trn_channel holds the other 1%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 4.0          # result SRAM, for power and static IR drop

[timing]
max_slew_ns = 0.150

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

# PHY data: retiming and serializer setup outside, 60 ps least input delay
[[timing.port]]
name = ["phy_rdata*"]
modes = ["func"]
input_ns = [0.060, 0.650]

[[timing.port]]
name = ["phy_wdata*"]
modes = ["func"]
output_ns = [0.0, 0.650]

# PHY register stream and burst-request stream
[[timing.port]]
name = ["phy_reg_*", "cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Management packet stream, on mgmt_clk
[[timing.port]]
name = ["mgmt_req_*", "mgmt_rsp_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Training rate: a 256-beat burst and at most 16 more cycles a point
[[goal]]
figure = "bench_point_cycles"
max = 272

# Outline at RTL freeze: 900 x 225 um (4:1), four partitions in a row on
# the PHY edge with channels of at most 10 um
[[goal]]
figure = "die_area_um2"
max = 202500
