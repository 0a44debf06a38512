FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash
# Every stage runs at this thread count, whatever make's command line says:
# multi-threaded steps such as detailed routing can place and route
# differently at another count, so a rebuild must use the same one
override FLOW_CORES := 8
FLOW_LEVELS = trn_channel trn_top
FLOW_VARIANT ?= base
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# The platform's list without its bans on the SDFH scan flops, which
# synthesis maps every flop to, and on the ICG cells of the RTL's clock
# gates. DFFHQx4, which has no scan twin, is added. The list must be given
# on make's command line, where the platform can't overwrite it.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4*

# The variant ci places without timing-driven repair, which takes three
# quarters of the placement's time and changes none of what the CI checks
# look at. CI runs make with FLOW_VARIANT=ci VIEW_SOURCE=3_3_place_gp.
CHANNEL_VIEWS = $(CURDIR)/build/trn_channel/views/$(FLOW_VARIANT)
# The top's base stages are built with the views of the partition's base
# layout (views/early), so that the top is placed, clocked and routed while
# the partition's repair stage runs; the top's repair stage, its sign-off,
# checks and hand-off read the views of the partition's repair result
# (CHANNEL_VIEWS). The abstract blocks whole layers and the repair stage
# keeps the partition's pins, so both views have the same abstract, and the
# top's repair stage balances its clock to the final views' insertion
# (flow/common/repair.tcl). This takes the partition's repair, about three
# hours with its detailed route, off the chain's critical path.
CHANNEL_EARLY_VIEWS = $(CURDIR)/build/trn_channel/views/early
CHANNEL_BASE_GDS = $(CURDIR)/build/trn_channel/results/asap7/trn_channel/$(FLOW_VARIANT)/6_final.gds
early_views = $(and $(filter trn_top,$(1)),$(filter base,$(FLOW_VARIANT)))
# The flow's Makefile runs each stage's steps as several goals of one make
# (do-route is do-5_1_grt do-5_2_route ...; do-finish and do-gds likewise),
# which depend on one another only by order. Under a job server, as in
# implement-levels' make -j2, it would start them side by side, each step
# before the database of the one before it is written. -j1 takes each call
# of the flow out of the job server; make warns that it does so.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile
orfs_args = DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  CHANNEL_VIEWS=$(if $(call early_views,$(1)),$(CHANNEL_EARLY_VIEWS) CHANNEL_GDS=$(CHANNEL_BASE_GDS),$(CHANNEL_VIEWS)) \
  $(if $(filter ci,$(FLOW_VARIANT)),GPL_TIMING_DRIVEN=0)
results = build/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)
logs = build/$(1)/logs/asap7/$(1)/$(FLOW_VARIANT)
reports = build/$(1)/reports/asap7/$(1)/$(FLOW_VARIANT)

# STAGES
# The flow's Makefile has no rule for 2_1_floorplan.sdc, the floorplan
# step's second output, so a target past the floorplan is reached only in a
# second make, after the step itself.
# Each stage writes its database, and make restarts from the first stage
# whose inputs changed. level-orfs-TARGET reaches any target of the flow,
# for example trn_channel-orfs-clean_place.
define level_targets
.PHONY: $(1)-synth $(1)-floorplan $(1)-gp $(1)-place
$(1)-synth:
	$$(ORFS) $$(call orfs_args,$(1)) synth
	@grep -E "cells$$$$|Chip area" $$(call reports,$(1))/synth_stat.txt

$(1)-floorplan:
	$$(ORFS) $$(call orfs_args,$(1)) floorplan

$(1)-gp:
	$$(ORFS) $$(call orfs_args,$(1)) $$(CURDIR)/$$(call results,$(1))/2_1_floorplan.odb
	$$(ORFS) $$(call orfs_args,$(1)) $$(CURDIR)/$$(call results,$(1))/3_3_place_gp.odb

$(1)-place:
	$$(ORFS) $$(call orfs_args,$(1)) place

$(1)-orfs-%:
	$$(ORFS) $$(call orfs_args,$(1)) $$(CURDIR)/$$(call results,$(1))/2_1_floorplan.odb
	$$(ORFS) $$(call orfs_args,$(1)) $$*

