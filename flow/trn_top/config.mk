export DESIGN_NAME = trn_top
export DESIGN_NICKNAME = trn_top
export PLATFORM = asap7

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(shell python3 flow/trn_top/sources.py)
export SDC_FILE = constraints/trn_top/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The partition is a hardened block, seen through the views of its placed
# database, one Liberty file for each corner.
CHANNEL_VIEWS ?= $(CURDIR)/build/trn_channel/views/base
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(CHANNEL_VIEWS)/trn_channel.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(CHANNEL_VIEWS)/trn_channel_slow.lib
# The partition's layout, after its repair stage, goes into the top's GDS
CHANNEL_GDS ?= $(CURDIR)/build/trn_channel/results/asap7/trn_channel/repair/6_final.gds
export ADDITIONAL_GDS = $(CHANNEL_GDS)

# CORNERS
# The SRAM has a typical view only, which stands in at both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(CHANNEL_VIEWS)/trn_channel_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(CHANNEL_VIEWS)/trn_channel_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(CHANNEL_VIEWS)/trn_channel_typical.lib

# SYNTHESIS
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export DFF_MAP_FILE = flow/common/scan_flops.v

# FLOORPLAN
# Four partitions of 210 um, 10 um apart, and 15 um at each side make the
# 900 um edge on the PHY.
export DIE_AREA = 0 0 900 225
export CORE_AREA = 1.08 1.35 898.92 223.56
export FOOTPRINT_TCL = flow/trn_top/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_connect.tcl
export PDN_TCL = flow/trn_top/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = flow/common/post_global_place.tcl
export SCAN_CHAINS = clk 40 5 mgmt_clk 45 1
# The top's own chain ports move along the top edge to their chains' ends:
# beside the management pins they stood up to 400 um from them, and the
# shift paths missed 1 ns by 220 ps after the tree
export SCAN_PORTS_FOLLOW = 1
# A buffer beside each of those output ports, so that the resizer repairs
# the last flop's wire to it (flow/common/scan_stitch.tcl)
export SCAN_PORT_BUFFERS = BUFx4_ASAP7_75t_R
export POST_RESIZE_TCL = flow/common/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = flow/common/connect_supplies.tcl
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100

# CLOCK TREE
# Timing repair runs after the tree, once the SDC is read again so that the
# port budgets count from the built tree.
export PRE_CTS_TCL = flow/common/pre_cts.tcl
export POST_CTS_TCL = flow/common/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/trn_top/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = flow/common/pre_detail_route.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TRN_SDC = constraints/trn_top/flow.sdc
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 15
# The chains are ordered again by clock net once the tree stands
# (flow/common/scan_restitch.tcl)
export SCAN_RESTITCH = 1
# Registers farther than this (um) from their leaf buffer move to a nearer
# leaf of the same tree (flow/common/post_cts.tcl)
export CLOCK_SINK_RADIUS = 60
export SKIP_REPORT_METRICS = 1

# REPAIR ON THE ROUTED DATABASE (flow/common/repair.tcl)
# The partition clock pins are equalized by the threshold voltage of each
# branch's leg and leaf, and the register tree is balanced once more against
# the partitions' register arrival on the routed parasitics, with no margin:
# flat timing takes every input's reference from a partition register, so
# the 25 ps that the top's registers once stood later cost every top input
# that much hold (runs/closure.rst). Clock nets whose sinks read over 55 ps
# at SS (sign-off's limit is 60 ps at TT, which reads about 0.87 times SS on
# this tree) get a stronger driver and a wide rule for the global route.
export REPAIR_BALANCE_MASTER = trn_channel
export REPAIR_BALANCE_CLOCK = clk
export REPAIR_BALANCE_MARGIN = 0
export REPAIR_CLOCK_SLEW = 55
# Of those, a net with a sink more than 80 um from its driver is split by
# buffers at most 60 um apart: in trial runs of the top's repair stage on
# the base of 28 December, one buffer halfway mended nets that reached 90
# to 119 um and left 64.0 ps at TT (limit 60) on one of 135 um, and two
# buffers mended that one (runs/make_signoff.rst). A partition output's pin
# buffer whose loads stand more than 70 um away drives them through
# repeaters, as does an output port's driver more than 70 um from its pin
# (flow/common/repair.tcl)
export REPAIR_CLOCK_SPLIT = 80
export REPAIR_CLOCK_SPLIT_STEP = 60
export REPAIR_VIEWS_MASTER = trn_channel
export REPAIR_PIN_REACH = 70
export REPAIR_OUTPUT_PORTS = *
export REPAIR_OUTPUT_PORT_REACH = 70

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export OR_SEED = 1
