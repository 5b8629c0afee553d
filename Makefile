# ============================================================================
# Makefile
# Build, test and sign-off entry points of the block
# ============================================================================

SHELL       := /bin/bash
ROOT        := $(CURDIR)
BUILD       := build
DESIGN      := oxbow_plb
THREADS     ?= 4

.PHONY: all test signoff views clean-build
all: test

# ------------------------------------------------------------------ layout handed on
# Sign-off and the hand-off views read the layout after the ECO stage.
SIGNOFF_CONFIG  ?= signoff/$(DESIGN).toml
SIGNOFF_RESULTS ?= $(ROOT)/$(BUILD)/flow/results/asap7/$(DESIGN)/eco
SIGNOFF_ARGS    ?=
VIEWS_RESULTS   ?= $(SIGNOFF_RESULTS)

# ------------------------------------------------------------------ fragments
# Tool-specific rules live in tools/; the rest follow the source tree. The
# release 2.2 ECO rules (eco/eco.mk, flow/eco_func.mk) are kept for the record
# and run only at the commit of that release.
include tools/tools.mk
include $(sort $(filter-out flow/eco_func.mk,$(wildcard tb/*.mk model/*.mk model/murphi/*.mk flow/*.mk checks/*.mk formal/*.mk)))

clean-build:
	rm -rf $(BUILD)/*

# ------------------------------------------------------------------ continuous integration
test:
	python3 tests/ci_steps.py

ci-signoff-function: stack
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/signoff_function

PLACED_DEF := $(BUILD)/flow/results/asap7/$(DESIGN)/base/3_3_place_gp.def

ci-signoff-early:
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/ci/signoff_early

# ------------------------------------------------------------------ sign-off
# The whole sign-off runs on the layout after the ECO stage, with the
# netlist of this checkout's RTL for the size, equivalence and netlist
# simulation checks, then the project's own checks of the targets that
# sign-off does not measure; either failing fails the target, and both
# always run.
signoff: synth eco views
	mkdir -p $(BUILD)/signoff
	-signoff run $(SIGNOFF_CONFIG) -D results=$(SIGNOFF_RESULTS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full; \
	  echo $$? > $(BUILD)/signoff/full.status
	-$(MAKE) --no-print-directory own-checks CHECKS_RESULTS=$(SIGNOFF_RESULTS); \
	  echo $$? > $(BUILD)/signoff/own_checks.status
	test "$$(cat $(BUILD)/signoff/full.status)" = 0 && test "$$(cat $(BUILD)/signoff/own_checks.status)" = 0