$(1)-stage-%:
	$$(ORFS) $$(call orfs_args,$(1)) $$(CURDIR)/$$(call results,$(1))/2_1_floorplan.odb
	$$(ORFS) $$(call orfs_args,$(1)) $$(CURDIR)/$$(call results,$(1))/$$*.odb
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call level_targets,$(level))))

# REPAIR
# The last violations of a routed level are mended by a scripted stage,
# flow/common/repair.tcl, in the variant repair: it starts from a copy of
# the routed database of the variant base, mends it on that database's
# extracted parasitics, and hands the placement to the flow's own routing,
# fill, final report and GDS steps, which write 6_final.* of the variant
# repair. Each level's repair result is its last layout: the partition's
# views and GDS for the top come from it.
REPAIR_VARIANT = repair
results_of = build/$(1)/results/asap7/$(1)/$(2)
logs_of = build/$(1)/logs/asap7/$(1)/$(2)
reports_of = build/$(1)/reports/asap7/$(1)/$(2)
CHANNEL_REPAIR_GDS = $(call results_of,trn_channel,$(REPAIR_VARIANT))/6_final.gds

define repair_targets
.PHONY: $(1)-repair
$(1)-repair:
	$$(MAKE) -f flow/flow.mk $(1)-orfs-finish
	$$(MAKE) -f flow/flow.mk $$(call results_of,$(1),$$(REPAIR_VARIANT))/6_final.gds

$$(call results_of,$(1),$$(REPAIR_VARIANT))/6_final.gds: $$(call results,$(1))/6_final.odb flow/common/repair.tcl flow/$(1)/config.mk $(2)
	mkdir -p $$(call results_of,$(1),$$(REPAIR_VARIANT))
	cp $$(call results,$(1))/6_final.odb $$(call results_of,$(1),$$(REPAIR_VARIANT))/5_repair_source.odb
	cp $$(call results,$(1))/6_final.sdc $$(call results_of,$(1),$$(REPAIR_VARIANT))/5_repair_source.sdc
	cp $$(call results,$(1))/6_final.spef $$(call results_of,$(1),$$(REPAIR_VARIANT))/5_repair_source.spef
	rm -f $$(call results_of,$(1),$$(REPAIR_VARIANT))/4_cts.odb
	$$(ORFS) $$(call orfs_args,$(1)) FLOW_VARIANT=$$(REPAIR_VARIANT) $(3) RUN_SCRIPT=flow/common/repair.tcl \
	  RUN_LOG_NAME_STEM=6_0_repair run
	test -s $$(call results_of,$(1),$$(REPAIR_VARIANT))/4_cts.odb
	$$(ORFS) $$(call orfs_args,$(1)) FLOW_VARIANT=$$(REPAIR_VARIANT) $(3) \
	  do-route do-finish do-gds
	test -s $$@
endef
$(eval $(call repair_targets,trn_channel))
# The top's repair stage reads the views of the partition's repair result
# and merges its layout
$(eval $(call repair_targets,trn_top,$(CHANNEL_REPAIR_GDS) $(CHANNEL_VIEWS)/trn_channel.lef,CHANNEL_VIEWS=$(CHANNEL_VIEWS) CHANNEL_GDS=$(CURDIR)/$(CHANNEL_REPAIR_GDS)))

# PARTITION VIEWS
# Abstract LEF and one Liberty model a corner, from the partition's repair
# result, or in CI from an earlier stage of the CI variant
VIEW_SOURCE ?= 6_final
VIEW_VARIANT = $(if $(filter 6_final,$(VIEW_SOURCE)),$(REPAIR_VARIANT),$(FLOW_VARIANT))

.PHONY: trn_channel-views
trn_channel-views:
ifeq ($(VIEW_SOURCE),6_final)
	$(MAKE) -f flow/flow.mk trn_channel-repair
else
	$(ORFS) $(call orfs_args,trn_channel) $(CURDIR)/$(call results,trn_channel)/2_1_floorplan.odb
	$(ORFS) $(call orfs_args,trn_channel) $(CURDIR)/$(call results,trn_channel)/$(VIEW_SOURCE).odb
endif
	$(MAKE) -f flow/flow.mk $(CHANNEL_VIEWS)/trn_channel.lef

