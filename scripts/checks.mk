# PROJECT CHECKS
# Flat timing of the block, layout figures and clock slew, on the final
# results of a flow variant. CHECKS_STAGE=placed runs them on the placed
# databases, whose netlists and estimated parasitics are written to
# CHECKS_DIR first, and CHECKS_STAGE=synth on the synthesized netlists
# without parasitics.
CHECKS_DIR ?= build/checks_sta
CHECKS_STAGE ?= final
CHECKS_VARIANT ?= base
# Routed results of each level come from its repair stage, the last
CHECKS_TOP_FINAL ?= repair
CHECKS_CHANNEL_FINAL ?= repair
CHECKS_THREADS ?= 4
CHECKS_MODES ?= func shift
CHECKS_CORNERS ?= slow fast
CHECKS_SDC_DIR ?= constraints/trn_top
CHECKS_PLATFORM ?= /opt/orfs/flow/platforms/asap7
CHECKS_TIMEOUT ?= 3600

checks_results = build/$(1)/results/asap7/$(1)/$(CHECKS_VARIANT)

ifeq ($(CHECKS_STAGE),final)
final_results = build/$(1)/results/asap7/$(1)/$(2)
CHECKS_TOP_ODB ?= $(call final_results,trn_top,$(CHECKS_TOP_FINAL))/6_final.odb
CHECKS_CHANNEL_ODB ?= $(call final_results,trn_channel,$(CHECKS_CHANNEL_FINAL))/6_final.odb
CHECKS_TOP_NETLIST ?= $(call final_results,trn_top,$(CHECKS_TOP_FINAL))/6_final.v
CHECKS_CHANNEL_NETLIST ?= $(call final_results,trn_channel,$(CHECKS_CHANNEL_FINAL))/6_final.v
CHECKS_TOP_SPEF ?= $(call final_results,trn_top,$(CHECKS_TOP_FINAL))/6_final.spef
CHECKS_CHANNEL_SPEF ?= $(call final_results,trn_channel,$(CHECKS_CHANNEL_FINAL))/6_final.spef
else ifeq ($(CHECKS_STAGE),placed)
CHECKS_TOP_ODB ?= $(call checks_results,trn_top)/3_place.odb
CHECKS_CHANNEL_ODB ?= $(call checks_results,trn_channel)/3_place.odb
CHECKS_TOP_NETLIST ?= $(CHECKS_DIR)/placed/trn_top.v
CHECKS_CHANNEL_NETLIST ?= $(CHECKS_DIR)/placed/trn_channel.v
CHECKS_TOP_SPEF ?= $(CHECKS_DIR)/placed/trn_top.spef
CHECKS_CHANNEL_SPEF ?= $(CHECKS_DIR)/placed/trn_channel.spef
CHECKS_PLACED_VIEWS = $(CHECKS_TOP_NETLIST) $(CHECKS_CHANNEL_NETLIST)
else
CHECKS_TOP_ODB ?= $(call checks_results,trn_top)/3_place.odb
CHECKS_CHANNEL_ODB ?= $(call checks_results,trn_channel)/3_place.odb
CHECKS_TOP_NETLIST ?= $(call checks_results,trn_top)/1_2_yosys.v
CHECKS_CHANNEL_NETLIST ?= $(call checks_results,trn_channel)/1_2_yosys.v
endif

# LIBERTY
# The platform's own configuration resolves the cell libraries for the
# three threshold voltages. The SRAMs have a typical view only, which
# stands in at both corners.
checks_platform_list = $(shell printf 'include $(CHECKS_PLATFORM)/config.mk\nprint:\n\t@echo $$($(1))\n' | \
  MAKEFLAGS= $(MAKE) -s --no-print-directory -f - PLATFORM_DIR=$(CHECKS_PLATFORM) ASAP7_USE_VT='LVT RVT SLVT' print)
