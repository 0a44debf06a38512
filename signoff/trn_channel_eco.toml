include = "signoff/trn_channel.limits.toml"
design = "designs/trn_channel.json"
name = "trn_channel-eco"

# The ECO revision (variant eco) of the partition, made by eco/eco.tcl on
# the last routed base variant; -D base_variant names another base
[vars]
variant = "eco"
base_variant = "repair"

[files]
synth = "build/trn_channel/results/asap7/trn_channel/base/1_2_yosys.v"
odb = "build/trn_channel/results/asap7/trn_channel/$variant/6_final.odb"
gds = "build/trn_channel/results/asap7/trn_channel/$variant/6_final.gds"

# LATE CHANGE
# The locked limits keep the base's 150 ps transition, which an included
# file can't tighten; the ECO constraints of each mode set 100 ps, which the
# electrical check holds the layout to.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# FROZEN
# Outline, pins and their order, the clock tree and the netlist's function
# stay as routed in the base. Not kept: netlist and placement, because the
# ECO adds and resizes cells and resized cells may move; base_layers,
# because changed nets are routed again and fill is placed anew.
[frozen]
start = "build/trn_channel/results/asap7/trn_channel/$base_variant/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# Moved cells: at most 2% of the base's standard cells. The repair stage's
# result holds 36,079 of them, taps included and fill aside, as eco/eco.tcl
# counts them, so the bound is 721.
[[goal]]
figure = "cells_moved"
max = 721

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The result SRAM of the top, which the bench around the partition holds
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The register bus is the management word's 32 bits wide, and the widest
# channel register, SEED, holds bits 30:0 (specification, Channel registers)
[[allow]]
what = "constant_output"
names = ["cfg_rdata[31]"]
reason = "no channel register has a bit 31, so bit 31 of every read word is 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[31]"]
reason = "no channel register has a bit 31, so bit 31 of a written word is not stored"

[[mode]]
name = "func"
sdc = ["eco/constraints/trn_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/trn_channel/shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# PHY data budgets equal to the top's; the PHY sits at the partition's bottom edge
[[timing.port]]
name = ["phy_rdata*"]
input_ns = [0.060, 0.650]

[[timing.port]]
name = ["phy_wdata*"]
output_ns = [0.0, 0.650]

# Ports toward the top, registered on both sides of the boundary, half a cycle outside
[[timing.port]]
name = ["cfg_*", "pt_*", "map_*", "rst_n", "scan_*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are mapped in synthesis with their scan inputs tied low, and connected and stitched after the floorplan; scan_en is low in functional mode"