# Each corner's view is written in a session of its own: with several
# corners loaded, the fast view got the slow clock-to-output
$(CHANNEL_VIEWS)/trn_channel.lef: $(call results_of,trn_channel,$(VIEW_VARIANT))/$(VIEW_SOURCE).odb flow/trn_channel/views.tcl
	for corner in slow fast typical; do \
	  $(ORFS) $(call orfs_args,trn_channel) FLOW_VARIANT=$(VIEW_VARIANT) CORNERS=$$corner VIEW_SOURCE=$(VIEW_SOURCE) \
	    CHANNEL_VIEWS=$(CHANNEL_VIEWS) RUN_SCRIPT=flow/trn_channel/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner run; \
	done
	test -s $(CHANNEL_VIEWS)/trn_channel_slow.lib
	test -s $(CHANNEL_VIEWS)/trn_channel_fast.lib
	test -s $(CHANNEL_VIEWS)/trn_channel_typical.lib
	test -s $@

# Views of the partition's base layout, for the top's base stages
.PHONY: trn_channel-early-views
trn_channel-early-views:
	$(MAKE) -f flow/flow.mk trn_channel-orfs-finish
	$(MAKE) -f flow/flow.mk $(CHANNEL_EARLY_VIEWS)/trn_channel.lef

$(CHANNEL_EARLY_VIEWS)/trn_channel.lef: $(call results,trn_channel)/6_final.odb flow/trn_channel/views.tcl
	for corner in slow fast typical; do \
	  $(ORFS) $(call orfs_args,trn_channel) CORNERS=$$corner VIEW_SOURCE=6_final \
	    CHANNEL_VIEWS=$(CHANNEL_EARLY_VIEWS) RUN_SCRIPT=flow/trn_channel/views.tcl \
	    RUN_LOG_NAME_STEM=early_views_$$corner run || exit 1; \
	done
	test -s $(CHANNEL_EARLY_VIEWS)/trn_channel_slow.lib
	test -s $(CHANNEL_EARLY_VIEWS)/trn_channel_fast.lib
	test -s $(CHANNEL_EARLY_VIEWS)/trn_channel_typical.lib
	test -s $@

TOP_VIEWS_TARGET = $(if $(filter base,$(FLOW_VARIANT)),trn_channel-early-views,trn_channel-views)
trn_top-synth trn_top-floorplan trn_top-gp trn_top-place: $(TOP_VIEWS_TARGET)

# TOP LAYOUT
# The partition's repair stage and views, and the top's base stages, run
# side by side; the top's repair stage follows both. The top's repair
# result has the partition's layout in its GDS.
.PHONY: implement-levels
implement-levels: trn_channel-early-views
	$(MAKE) -f flow/flow.mk -j2 trn_channel-views trn_top-orfs-finish
	$(MAKE) -f flow/flow.mk trn_top-repair

# HAND-OFF
# Database, layout, abstract, timing model a corner, netlist, parasitics,
# flat constraints a mode and pin order of each level, in
# build/handoff/REVISION/LEVEL. The partition's abstract and models are its
# views for the top. The kit's extraction rules have one RC corner, which
# serves the slow and the fast corner, so each level has one SPEF.
HANDOFF = build/handoff
HANDOFF_MODES = func shift
PIN_ORDER_LEVELS = trn_channel trn_top

# handoff_copy FOLDER LEVEL VARIANT: database, layout, netlist and parasitics
define handoff_copy
	mkdir -p $(1)/$(2)
	cp $(call results_of,$(2),$(3))/6_final.odb $(1)/$(2)/$(2).odb
	cp $(call results_of,$(2),$(3))/6_final.gds $(1)/$(2)/$(2).gds
	cp $(call results_of,$(2),$(3))/6_final.v $(1)/$(2)/$(2).v
	cp $(call results_of,$(2),$(3))/6_final.spef $(1)/$(2)/$(2).spef
endef

# handoff_sdc FOLDER LEVEL VARIANT VIEWS SDC_FOLDER: one session a mode, at
# the slow corner
define handoff_sdc
	for mode in $(HANDOFF_MODES); do \
	  $(ORFS) $(call orfs_args,$(2)) FLOW_VARIANT=$(3) CORNERS=slow \
	    CHANNEL_VIEWS=$(4) HANDOFF_DIR=$(CURDIR)/$(1)/$(2) HANDOFF_MODE=$$mode HANDOFF_SDC_DIR=$(5) \
	    RUN_SCRIPT=flow/common/handoff.tcl RUN_LOG_NAME_STEM=handoff_$$mode run || exit 1; \
	  test -s $(1)/$(2)/$(2)_$$mode.sdc || exit 1; \
	done
