# LATE-CHANGE ECO
# The ECO revision (variant $(ECO_REVISION)) of each level, made by
# eco/eco.tcl on a copy of the level's last routed base database. The
# partition is mended once, for all four copies, and its views are written
# again; the top is then mended with those views and the partition's ECO
# layout. Hold is judged across the hierarchy by eco/flat_hold.tcl, flat,
# before each level's ECO.
# Needs the ORFS and Liberty settings of flow/flow.mk and scripts/checks.mk.
ECO_REVISION ?= eco
ECO_BUILD ?= $(CURDIR)/build
ECO_CORES ?= $(FLOW_CORES)
ECO_FLAT ?= $(ECO_BUILD)/eco_flat

# Last routed base variant of each level, and the partition views that the
# base top was built with
ECO_BASE_VARIANT_trn_channel ?= $(REPAIR_VARIANT)
ECO_BASE_VARIANT_trn_top ?= $(REPAIR_VARIANT)

eco_results = $(ECO_BUILD)/$(1)/results/asap7/$(1)/$(2)
eco_logs = $(ECO_BUILD)/$(1)/logs/asap7/$(1)/$(2)
eco_args = DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(ECO_BUILD)/$(1) FLOW_VARIANT=$(ECO_REVISION) \
  NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

ECO_CHANNEL_BASE = $(call eco_results,trn_channel,$(ECO_BASE_VARIANT_trn_channel))
ECO_TOP_BASE = $(call eco_results,trn_top,$(ECO_BASE_VARIANT_trn_top))
ECO_CHANNEL = $(call eco_results,trn_channel,$(ECO_REVISION))
ECO_TOP = $(call eco_results,trn_top,$(ECO_REVISION))
ECO_CHANNEL_VIEWS = $(ECO_BUILD)/trn_channel/views/$(ECO_REVISION)
ECO_CHANNEL_BASE_VIEWS = $(CHANNEL_VIEWS)

# SETTINGS
# Transition repair aims 16% under the 100 ps limit (84 ps), because a
# repaired net read about 15 ps more after extraction than on its estimate
# in the base's rounds. Setup keeps 13 ps, the slack that a whole-level
# reroute took from an unedited top path (12.7 ps). Hold is repaired to
# 5 ps in the worst flat context of each endpoint. The uncertainties are
# those of the ECO SDCs.
ECO_SETTINGS = ECO_SLEW_MARGIN=16 ECO_SETUP_MARGIN=13 ECO_HOLD_MARGIN=5 ECO_SETUP_UNCERTAINTY=30 ECO_HOLD_UNCERTAINTY=10
ECO_FLAT_LIST_BELOW = 20
ECO_FLAT_TIMEOUT = 3600

.PHONY: eco eco-trn_channel eco-trn_top eco-channel-views
eco: eco-trn_top

# FLAT HOLD LISTS
# One sta session a mode and corner, one thread each. Arguments: output
# folder, top results, partition results.
define eco_flat_runs
mkdir -p $(1); \
pids=; \
for mode in func shift; do \
  for corner in slow fast; do \
    if [ $$corner = slow ]; then liberty='$(checks_liberty_slow)'; else liberty='$(checks_liberty_fast)'; fi; \
    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBERTY="$$liberty" FLAT_SDC=eco/constraints/trn_top/$$mode.sdc \
    FLAT_HOLD_OUT=$(1) FLAT_HOLD_LIST_BELOW=$(ECO_FLAT_LIST_BELOW) \
    FLAT_TOP_NETLIST=$(2)/6_final.v FLAT_CHANNEL_NETLIST=$(3)/6_final.v \
    FLAT_TOP_SPEF=$(2)/6_final.spef FLAT_CHANNEL_SPEF=$(3)/6_final.spef \
      timeout $(ECO_FLAT_TIMEOUT) sta -no_init -no_splash -threads 1 -exit eco/flat_hold.tcl > $(1)/$${mode}_$$corner.log 2>&1 & \
    pids="$$pids $$!"; \
  done; \
