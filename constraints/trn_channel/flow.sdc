# scan_en stays free here, so that placement and repair see the functional
# paths and the shift paths in one view
create_clock -name clk -period 1000 [get_ports clk]

source constraints/trn_channel/clocks.sdc
source constraints/trn_channel/interfaces.sdc
