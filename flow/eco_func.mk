# ============================================================================
# eco_func.mk
# Functional ECO of release 2.2 on release 2.1's routed layout
# ============================================================================

# ------------------------------------------------------------------ inputs
# The start is the layout of release 2.1 after its timing ECO, which make eco
# rebuilds from this checkout's frozen RTL and scripts. The patch comes from
# the comparison of the patched RTL's synthesis with that layout's netlist.

# The top Makefile reads this file ahead of flow.mk, whose defaults the
# rules below need when they are read.
FLOW_WORK         ?= $(ROOT)/$(BUILD)/flow
FLOW_PLATFORM     ?= $(ROOT)/$(BUILD)/platform/asap7_m7

ECO_FUNC_START    ?= $(FLOW_WORK)/results/asap7/oxbow_plb/eco
ECO_FUNC_SUMS     ?= $(ROOT)/flow/release_2_1.sha256
ECO_FUNC_PATCH    ?= $(ECO_PATCH)
ECO_FUNC_CHAINS   ?= $(FLOW_WORK)/scan_chains.json
ECO_FUNC_VARIANT  ?= eco22
ECO_FUNC_RESULTS   = $(FLOW_WORK)/results/asap7/oxbow_plb/$(ECO_FUNC_VARIANT)

# ------------------------------------------------------------------ settings
# A spare module stands every 15 to 30 um, so a spare within 20 um of a
# gate's place serves it at the cost of one short detour. A flip-flop takes
# a leaf within 30 um, the tree's sink cluster diameter, and a leaf takes
# no more sinks than the tree's cluster size of 24.
ECO_FUNC_SPARE_REACH    = 20
ECO_FUNC_CLOCK_REACH    = 30
ECO_FUNC_LEAF_SINKS     = 24
ECO_FUNC_FILL_CLEARANCE = 3.0
ECO_FUNC_FILL_ROWS      = 5

# Each round of routing moved the patch's worst path by up to 30 ps, so
# setup is repaired 20 ps over. Hold keeps the flow's 5 ps.
ECO_FUNC_SETUP_MARGIN  ?= 20
ECO_FUNC_HOLD_MARGIN   ?= 5

# ------------------------------------------------------------------ input sums
# The stage is redone when the content of an input changes, whatever its
# date: the sums are written anew each time, and replace the last ones only
# when they differ. A missing input is recorded as such, so that the start
# guard still runs first and the stage itself names what is missing.
ECO_FUNC_INPUTS = $(ECO_FUNC_START)/6_final.odb $(ECO_FUNC_START)/6_1_fill.sdc $(ECO_FUNC_PATCH) $(ECO_FUNC_CHAINS) \
  $(ECO_FUNC_SUMS) $(ROOT)/flow/start_sums.py $(ROOT)/flow/eco_func_read.py $(ROOT)/flow/eco_func.tcl \
  $(ROOT)/flow/scan_rules.tcl $(ROOT)/flow/eco_func.mk

$(ECO_FUNC_RESULTS)/inputs.sha256: eco-func-always $(ECO_FUNC_START)/6_final.gds $(ECO_FUNC_PATCH)
	mkdir -p $(@D)
	{ sha256sum $(ECO_FUNC_INPUTS) 2>&1 || true; } > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: eco-func-always
eco-func-always:

# ------------------------------------------------------------------ stage
# The start guard runs first in the recipe and a start that differs from
# release 2.1 stops the stage before the router reads it.
$(ECO_FUNC_RESULTS)/6_1_fill.odb $(ECO_FUNC_RESULTS)/6_1_fill.sdc $(ECO_FUNC_RESULTS)/scan_chains.json &: \
  $(ECO_FUNC_RESULTS)/inputs.sha256 | $(FLOW_PLATFORM)/config.mk
	rm -f $(ECO_FUNC_RESULTS)/6_1_fill.* $(ECO_FUNC_RESULTS)/eco_func* $(ECO_FUNC_RESULTS)/scan_chains.json
	python3 $(ROOT)/flow/start_sums.py check --def $(ECO_FUNC_START)/6_final.def --gds $(ECO_FUNC_START)/6_final.gds \
	  --odb $(ECO_FUNC_START)/6_final.odb --sums $(ECO_FUNC_SUMS) | tee $(ECO_FUNC_RESULTS)/start_sums.log; \
	  test $${PIPESTATUS[0]} -eq 0
	python3 $(ROOT)/flow/eco_func_read.py --patch $(ECO_FUNC_PATCH) --chains $(ECO_FUNC_CHAINS) \
	  --out $(ECO_FUNC_RESULTS)/patch.tcl
	ECO_SLOW_LIBS="$(call ECO_LIBS,SS)" ECO_FAST_LIBS="$(call ECO_LIBS,FF)" ECO_ODB=$(ECO_FUNC_START)/6_final.odb \
	  ECO_SDC=$(ECO_FUNC_START)/6_1_fill.sdc ECO_PATCH_TCL=$(ECO_FUNC_RESULTS)/patch.tcl ECO_OUT=$(ECO_FUNC_RESULTS) \
	  SCAN_CHAIN_FILE=$(ECO_FUNC_RESULTS)/scan_chains.json SCAN_CHAINS_CORE=$(SCAN_CHAINS_CORE) \
	  PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_DIR=$(ROOT)/flow RCX_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M6 FILL_CELLS="$(ECO_FILL)" \
	  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*" SETUP_SLACK_MARGIN=$(ECO_FUNC_SETUP_MARGIN) \
	  HOLD_SLACK_MARGIN=$(ECO_FUNC_HOLD_MARGIN) SLEW_MARGIN=$(ECO_SLEW_MARGIN) CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  SPARE_REACH=$(ECO_FUNC_SPARE_REACH) CLOCK_REACH=$(ECO_FUNC_CLOCK_REACH) CLOCK_LEAF_SINKS=$(ECO_FUNC_LEAF_SINKS) \
	  FILL_CLEARANCE=$(ECO_FUNC_FILL_CLEARANCE) FILL_ROWS=$(ECO_FUNC_FILL_ROWS) \
	  $(PNR_EXE) -threads $(THREADS) -exit $(ROOT)/flow/eco_func.tcl > $(ECO_FUNC_RESULTS)/eco_func.log 2>&1 \
	  || { grep '^eco_func:' $(ECO_FUNC_RESULTS)/eco_func.log; tail -n 20 $(ECO_FUNC_RESULTS)/eco_func.log; \
	       rm -f $(ECO_FUNC_RESULTS)/6_1_fill.odb; exit 1; }
	grep '^eco_func:' $(ECO_FUNC_RESULTS)/eco_func.log

# The stock rules write the final report, DEF, netlist and GDS of the
# variant. They make no SDC for it, so the stage's own is copied.
$(ECO_FUNC_RESULTS)/6_final.gds $(ECO_FUNC_RESULTS)/6_final.def $(ECO_FUNC_RESULTS)/6_final.v &: \
  $(ECO_FUNC_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_FUNC_VARIANT) do-6_report do-gds
	cp $(ECO_FUNC_RESULTS)/6_1_fill.sdc $(ECO_FUNC_RESULTS)/6_final.sdc

.PHONY: eco-func eco-func-scan eco-func-scan-stale eco-func-refuse
eco-func: $(ECO_FUNC_RESULTS)/6_final.gds eco-func-scan

# ------------------------------------------------------------------ scan shift
# The shift simulation runs on the ECO netlist with the renewed chain file,
# in a folder of its own.
eco-func-scan: $(ECO_FUNC_RESULTS)/6_final.v
	$(MAKE) --no-print-directory check-scan-shift CHECKS_CHAINS=$(ECO_FUNC_RESULTS)/scan_chains.json \
	  CHECKS_FINAL_NETLIST=$(ECO_FUNC_RESULTS)/6_final.v CHECKS_SIM_DIR=$(CHECKS_DIR)/$(ECO_FUNC_VARIANT)_sim