CHECKS_SRAM_LIBS = $(CHECKS_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(CHECKS_PLATFORM)/lib/NLDM/fakeram_256x128.lib
checks_liberty_slow = $(call checks_platform_list,WC_NLDM_LIB_FILES) $(CHECKS_SRAM_LIBS)
checks_liberty_fast = $(call checks_platform_list,BC_NLDM_LIB_FILES) $(CHECKS_SRAM_LIBS)

# STA RUNS
# One sta session for each mode and corner, all side by side on one
# thread each, so two modes and two corners use four. A session that runs
# past CHECKS_TIMEOUT seconds is stopped and fails. Arguments: script,
# output folder, stage, SDC folder.
define checks_sta_runs
mkdir -p $(2); \
liberty_slow='$(checks_liberty_slow)'; liberty_fast='$(checks_liberty_fast)'; \
pids=; \
for mode in $(CHECKS_MODES); do \
  for corner in $(CHECKS_CORNERS); do \
    if [ $$corner = slow ]; then liberty=$$liberty_slow; else liberty=$$liberty_fast; fi; \
    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_STAGE=$(3) FLAT_LIBERTY="$$liberty" \
    FLAT_SDC=$(4)/$$mode.sdc FLAT_REPORTS=$(2)/$${mode}_$$corner \
    FLAT_TOP_NETLIST=$(CHECKS_TOP_NETLIST) FLAT_CHANNEL_NETLIST=$(CHECKS_CHANNEL_NETLIST) \
    FLAT_TOP_SPEF=$(CHECKS_TOP_SPEF) FLAT_CHANNEL_SPEF=$(CHECKS_CHANNEL_SPEF) \
      timeout $(CHECKS_TIMEOUT) sta -no_init -no_splash -threads 1 -exit $(1) > $(2)/$${mode}_$$corner.log 2>&1 & \
    pids="$$pids $$!"; \
  done; \
done; \
status=0; \
for pid in $$pids; do wait $$pid || status=1; done; \
for mode in $(CHECKS_MODES); do \
  for corner in $(CHECKS_CORNERS); do \
    grep -E '^(PASS|FAIL|note|flat_timing|clock_slew|transition|Error)' $(2)/$${mode}_$$corner.log || { echo "FAIL: $$mode $$corner gave no result"; status=1; }; \
  done; \
done; \
exit $$status
endef

.PHONY: checks check-flat-timing check-clock-slew check-layout check-transition
checks: check-flat-timing check-clock-slew check-layout

check-flat-timing: $(CHECKS_PLACED_VIEWS)
	@$(call checks_sta_runs,scripts/flat_timing.tcl,$(CHECKS_DIR)/flat_timing,$(CHECKS_STAGE),$(CHECKS_SDC_DIR))

check-clock-slew: $(CHECKS_PLACED_VIEWS)
	@$(call checks_sta_runs,scripts/clock_slew.tcl,$(CHECKS_DIR)/clock_slew,$(CHECKS_STAGE),$(CHECKS_SDC_DIR))

# The late change's 100 ps transition, which the sign-off limits keep at
# 150 ps; run on the ECO revision
check-transition: $(CHECKS_PLACED_VIEWS)
	@$(call checks_sta_runs,scripts/transition.tcl,$(CHECKS_DIR)/transition,$(CHECKS_STAGE),$(CHECKS_SDC_DIR))

check-layout:
	@mkdir -p $(CHECKS_DIR)/layout
	@status=0; \
	for level in partition top; do \
	  if [ $$level = partition ]; then odb=$(CHECKS_CHANNEL_ODB); else odb=$(CHECKS_TOP_ODB); fi; \
	  LAYOUT_LEVEL=$$level LAYOUT_ODB=$$odb timeout $(CHECKS_TIMEOUT) openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit \
	    scripts/layout_figures.tcl > $(CHECKS_DIR)/layout/$$level.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|layout_figures|Error)' $(CHECKS_DIR)/layout/$$level.log || { echo "FAIL: $$level gave no result"; status=1; }; \
	done; \
	exit $$status

# PLACED VIEWS
# Netlist and placement-estimated parasitics of a placed database. The
# cell libraries come first, because they set the units of the platform's
# wire RC and name the pins in the SPEF. Taps have no timing view and are
# left out of the netlist.
checks_write_views = read_db $(1); \
  foreach library {$(checks_liberty_slow)} { read_liberty $$library }; \
  source $(CHECKS_PLATFORM)/setRC.tcl; \
  estimate_parasitics -placement -spef_file $(2).spef; \
  set physical {}; \
  foreach lib [[ord::get_db] getLibs] { \
    foreach master [$$lib getMasters] { \
      if {[$$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$$master getName] } \
    } \
  }; \
  write_verilog -remove_cells $$physical $(2).v

$(CHECKS_DIR)/placed/trn_top.v: $(CHECKS_TOP_ODB)
	mkdir -p $(@D)
	echo '$(call checks_write_views,$<,$(basename $@))' | openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit
	test -s $(basename $@).spef

$(CHECKS_DIR)/placed/trn_channel.v: $(CHECKS_CHANNEL_ODB)
	mkdir -p $(@D)
	echo '$(call checks_write_views,$<,$(basename $@))' | openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit
	test -s $(basename $@).spef

