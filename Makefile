# Bitternut-TRN build, test and sign-off targets
SHELL := /bin/bash
JOBS ?= 8
SIGNOFF ?= signoff

.PHONY: all bench bench-channel bench-top mutants coverage early early-channel early-top ci check-floorplan check-floorplan-selftest clean-signoff

all: bench

# BENCH AND FUNCTION CHECKS
bench: bench-top bench-channel

bench-top:
	$(SIGNOFF) run signoff/trn_top.toml --only lock,design,bench -j $(JOBS) --out build/signoff/trn_top.bench

bench-channel:
	$(SIGNOFF) run signoff/trn_channel.toml --only lock,design,bench -j $(JOBS) --out build/signoff/trn_channel.bench

mutants:
	$(SIGNOFF) run signoff/trn_top.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/trn_top.mutants
	$(SIGNOFF) run signoff/trn_channel.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/trn_channel.mutants

-include flow/flow.mk

# CONTINUOUS INTEGRATION
ci: mutants flow-ci early check-floorplan check-floorplan-selftest