endef

# handoff_pins FOLDER VARIANT: the pin order written again from each
# level's layout must equal the committed one (doc/pins)
define handoff_pins
	for level in $(PIN_ORDER_LEVELS); do \
	  PIN_ODB=$(1)/$$level/$$level.odb PIN_ORDER_FILE=$(1)/$$level/$${level}_pins.csv \
	    openroad -no_init -no_splash -exit scripts/pin_order.tcl || exit 1; \
	  diff <(grep -v '^#' doc/pins/$$level.csv) <(grep -v '^#' $(1)/$$level/$${level}_pins.csv) \
	    || { echo "FAIL: $$level's pins differ from doc/pins/$$level.csv"; exit 1; }; \
	done
endef

# handoff_levels FOLDER VARIANT PARTITION_VIEWS SDC_PREFIX
define handoff_levels
	rm -rf $(1)
	$(call handoff_copy,$(1),trn_channel,$(2))
	for corner in slow fast typical; do \
	  cp $(3)/trn_channel_$$corner.lib $(1)/trn_channel/trn_channel_$$corner.lib; \
	done
	cp $(3)/trn_channel.lef $(1)/trn_channel/trn_channel.lef
	$(call handoff_sdc,$(1),trn_channel,$(2),$(3),$(4)constraints/trn_channel)
	$(call handoff_copy,$(1),trn_top,$(2))
	for corner in slow fast typical; do \
	  $(ORFS) $(call orfs_args,trn_top) FLOW_VARIANT=$(2) CORNERS=$$corner \
	    CHANNEL_VIEWS=$(3) HANDOFF_DIR=$(CURDIR)/$(1)/trn_top HANDOFF_CLOCKS="clk 1000 mgmt_clk 5000" \
	    RUN_SCRIPT=flow/common/handoff.tcl RUN_LOG_NAME_STEM=handoff_$$corner run || exit 1; \
	  test -s $(1)/trn_top/trn_top_$$corner.lib || exit 1; \
	done
	test -s $(1)/trn_top/trn_top.lef
	$(call handoff_sdc,$(1),trn_top,$(2),$(3),$(4)constraints/trn_top)
	$(call handoff_pins,$(1))
	ls -l $(1)/trn_channel $(1)/trn_top
endef

# The base revision: each level's repair result
.PHONY: handoff-base pin-order
handoff-base: implement-levels
	$(call handoff_levels,$(HANDOFF)/base,$(REPAIR_VARIANT),$(CHANNEL_VIEWS),)

# Writes doc/pins from each level's repair result. The pins are frozen from
# the floorplan on, so the file changes only with the floorplan.
pin-order:
	for level in $(PIN_ORDER_LEVELS); do \
	  PIN_ODB=$(call results_of,$$level,$(REPAIR_VARIANT))/6_final.odb PIN_ORDER_FILE=doc/pins/$$level.csv \
	    openroad -no_init -no_splash -exit scripts/pin_order.tcl || exit 1; \
	done

# PICTURES
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

.PHONY: pictures
pictures: build/flow/trn_channel_placed.png build/flow/trn_top_placed.png

# The README's picture: the flow's image of the top's last layout, with its
# partitions, at 800 pixels
runs/trn_top.png: FORCE
	PICTURE_SOURCE=$(call reports_of,trn_top,$(REPAIR_VARIANT))/final_all.webp.png PICTURE_PNG=$@ \
	  klayout -zz -r flow/common/picture_scale.py

build/flow/%_placed.png: FORCE
	mkdir -p build/flow
	ODB_FILE=$(call results,$*)/3_place.odb DEF_FILE=build/flow/$*_placed.def \
	  openroad -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl
	PICTURE_DEF=build/flow/$*_placed.def PICTURE_PNG=$@ \
	  PICTURE_LEFS="$(PICTURE_LEFS) $(wildcard $(CHANNEL_VIEWS)/trn_channel.lef)" \
	  klayout -zz -r flow/common/picture.py

.PHONY: FORCE
FORCE:

# CHECKS
# The flow through global placement, held to its constraints, macros and
# supplies, then the placed partition held to the floorplan and scan plan
CHECK_STAGE ?= 3_3_place_gp