# CHECK SELF-TESTS
# Each check must fail on an input that breaks it: missing parasitics, a
# PHY budget that no path can meet, placed data without a clock tree taken
# as final, and doctored copies of the placed databases. A self-test
# passes only when its check fails with the expected line.
CHECKS_SELFTEST = $(CHECKS_DIR)/selftest
CHECKS_SELFTEST_TOP_NETLIST ?= $(call checks_results,trn_top)/1_2_yosys.v
CHECKS_SELFTEST_CHANNEL_NETLIST ?= $(call checks_results,trn_channel)/1_2_yosys.v
CHECKS_SELFTEST_TOP_ODB ?= $(call checks_results,trn_top)/3_place.odb
CHECKS_SELFTEST_CHANNEL_ODB ?= $(call checks_results,trn_channel)/3_place.odb
checks_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
checks_synth = CHECKS_MODES=func CHECKS_CORNERS=slow \
  CHECKS_TOP_NETLIST=$(CHECKS_SELFTEST_TOP_NETLIST) CHECKS_CHANNEL_NETLIST=$(CHECKS_SELFTEST_CHANNEL_NETLIST)
# The placed views, taken as if final, have parasitics but no clock tree.
checks_placed_views = CHECKS_TOP_NETLIST=$(CHECKS_SELFTEST)/placed/trn_top.v \
  CHECKS_CHANNEL_NETLIST=$(CHECKS_SELFTEST)/placed/trn_channel.v \
  CHECKS_TOP_SPEF=$(CHECKS_SELFTEST)/placed/trn_top.spef CHECKS_CHANNEL_SPEF=$(CHECKS_SELFTEST)/placed/trn_channel.spef

.PHONY: checks-selftest check-flat-timing-selftest check-clock-slew-selftest check-layout-selftest check-transition-selftest
checks-selftest: check-flat-timing-selftest check-clock-slew-selftest check-layout-selftest check-transition-selftest

