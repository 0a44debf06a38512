# scan_en stays free here, so that placement and repair see the functional
# paths and the shift paths in one view
create_clock -name clk -period 1000 [get_ports clk]

source constraints/trn_channel/clocks.sdc
source constraints/trn_channel/interfaces.sdc

# PHY INPUT WINDOW
# In the block the partition clock pin comes through about 400 ps of top
# branch at SS, which hold takes early at the reference register and late
# at the capturing one. Flat timing read phy_rdata hold 13 to 18 ps worse
# than this level alone (runs/closure.rst), so the flow repairs it against a
# minimum input delay lower by a 25 ps window.
set_input_delay {*}$outside -min 35 [get_ports phy_rdata*]
