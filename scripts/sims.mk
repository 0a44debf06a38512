# SCAN SHIFT AND FOUR-STATE SIMULATIONS
# Gate netlists run on the kit's cell models in Icarus. Scan shift reads the
# stitched netlist of SCAN_STAGE, the four-state check the netlists of
# XCHECK_STAGE. A stage without a netlist is written from its database.
SIMS = build/checks_sim
SIM_VARIANT = $(or $(FLOW_VARIANT),base)
SCAN_STAGE ?= 6_final
XCHECK_STAGE ?= 1_2_yosys
CELL_VERILOG ?= /opt/orfs/flow/platforms/asap7/verilog/stdcell
SCAN_SHIFT = python3 scripts/scan_shift.py
SIM_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Stages after routing (6_*) come from each level's repair stage, the last
SIM_TOP_FINAL ?= repair
SIM_CHANNEL_FINAL ?= repair
sim_results = build/$(1)/results/asap7/$(1)/$(if $(filter 6_%,$(2)),$(if $(filter trn_top,$(1)),$(SIM_TOP_FINAL),$(SIM_CHANNEL_FINAL)),$(SIM_VARIANT))
CELL_MODELS = $(wildcard $(CELL_VERILOG)/asap7sc7p5t_*.v) $(CELL_VERILOG)/empty.v \
  tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv
SIM_MODELS = tb/gate_flops.v $(CELL_MODELS)
PIN_MODELS = $(addprefix --models ,$(CELL_MODELS))
CHANNEL_SCAN = --clock clk=0-9
TOP_SCAN = --clock clk=0-44 --clock mgmt_clk=45 --define TOP_LEVEL --partition trn_channel
SCAN_RUN = $(SCAN_SHIFT) run $(PIN_MODELS) --testbench tb/scan_shift_tb.sv --sim-models $(SIM_MODELS)

# stage_netlist LEVEL STAGE TARGET
define stage_netlist
	if [ -s $(call sim_results,$(1),$(2))/$(2).v ]; then \
	  cp $(call sim_results,$(1),$(2))/$(2).v $(3); \
	elif [ -s $(call sim_results,$(1),$(2))/$(2).odb ]; then \
	  printf 'read_db %s\nwrite_verilog %s\n' $(call sim_results,$(1),$(2))/$(2).odb $(3) > $(3).tcl; \
	  openroad -exit -no_init $(3).tcl > $(3).log 2>&1 && test -s $(3) \
	    || { echo "FAIL: no netlist written from $(2).odb, see $(3).log"; exit 1; }; \
	else \
	  echo "FAIL: $(1) has no $(2) netlist or database in $(call sim_results,$(1),$(2))"; exit 1; \
	fi
endef

.PHONY: check-scan-shift check-scan-shift-channel check-scan-shift-top
.PHONY: check-xprop check-xprop-gate check-xprop-rtl sims-selftest

# SCAN SHIFT
# Both levels run even when the first fails.
check-scan-shift:
	status=0; \
	$(SIM_MAKE) check-scan-shift-channel || status=1; \
	$(SIM_MAKE) check-scan-shift-top || status=1; \
	exit $$status

check-scan-shift-channel:
	rm -rf $(SIMS)/scan/trn_channel
	mkdir -p $(SIMS)/scan/trn_channel
	$(call stage_netlist,trn_channel,$(SCAN_STAGE),$(SIMS)/scan/trn_channel/channel.v)
	set -o pipefail; $(SCAN_RUN) --top trn_channel $(CHANNEL_SCAN) --work $(SIMS)/scan/trn_channel \
	  --netlist $(SIMS)/scan/trn_channel/channel.v | tee $(SIMS)/scan/trn_channel.log

check-scan-shift-top:
	rm -rf $(SIMS)/scan/trn_top
	mkdir -p $(SIMS)/scan/trn_top
	$(call stage_netlist,trn_top,$(SCAN_STAGE),$(SIMS)/scan/trn_top/top.v)
	$(call stage_netlist,trn_channel,$(SCAN_STAGE),$(SIMS)/scan/trn_top/channel.v)
	set -o pipefail; $(SCAN_RUN) --top trn_top $(TOP_SCAN) --work $(SIMS)/scan/trn_top \
	  --netlist $(SIMS)/scan/trn_top/top.v --netlist $(SIMS)/scan/trn_top/channel.v \
	  | tee $(SIMS)/scan/trn_top.log

# FOUR-STATE RESET CHECK
# The top's netlist holds the partitions as black boxes, so the partition's
# own netlist joins it.
check-xprop:
	status=0; \
	$(SIM_MAKE) check-xprop-gate || status=1; \
	$(SIM_MAKE) check-xprop-rtl || status=1; \
	exit $$status

# xprop_run FOLDER SOURCES
xprop_run = iverilog -g2012 -o $(1)/xcheck.vvp -s xcheck_tb tb/xcheck_tb.sv $(2) > $(1)/compile.log 2>&1 \
  || grep -i -m5 error $(1)/compile.log; \
  timeout 900 vvp -n $(1)/xcheck.vvp > $(1)/xcheck.log 2>&1; \
  cat $(1)/xcheck.log; grep -q "^xcheck: pass" $(1)/xcheck.log