# The start's chain file no longer fits the ECO netlist once a flip-flop is
# stitched in, so the same simulation must fail with it.
eco-func-scan-stale: $(ECO_FUNC_RESULTS)/6_final.v
	$(MAKE) --no-print-directory check-scan-shift CHECKS_CHAINS=$(ECO_FUNC_CHAINS) \
	  CHECKS_FINAL_NETLIST=$(ECO_FUNC_RESULTS)/6_final.v CHECKS_SIM_DIR=$(CHECKS_DIR)/$(ECO_FUNC_VARIANT)_stale \
	  > $(CHECKS_DIR)/$(ECO_FUNC_VARIANT)_stale.log 2>&1; echo $$? > $(CHECKS_DIR)/$(ECO_FUNC_VARIANT)_stale.status
	@cat $(CHECKS_DIR)/$(ECO_FUNC_VARIANT)_stale.log
	@test "$$(cat $(CHECKS_DIR)/$(ECO_FUNC_VARIANT)_stale.status)" != 0 \
	  && grep -q '^scan_shift: FAIL' $(CHECKS_DIR)/$(ECO_FUNC_VARIANT)_stale.log \
	  && ! grep -q 'cannot run' $(CHECKS_DIR)/$(ECO_FUNC_VARIANT)_stale.log \
	  && echo "eco-func-scan-stale: the shift simulation failed with the start's chain file, as it must" \
	  || { echo "eco-func-scan-stale: FAIL, the shift simulation did not fail with the start's chain file"; exit 1; }

# ------------------------------------------------------------------ start sums
# The sums are written from the build of the release run itself
# (make eco-func-sums ECO_FUNC_SUMS_FROM=its eco results folder).
ECO_FUNC_SUMS_FROM ?=

.PHONY: eco-func-sums
eco-func-sums:
	@test -n "$(ECO_FUNC_SUMS_FROM)" || { echo "eco-func-sums: ECO_FUNC_SUMS_FROM must name the release's eco folder"; exit 1; }
	python3 $(ROOT)/flow/start_sums.py write --def $(ECO_FUNC_SUMS_FROM)/6_final.def \
	  --gds $(ECO_FUNC_SUMS_FROM)/6_final.gds --odb $(ECO_FUNC_SUMS_FROM)/6_final.odb --label release_2_1 \
	  --out $(ECO_FUNC_SUMS)

# ------------------------------------------------------------------ start guard, bad inputs
# Three copies of the start, with a single DEF line, GDS coordinate byte or
# database byte changed, are each given to the stage, which must refuse
# every one before the router starts.
ECO_FUNC_REFUSE = $(CHECKS_DIR)/eco_func_refuse

define eco_func_refuse_case
	rm -rf $(ECO_FUNC_REFUSE)/$(1)
	python3 $(ROOT)/tests/cases/eco/start_copy.py --start $(ECO_FUNC_START) --out $(ECO_FUNC_REFUSE)/$(1)/start --$(1)
	$(MAKE) --no-print-directory $(FLOW_WORK)/results/asap7/oxbow_plb/eco_refuse_$(1)/6_1_fill.odb \
	  ECO_FUNC_START=$(ECO_FUNC_REFUSE)/$(1)/start ECO_FUNC_VARIANT=eco_refuse_$(1) \
	  > $(ECO_FUNC_REFUSE)/$(1).log 2>&1; echo $$? > $(ECO_FUNC_REFUSE)/$(1).status
	@cat $(ECO_FUNC_REFUSE)/$(1).log
	@test "$$(cat $(ECO_FUNC_REFUSE)/$(1).status)" != 0 \
	  && grep -q '^start_sums: FAIL $(2) ' $(ECO_FUNC_REFUSE)/$(1).log \
	  && ! grep -q 'cannot run' $(ECO_FUNC_REFUSE)/$(1).log \
	  && test ! -e $(FLOW_WORK)/results/asap7/oxbow_plb/eco_refuse_$(1)/eco_func.log \
	  && test ! -e $(FLOW_WORK)/results/asap7/oxbow_plb/eco_refuse_$(1)/6_1_fill.odb \
	  && echo "eco-func-refuse: the stage refused the start with the changed $(2), as it must" \
	  || { echo "eco-func-refuse: FAIL, the stage did not refuse the start with the changed $(2)"; exit 1; }
endef

eco-func-refuse:
	mkdir -p $(ECO_FUNC_REFUSE)
	$(call eco_func_refuse_case,def,DEF)
	$(call eco_func_refuse_case,gds,GDS)
	$(call eco_func_refuse_case,odb,ODB)