.PHONY: flow-ci check-flow check-floorplan
flow-ci: trn_channel-gp
	$(MAKE) -f flow/flow.mk check-flow check-floorplan

check-flow:
	rm -f $(call logs,trn_channel)/check_flow.log
	$(ORFS) $(call orfs_args,trn_channel) CHECK_STAGE=$(CHECK_STAGE) \
	  RUN_SCRIPT=scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow run
	grep -q "^check_flow: pass" $(call logs,trn_channel)/check_flow.log

check-floorplan:
	CHECK_ODB=$(call results,trn_channel)/$(CHECK_STAGE).odb CHECK_CONFIG=flow/trn_channel/config.mk \
	  openroad -exit -no_init scripts/check_floorplan.tcl

# FLOW CALLS OUTSIDE THE JOB SERVER
# A call of the flow (here the stand-in tests/cases/serial_flow) with two
# steps that must run in order, beside a job that ends at once, in a
# make -j2, as implement-levels runs the partition's repair stage. The
# self-test runs it with ORFS as it stood without -j1 and passes only when
# the second step fails for want of the first step's file.
SERIAL = build/flow/serial
SERIAL_FLOW = $(CURDIR)/tests/cases/serial_flow
ORFS_IN_JOB_SERVER = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile

.PHONY: check-flow-serial check-flow-serial-selftest serial-steps serial-other
check-flow-serial:
	rm -rf $(SERIAL) && mkdir -p $(SERIAL)
	$(MAKE) -f flow/flow.mk -j2 FLOW_HOME=$(SERIAL_FLOW) serial-steps serial-other
	grep -q "^serial: step-2 ran after step-1" $(SERIAL)/step-2.txt

serial-steps:
	$(ORFS) SERIAL_OUT=$(CURDIR)/$(SERIAL) do-steps

serial-other:
	@true

check-flow-serial-selftest:
	mkdir -p $(SERIAL)_selftest
	! $(MAKE) -f flow/flow.mk check-flow-serial SERIAL=$(SERIAL)_selftest/run 'ORFS=$(ORFS_IN_JOB_SERVER)' \
	  > $(SERIAL)_selftest/run.log 2>&1
	grep -q "^make.*\*\*\* \[.*step-2\] Error" $(SERIAL)_selftest/run.log

# CHECK SELF-TESTS
# Each check must fail on a copy of the placed partition, or of its
# settings, that breaks one rule.
SELFTEST = build/flow/selftest

.PHONY: check-floorplan-selftest check-flow-selftest
check-floorplan-selftest:
	mkdir -p $(SELFTEST)
	SOURCE_ODB=$(call results,trn_channel)/$(CHECK_STAGE).odb TARGET_ODB=$(SELFTEST)/flipped_sram.odb \
	  openroad -exit -no_init tests/cases/flip_sram.tcl
	! CHECK_ODB=$(SELFTEST)/flipped_sram.odb CHECK_CONFIG=flow/trn_channel/config.mk \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(SELFTEST)/flipped_sram.log
	grep "^FAIL: SRAM 1" $(SELFTEST)/flipped_sram.log
	sed 's/^export MAX_ROUTING_LAYER = M6/export MAX_ROUTING_LAYER = M7/' flow/trn_channel/config.mk \
	  > $(SELFTEST)/config_m7.mk
	! CHECK_ODB=$(call results,trn_channel)/$(CHECK_STAGE).odb CHECK_CONFIG=$(SELFTEST)/config_m7.mk \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(SELFTEST)/config_m7.log
	grep "^FAIL: MAX_ROUTING_LAYER is M7" $(SELFTEST)/config_m7.log

check-flow-selftest:
	SOURCE_ODB=$(call results,trn_channel)/$(CHECK_STAGE).odb \
	  TARGET_ODB=$(call results,trn_channel)/selftest_overlap.odb \
	  openroad -exit -no_init tests/cases/overlap_srams.tcl
	rm -f $(call logs,trn_channel)/check_flow_selftest.log
	! $(ORFS) $(call orfs_args,trn_channel) CHECK_STAGE=selftest_overlap \
	  RUN_SCRIPT=scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_selftest run
	grep "^FAIL: macros .* overlap" $(call logs,trn_channel)/check_flow_selftest.log
	! grep -q "^check_flow: pass" $(call logs,trn_channel)/check_flow_selftest.log