check-xprop-gate:
	rm -rf $(SIMS)/xprop/gate
	mkdir -p $(SIMS)/xprop/gate
	$(call stage_netlist,trn_top,$(XCHECK_STAGE),$(SIMS)/xprop/gate/top_source.v)
	$(call stage_netlist,trn_channel,$(XCHECK_STAGE),$(SIMS)/xprop/gate/channel_source.v)
	$(SCAN_SHIFT) prepare $(SIMS)/xprop/gate/top_source.v $(SIMS)/xprop/gate/top.v
	$(SCAN_SHIFT) prepare $(SIMS)/xprop/gate/channel_source.v $(SIMS)/xprop/gate/channel.v
	$(call xprop_run,$(SIMS)/xprop/gate,$(SIMS)/xprop/gate/top.v $(SIMS)/xprop/gate/channel.v $(SIM_MODELS))

check-xprop-rtl:
	rm -rf $(SIMS)/xprop/rtl
	mkdir -p $(SIMS)/xprop/rtl
	$(call xprop_run,$(SIMS)/xprop/rtl,$$(python3 -c 'import json; print(*json.load(open("designs/trn_top.json"))["files"])') \
	  $(CELL_MODELS))

# SELF-TESTS
# Every fault is made in a copy of the synthesized partition, stitched into
# ten chains by name. Each must fail, at the step named in its grep.
SIM_SELFTEST = $(SIMS)/selftest
SELFTEST_NETLIST = $(call sim_results,trn_channel)/1_2_yosys.v
SELFTEST_CASES = good unstitched broken_link long_chains enable_tied gate_enable flipped xprop_float

sims-selftest:
	rm -rf $(SIM_SELFTEST)
	mkdir -p $(SIM_SELFTEST)
	$(SIM_MAKE) -k -j4 $(addprefix sims-selftest-,$(SELFTEST_CASES))
	@echo "sims-selftest: pass"

selftest_run = $(SCAN_RUN) --top trn_channel $(CHANNEL_SCAN) --work $(SIM_SELFTEST)/$(1) \
  --netlist $(SIM_SELFTEST)/$(1).v $(2) > $(SIM_SELFTEST)/$(1).log
selftest_stitch = $(SCAN_SHIFT) stitch --netlist $(SELFTEST_NETLIST) --out $(SIM_SELFTEST)/$(1).v $(2)

sims-selftest-good:
	$(call selftest_stitch,good)
	$(call selftest_run,good)
	grep "^scan shift: pass" $(SIM_SELFTEST)/good.log

sims-selftest-unstitched:
	cp $(SELFTEST_NETLIST) $(SIM_SELFTEST)/unstitched.v
	! $(call selftest_run,unstitched)
	grep "^FAIL: chain 0: scan_in\[0\] reaches no scan input" $(SIM_SELFTEST)/unstitched.log

sims-selftest-broken_link:
	$(call selftest_stitch,broken_link,--break-link 2000)
	! $(call selftest_run,broken_link)
	grep "^FAIL: chain 3: .* reaches no scan input or scan_out after 440 flops" $(SIM_SELFTEST)/broken_link.log
	grep "^FAIL: 80 of 5199 flops are on no chain" $(SIM_SELFTEST)/broken_link.log

sims-selftest-long_chains:
	$(call selftest_stitch,long_chains,--chains 5)
	! $(call selftest_run,long_chains)
	grep "^FAIL: chain 0: 1040 flops, over 1000" $(SIM_SELFTEST)/long_chains.log

sims-selftest-enable_tied:
	$(call selftest_stitch,enable_tied,--tie-enable 3000)
	! $(call selftest_run,enable_tied)
	grep "^FAIL: scan enable from constant 0 on 1 of 5199 flops" $(SIM_SELFTEST)/enable_tied.log

# The chains are whole here, so only the simulation can see these two.
sims-selftest-gate_enable:
	$(call selftest_stitch,gate_enable,--gate-enable-low)
	! $(call selftest_run,gate_enable)
	grep "^scan chains: pass" $(SIM_SELFTEST)/gate_enable.log
	grep "^all: scan shift: FAIL" $(SIM_SELFTEST)/gate_enable.log

sims-selftest-flipped:
	$(call selftest_stitch,flipped)
	! $(call selftest_run,flipped,--flip-expected 4)
	grep "^all: chain 4 cycle" $(SIM_SELFTEST)/flipped.log
	! grep "^all: chain [^4] " $(SIM_SELFTEST)/flipped.log

# A flop behind cmd_valid loads X from a floating data input.
sims-selftest-xprop_float:
	mkdir -p $(SIM_SELFTEST)/xprop_float
	$(SCAN_SHIFT) float --top trn_top --port cmd_valid --netlist $(call sim_results,trn_top)/$(XCHECK_STAGE).v \
	  $(PIN_MODELS) --models $(call sim_results,trn_channel)/$(XCHECK_STAGE).v --out $(SIM_SELFTEST)/xprop_float/top_source.v
	$(SCAN_SHIFT) prepare $(SIM_SELFTEST)/xprop_float/top_source.v $(SIM_SELFTEST)/xprop_float/top.v
	$(SCAN_SHIFT) prepare $(call sim_results,trn_channel)/$(XCHECK_STAGE).v $(SIM_SELFTEST)/xprop_float/channel.v
	! ( $(call xprop_run,$(SIM_SELFTEST)/xprop_float,$(SIM_SELFTEST)/xprop_float/top.v \
	  $(SIM_SELFTEST)/xprop_float/channel.v $(SIM_MODELS)) )
	grep "cmd_valid is x" $(SIM_SELFTEST)/xprop_float/xcheck.log
