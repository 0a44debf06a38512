export DESIGN_NAME = trn_channel
export DESIGN_NICKNAME = trn_channel
export PLATFORM = asap7

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(*json.load(open("designs/trn_channel.json"))["files"])')
export SDC_FILE = constraints/trn_channel/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
# The SRAM has a typical view only, which stands in at both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export DFF_MAP_FILE = flow/common/scan_flops.v

# FLOORPLAN
# The pin slots set the width at 210 um and the three bands (40 + 20 + 42
# um) the depth at 105 um. At NUM_SOURCES = 3 the placed cells and the nine
# SRAMs fill about 52% of the core.
export DIE_AREA = 0 0 210 105
export CORE_AREA = 1.08 1.35 208.92 103.68
export FOOTPRINT_TCL = flow/trn_channel/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_connect.tcl
export PDN_TCL = flow/trn_channel/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# PLACEMENT
export PRE_GLOBAL_PLACE_TCL = flow/trn_channel/front_band.tcl
export POST_GLOBAL_PLACE_TCL = flow/common/post_global_place.tcl
export SCAN_CHAINS = clk 0 10
export POST_RESIZE_TCL = flow/common/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = flow/common/connect_supplies.tcl
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100

# CLOCK TREE
# Timing repair runs after the tree, once the SDC is read again so that the
# port budgets count from the built tree.
export PRE_CTS_TCL = flow/common/pre_cts.tcl
export POST_CTS_TCL = flow/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TRN_SDC = constraints/trn_channel/flow.sdc
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 15
# The chains are ordered again by clock net once the tree stands
# (flow/common/scan_restitch.tcl)
export SCAN_RESTITCH = 1
# The PHY port registers hang on a spine of their own, about 36 a tap,
# equally far from the registers' means in the two modes
# (flow/common/port_clock.tcl), and the SRAMs on a branch of their own,
# 80 ps ahead of the registers (flow/common/sram_branch.tcl). Both are
# balanced by delay stages.
export PORT_CLOCK_PORTS = phy_rdata* phy_wdata*
export PORT_CLOCK_SINKS = 40
export PORT_CLOCK_LEAD = 0
export CLOCK_BRANCH_BUFFER = BUFx12_ASAP7_75t_SL
export SRAM_CLOCK_LEAD = 80
export SRAM_CLOCK_SPAN = 30
export CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx12_ASAP7_75t_L
export SKIP_REPORT_METRICS = 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export OR_SEED = 1

