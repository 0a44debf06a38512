include = "signoff/trn_top.limits.toml"
design = "designs/trn_top.json"

# The routed layout is the repair stage's result (variant repair), with the
# partition's repair result and the views that the top was built with;
# -D variant=base judges the layout before the repair stage
[vars]
variant = "repair"
channel_variant = "repair"
channel_views = "base"

[files]
synth = "build/trn_top/results/asap7/trn_top/base/1_2_yosys.v"
odb = "build/trn_top/results/asap7/trn_top/$variant/6_final.odb"
gds = "build/trn_top/results/asap7/trn_top/$variant/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Reserved fields of the PHY command and settings words are 0 by their
# formats (specification, Burst requests and PHY settings word)
[[allow]]
what = "constant_output"
names = ["cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]", "cmd_data[12]", "cmd_data[13]",
  "phy_reg_data[11]", "phy_reg_data[12]", "phy_reg_data[13]", "phy_reg_data[14]", "phy_reg_data[15]",
  "phy_reg_data[16]", "phy_reg_data[17]", "phy_reg_data[18]", "phy_reg_data[19]", "phy_reg_data[20]"]
reason = "cmd_data[13:8] and phy_reg_data[20:11] are fields that the command and settings word formats fix at 0"

[[mode]]
name = "func"
sdc = ["constraints/trn_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trn_top/shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Scan ports: registered next to the pins, a third of the shift period outside
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.3]

# Shift mode keeps the functional budgets of every port, at the 10 ns clocks
[[timing.port]]
name = ["phy_rdata*"]
modes = ["shift"]
input_ns = [0.060, 0.650]

[[timing.port]]
name = ["phy_wdata*"]
modes = ["shift"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["phy_reg_*", "cmd_*"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["mgmt_req_*", "mgmt_rsp_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Reset pins in shift mode act through the synchronizer bypass, as tester inputs
[[timing.port]]
name = ["rst_n", "mgmt_rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.3]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are mapped in synthesis with their scan inputs tied low, and connected and stitched after the floorplan; scan_en and test_mode are low in functional mode"

[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["mgmt_rst_n", "rst_n"]
reason = "asynchronous reset pins into trn_reset_sync"

# Management FIFOs between mgmt_clk and clk (rtl/trn_async_fifo.sv,
# rtl/trn_mgmt.sv). Synthesis merges the top bit of each Gray pointer with
# the top bit of its binary count, so those registers carry the binary name.
[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.u_request_fifo.read_binary[4]", "u_mgmt.u_request_fifo.read_gray", "u_mgmt.u_request_fifo.write_binary[4]", "u_mgmt.u_request_fifo.write_gray",
  "u_mgmt.u_response_fifo.read_binary[4]", "u_mgmt.u_response_fifo.read_gray", "u_mgmt.u_response_fifo.write_binary[4]", "u_mgmt.u_response_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, registered in their own domain, each bit into a two-flop trn_sync of the other domain; one bit changes at a push or a pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.mgmt_indication", "u_mgmt.u_response_fifo.write_reset_delay[0]"]
reason = "reset indications of the two domains, registered in their own domain (the clk side's clk_indication is merged in synthesis with the response FIFO's write_reset_delay[0], both the registered clk_hold), each into a two-flop trn_sync of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt.u_request_fifo.g_entry[*].word", "u_mgmt.u_response_fifo.g_entry[*].word"]
to = ["u_mgmt.u_request_fifo.read_data", "u_mgmt.u_response_fifo.read_data"]
reason = "FIFO words, held in write-domain flops from their push; the read register loads one only on a fetch, which needs the synchronized write pointer to have passed it"

# The channel partition, hardened at its own level
[[macro]]
name = "trn_channel"
lef = "build/trn_channel/views/$channel_views/trn_channel.lef"
gds = "build/trn_channel/results/asap7/trn_channel/$channel_variant/6_final.gds"
lib = { slow = "build/trn_channel/views/$channel_views/trn_channel_slow.lib", fast = "build/trn_channel/views/$channel_views/trn_channel_fast.lib", typical = "build/trn_channel/views/$channel_views/trn_channel_typical.lib" }