check-flat-timing-selftest:
	mkdir -p $(CHECKS_SELFTEST)/sdc
	! $(checks_make) check-flat-timing $(checks_synth) CHECKS_STAGE=final CHECKS_DIR=$(CHECKS_SELFTEST)/no_spef \
	  CHECKS_TOP_SPEF=$(CHECKS_SELFTEST)/missing.spef CHECKS_CHANNEL_SPEF=$(CHECKS_SELFTEST)/missing.spef \
	  > $(CHECKS_SELFTEST)/flat_no_spef.log
	grep "^FAIL: top SPEF .* is missing" $(CHECKS_SELFTEST)/flat_no_spef.log
	grep "^FAIL: partition SPEF .* is missing" $(CHECKS_SELFTEST)/flat_no_spef.log
	cp $(CHECKS_SDC_DIR)/*.sdc $(CHECKS_SELFTEST)/sdc/
	sed -i -e 's#$(CHECKS_SDC_DIR)/#$(CHECKS_SELFTEST)/sdc/#' \
	  -e 's/-max 650 \[get_ports phy_wdata\*\]/-max 990 [get_ports phy_wdata*]/' $(CHECKS_SELFTEST)/sdc/*.sdc
	grep -q -- '-max 990 \[get_ports phy_wdata' $(CHECKS_SELFTEST)/sdc/*.sdc
	! $(checks_make) check-flat-timing $(checks_synth) CHECKS_STAGE=synth CHECKS_DIR=$(CHECKS_SELFTEST)/budget \
	  CHECKS_SDC_DIR=$(CHECKS_SELFTEST)/sdc > $(CHECKS_SELFTEST)/flat_budget.log
	grep "^FAIL: phy_wdata\[1727:1152\] (u_channel2) setup" $(CHECKS_SELFTEST)/flat_budget.log
	grep "^PASS: phy_rdata\[1727:1152\] (u_channel2) setup" $(CHECKS_SELFTEST)/flat_budget.log
	$(checks_make) CHECKS_STAGE=placed CHECKS_DIR=$(CHECKS_SELFTEST) \
	  CHECKS_TOP_ODB=$(CHECKS_SELFTEST_TOP_ODB) CHECKS_CHANNEL_ODB=$(CHECKS_SELFTEST_CHANNEL_ODB) \
	  $(CHECKS_SELFTEST)/placed/trn_top.v $(CHECKS_SELFTEST)/placed/trn_channel.v
	! $(checks_make) check-flat-timing CHECKS_STAGE=final CHECKS_MODES=func CHECKS_CORNERS=slow \
	  CHECKS_DIR=$(CHECKS_SELFTEST)/no_tree $(checks_placed_views) > $(CHECKS_SELFTEST)/flat_no_tree.log
	grep "^FAIL: u_channel[0-3] port registers .* outside (limit" $(CHECKS_SELFTEST)/flat_no_tree.log
	grep "^FAIL: port register spread" $(CHECKS_SELFTEST)/flat_no_tree.log

check-clock-slew-selftest:
	mkdir -p $(CHECKS_SELFTEST)
	! $(checks_make) check-clock-slew $(checks_synth) CHECKS_STAGE=final CHECKS_DIR=$(CHECKS_SELFTEST)/no_spef \
	  CHECKS_TOP_SPEF=$(CHECKS_SELFTEST)/missing.spef CHECKS_CHANNEL_SPEF=$(CHECKS_SELFTEST)/missing.spef \
	  > $(CHECKS_SELFTEST)/slew_no_spef.log
	grep "^FAIL: top SPEF .* is missing" $(CHECKS_SELFTEST)/slew_no_spef.log
	! $(checks_make) check-clock-slew $(checks_synth) CHECKS_STAGE=synth CHECKS_DIR=$(CHECKS_SELFTEST)/no_tree \
	  > $(CHECKS_SELFTEST)/slew_no_tree.log
	grep "^FAIL: clk: .* over (limit 80 ps)" $(CHECKS_SELFTEST)/slew_no_tree.log

check-layout-selftest:
	mkdir -p $(CHECKS_SELFTEST)
	! $(checks_make) check-layout CHECKS_DIR=$(CHECKS_SELFTEST)/no_odb CHECKS_CHANNEL_ODB=$(CHECKS_SELFTEST)/missing.odb \
	  CHECKS_TOP_ODB=$(CHECKS_SELFTEST)/missing.odb > $(CHECKS_SELFTEST)/layout_no_odb.log
	grep "^FAIL: partition database .* is missing" $(CHECKS_SELFTEST)/layout_no_odb.log
	for level in partition top; do \
	  if [ $$level = partition ]; then source=$(CHECKS_SELFTEST_CHANNEL_ODB); else source=$(CHECKS_SELFTEST_TOP_ODB); fi; \
	  SOURCE_ODB=$$source TARGET_ODB=$(CHECKS_SELFTEST)/doctored_$$level.odb LAYOUT_LEVEL=$$level \
	    openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit tests/fixtures/doctor_layout.tcl || exit 1; \
	done
	! $(checks_make) check-layout CHECKS_DIR=$(CHECKS_SELFTEST)/doctored \
	  CHECKS_CHANNEL_ODB=$(CHECKS_SELFTEST)/doctored_partition.odb CHECKS_TOP_ODB=$(CHECKS_SELFTEST)/doctored_top.odb \
	  > $(CHECKS_SELFTEST)/layout_doctored.log
	grep "^FAIL: hold buffers" $(CHECKS_SELFTEST)/layout_doctored.log
	grep "^FAIL: SLVT cells" $(CHECKS_SELFTEST)/layout_doctored.log
	grep "^FAIL: partition utilization" $(CHECKS_SELFTEST)/layout_doctored.log
	grep "^FAIL: channel u_channel0 to u_channel1" $(CHECKS_SELFTEST)/layout_doctored.log

# The synthesized netlists drive reset and scan enable, each to thousands of
# flops, from one cell
check-transition-selftest:
	mkdir -p $(CHECKS_SELFTEST)
	! $(checks_make) check-transition $(checks_synth) CHECKS_STAGE=final CHECKS_DIR=$(CHECKS_SELFTEST)/no_spef \
	  CHECKS_TOP_SPEF=$(CHECKS_SELFTEST)/missing.spef CHECKS_CHANNEL_SPEF=$(CHECKS_SELFTEST)/missing.spef \
	  > $(CHECKS_SELFTEST)/transition_no_spef.log
	grep "^FAIL: top SPEF .* is missing" $(CHECKS_SELFTEST)/transition_no_spef.log
	! $(checks_make) check-transition $(checks_synth) CHECKS_STAGE=synth CHECKS_DIR=$(CHECKS_SELFTEST)/unbuffered \
	  > $(CHECKS_SELFTEST)/transition_unbuffered.log
	grep "^FAIL: worst transition .* signal and .* over (limit 100 ps)" $(CHECKS_SELFTEST)/transition_unbuffered.log
