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
# Release 2.2 is the functional ECO of release 2.1's routed layout
# (flow/eco_func.mk), so sign-off and the hand-off views read its output,
# under the ECO's own configuration. The layout of release 2.1, the ECO's
# start, is still built by the flow from rtl/.
SIGNOFF_CONFIG  ?= signoff/$(DESIGN)_eco.toml
SIGNOFF_RESULTS ?= $(ROOT)/$(BUILD)/flow/results/asap7/$(DESIGN)/eco22
SIGNOFF_ARGS    ?=
VIEWS_RESULTS   ?= $(SIGNOFF_RESULTS)

# The project's checks of the ECO layout read its netlist, its renewed chain
# file, the synthesis of the patched copy and the spare pins the ECO joined.
SIGNOFF_CHECK_VARS = CHECKS_RESULTS=$(SIGNOFF_RESULTS) CHECKS_CHAINS=$(SIGNOFF_RESULTS)/scan_chains.json \
                     CHECKS_SYNTH_NETLIST=$(ROOT)/$(BUILD)/eco/synth/oxbow_plb.v \
                     CHECKS_CELL_REPORT=$(ROOT)/$(BUILD)/eco/synth/cells.rpt \
                     CHECKS_FIX_LIST=$(SIGNOFF_RESULTS)/eco_func_spares.tsv

# ------------------------------------------------------------------ fragments
# Tool-specific rules live in tools/; the rest follow the source tree.
include tools/tools.mk
include $(sort $(wildcard tb/*.mk model/*.mk model/murphi/*.mk flow/*.mk checks/*.mk formal/*.mk eco/*.mk))

clean-build:
	rm -rf $(BUILD)/*

# ------------------------------------------------------------------ continuous integration
test:
	python3 tests/ci_steps.py

ci-signoff-function: stack eco-rtl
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
signoff: synth eco-synth eco-func views
	mkdir -p $(BUILD)/signoff
	-signoff run $(SIGNOFF_CONFIG) -D results=$(SIGNOFF_RESULTS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full; \
	  echo $$? > $(BUILD)/signoff/full.status
	-$(MAKE) --no-print-directory own-checks $(SIGNOFF_CHECK_VARS); \
	  echo $$? > $(BUILD)/signoff/own_checks.status
	test "$$(cat $(BUILD)/signoff/full.status)" = 0 && test "$$(cat $(BUILD)/signoff/own_checks.status)" = 0