done; \
status=0; \
for pid in $$pids; do wait $$pid || status=1; done; \
grep -h '^flat_hold' $(1)/*.log; \
exit $$status
endef

# Base top with the base partition, for the partition's ECO
$(ECO_FLAT)/base/done: $(ECO_TOP_BASE)/6_final.spef $(ECO_CHANNEL_BASE)/6_final.spef eco/flat_hold.tcl
	rm -f $@
	$(call eco_flat_runs,$(@D),$(ECO_TOP_BASE),$(ECO_CHANNEL_BASE))
	touch $@

# Base top with the partition's ECO revision, for the top's ECO
$(ECO_FLAT)/channel_eco/done: $(ECO_TOP_BASE)/6_final.spef $(ECO_CHANNEL)/6_final.gds eco/flat_hold.tcl
	rm -f $@
	$(call eco_flat_runs,$(@D),$(ECO_TOP_BASE),$(ECO_CHANNEL))
	touch $@

# ECO STAGE
# Level $(1) from the base results $(2), with the hold lists $(3) and the
# make arguments $(4). A detailed route that stops on DRT-1231 (a pin
# without an access point) is run again, at most twice, with those pins'
# nets unrouted too.
define eco_stage
	mkdir -p $(call eco_results,$(1),$(ECO_REVISION))
	cp $(2)/6_final.odb $(call eco_results,$(1),$(ECO_REVISION))/5_eco_base.odb
	cp $(2)/6_final.sdc $(call eco_results,$(1),$(ECO_REVISION))/5_eco_base.sdc
	cp $(2)/6_final.spef $(call eco_results,$(1),$(ECO_REVISION))/5_eco_base.spef
	rm -f $(call eco_results,$(1),$(ECO_REVISION))/5_route.odb $(call eco_results,$(1),$(ECO_REVISION))/eco_access_pins.txt
	for try in 1 2 3; do \
	  $(ORFS) $(call eco_args,$(1)) $(4) $(ECO_SETTINGS) ECO_SDC=eco/constraints/$(1)/flow.sdc ECO_HOLD_LISTS="$(3)" \
	    ECO_ACCESS_PINS=$(call eco_results,$(1),$(ECO_REVISION))/eco_access_pins.txt \
	    RUN_SCRIPT=eco/eco.tcl RUN_LOG_NAME_STEM=5_eco run && break; \
	  grep -q 'DRT-1231' $(call eco_logs,$(1),$(ECO_REVISION))/5_eco.log && [ $$try -lt 3 ] || exit 1; \
	  cp $(call eco_logs,$(1),$(ECO_REVISION))/5_eco.log $(call eco_logs,$(1),$(ECO_REVISION))/5_eco_try$$try.log; \
	  sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(call eco_logs,$(1),$(ECO_REVISION))/5_eco.log \
	    >> $(call eco_results,$(1),$(ECO_REVISION))/eco_access_pins.txt; \
	done
	test -s $(call eco_results,$(1),$(ECO_REVISION))/5_route.odb
	$(ORFS) $(call eco_args,$(1)) $(4) do-finish do-gds
endef

# PARTITION
eco-trn_channel: $(ECO_CHANNEL)/6_final.gds

$(ECO_CHANNEL)/6_final.gds: $(ECO_CHANNEL_BASE)/6_final.odb $(ECO_FLAT)/base/done eco/eco.tcl eco/constraints/trn_channel/flow.sdc
	$(call eco_stage,trn_channel,$(ECO_CHANNEL_BASE),$(wildcard $(ECO_FLAT)/base/channel_*.tsv),)
	test -s $@

# Abstract and one timing model a corner, each in a session of its own.
# Pins, outline and layers are frozen, so the abstract must equal the
# base's in outline and pins. The obstruction covers the occupied area of
# each layer and follows the cells at the edge: the repair stage moved its
# left end from 0.067 to 0.061 um, so it is left out of the comparison.
eco-channel-views: $(ECO_CHANNEL_VIEWS)/trn_channel.lef

$(ECO_CHANNEL_VIEWS)/trn_channel.lef: $(ECO_CHANNEL)/6_final.gds flow/trn_channel/views.tcl
	for corner in slow fast typical; do \
	  $(ORFS) $(call eco_args,trn_channel) CORNERS=$$corner VIEW_SOURCE=6_final CHANNEL_VIEWS=$(ECO_CHANNEL_VIEWS) \
	    RUN_SCRIPT=flow/trn_channel/views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	  test -s $(ECO_CHANNEL_VIEWS)/trn_channel_$$corner.lib || exit 1; \
	done
	diff <(sed '/^  OBS/,/^  END$$/d' $(ECO_CHANNEL_BASE_VIEWS)/trn_channel.lef) <(sed '/^  OBS/,/^  END$$/d' $@)

# TOP
eco-trn_top: $(ECO_TOP)/6_final.gds

$(ECO_TOP)/6_final.gds: $(ECO_TOP_BASE)/6_final.odb $(ECO_FLAT)/channel_eco/done $(ECO_CHANNEL_VIEWS)/trn_channel.lef \
    eco/eco.tcl eco/constraints/trn_top/flow.sdc
	$(call eco_stage,trn_top,$(ECO_TOP_BASE),$(wildcard $(ECO_FLAT)/channel_eco/top_*.tsv),CHANNEL_VIEWS=$(ECO_CHANNEL_VIEWS) CHANNEL_GDS=$(ECO_CHANNEL)/6_final.gds)
	test -s $@

# HAND-OFF
# The ECO revision's views, as flow/flow.mk writes the base's, with the
# ECO's constraints
.PHONY: handoff-eco
handoff-eco: eco-trn_top
	$(call handoff_levels,$(HANDOFF)/eco,$(ECO_REVISION),$(ECO_CHANNEL_VIEWS),eco/)
