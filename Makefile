# Bitternut-TRN build, test and sign-off targets
SHELL := /bin/bash
JOBS ?= 4
SIGNOFF ?= signoff

.PHONY: all bench bench-channel bench-top mutants mutants-top mutants-channel coverage coverage-top coverage-channel early early-channel early-top ci check-floorplan check-floorplan-selftest clean-signoff

all: bench

# INPUT DATES
# A stage is redone where an input's content changed since the last build,
# not where a new checkout gave the file a new date (scripts/input_stamps.py)
ifeq ($(MAKELEVEL),0)
INPUT_STAMPS := $(shell python3 scripts/input_stamps.py restore)
endif

# BENCH AND FUNCTION CHECKS
bench: bench-top bench-channel

bench-top:
	$(SIGNOFF) run signoff/trn_top.toml --only lock,design,bench -j $(JOBS) --out build/signoff/trn_top.bench

bench-channel:
	$(SIGNOFF) run signoff/trn_channel.toml --only lock,design,bench -j $(JOBS) --out build/signoff/trn_channel.bench

coverage: coverage-top coverage-channel

coverage-top:
	$(SIGNOFF) run signoff/trn_top.toml --only lock,design,coverage -j $(JOBS) --out build/signoff/trn_top.coverage

coverage-channel:
	$(SIGNOFF) run signoff/trn_channel.toml --only lock,design,coverage -j $(JOBS) --out build/signoff/trn_channel.coverage

mutants: mutants-top mutants-channel

mutants-top:
	$(SIGNOFF) run signoff/trn_top.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/trn_top.mutants

mutants-channel:
	$(SIGNOFF) run signoff/trn_channel.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/trn_channel.mutants

-include flow/flow.mk
-include scripts/checks.mk
-include scripts/formal.mk
-include scripts/sims.mk
-include eco/eco.mk

# EARLY SIGN-OFF
# Constraints and taps of the placed partition, and constraints of the
# synthesized top, in every mode and corner.
early: early-channel early-top

early-channel:
	$(SIGNOFF) run signoff/trn_channel.toml --early $(call results,trn_channel)/$(CHECK_STAGE).odb -j $(JOBS) --out build/signoff/trn_channel.early

early-top: trn_top-synth
	$(SIGNOFF) run signoff/trn_top.toml --early $(call results,trn_top)/1_2_yosys.v -j $(JOBS) --out build/signoff/trn_top.early

# CONTINUOUS INTEGRATION
# The mutant runs include the bench. The groups are independent; make -j3 ci
# runs them side by side.
ci: mutants-top mutants-channel coverage-top coverage-channel check-gray check-gray-selftest \
  check-flow-serial check-flow-serial-selftest ci-flow

ci-flow: flow-ci
	$(MAKE) check-floorplan-selftest early

# SIGN-OFF
# Both levels to GDS and through their repair stage, the partition's views
# for the top, the late-change ECO of both levels, the sign-off command on
# each level and revision, then the project's own checks on both revisions.
# Every step runs, and the target fails if any of them fails.
.PHONY: signoff implement signoff-runs project-checks handoff

# Hand-off views of the base and the ECO revision (flow/flow.mk, eco/eco.mk)
handoff: handoff-base handoff-eco

implement:
	$(MAKE) implement-levels
	$(MAKE) eco
	python3 scripts/input_stamps.py save

signoff-runs:
	status=0; \
	$(SIGNOFF) run signoff/trn_channel.toml -j $(JOBS) --out build/signoff/trn_channel || status=1; \
	$(SIGNOFF) run signoff/trn_top.toml -j $(JOBS) --out build/signoff/trn_top || status=1; \
	$(SIGNOFF) run signoff/trn_channel_eco.toml -j $(JOBS) --out build/signoff/trn_channel_eco || status=1; \
	$(SIGNOFF) run signoff/trn_top_eco.toml -j $(JOBS) --out build/signoff/trn_top_eco || status=1; \
	exit $$status

project-checks:
	status=0; \
	for check in check-flat-timing check-layout check-clock-slew check-scan-shift check-xprop check-gray check-mutant-proofs; do \
	  $(MAKE) $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	for check in check-flat-timing check-layout check-clock-slew check-transition; do \
	  $(MAKE) $$check $(ECO_CHECKS) || { echo "make signoff: $$check of the ECO revision failed"; status=1; }; \
	done; \
	for check in check-scan-shift check-xprop-gate; do \
	  $(MAKE) $$check $(ECO_SIMS) || { echo "make signoff: $$check of the ECO revision failed"; status=1; }; \
	done; \
	exit $$status

# The project's checks on the ECO revision, with the ECO's constraints
ECO_CHECKS = CHECKS_TOP_FINAL=eco CHECKS_CHANNEL_FINAL=eco CHECKS_SDC_DIR=eco/constraints/trn_top \
  CHECKS_DIR=build/checks_sta_eco
# Scan shift through the ECO's routed netlists, and the four-state reset
# check on them in place of the synthesized ones
ECO_SIMS = SIM_TOP_FINAL=eco SIM_CHANNEL_FINAL=eco XCHECK_STAGE=6_final SIMS=build/checks_sim_eco

signoff: implement
	status=0; \
	$(MAKE) signoff-runs || status=1; \
	$(MAKE) project-checks || status=1; \
	exit $$status
