kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the planned 22,000 cells of one channel

[limits]
ir_drop_pct = 1.0              # this level's share of the 3% rail budget; trn_top holds the other 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 4.0           # pass-map SRAM, for power and static IR drop

[timing]
max_slew_ns = 0.150

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

# Outline at RTL freeze: 210 x 105 um (1:2, long edge on the PHY), which
# holds the frozen netlist at the specification's 53% partition utilization
[[goal]]
figure = "die_area_um2"
max = 22050
