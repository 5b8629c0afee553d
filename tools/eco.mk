# ============================================================================
# eco.mk
# Synthesis and equivalence rules of the release 2.2 ECO
# ============================================================================

# These rules serve eco/eco.mk and flow/eco_func.mk, which make includes only
# at the commit of release 2.2. tools.mk leaves this file out.

# ------------------------------------------------------------------ patched copy
# The release 2.2 ECO's logic comes from a synthesis of the patched copy with
# the same script and libraries.
ECO_RTL           ?= $(BUILD)/eco/rtl
ECO_STAMP         ?= $(ECO_RTL)/.patched
ECO_SYNTH_DIR     ?= $(BUILD)/eco/synth
ECO_SYNTH_NETLIST ?= $(ECO_SYNTH_DIR)/oxbow_plb.v

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_STAMP) $(wildcard constraints/*.sdc) tools/synth.tcl | $(SYNTH_PLATFORM)
	rm -rf $(ECO_SYNTH_DIR)/rtl
	mkdir -p $(ECO_SYNTH_DIR)/rtl
	cp $(ECO_RTL)/*.sv $(ECO_SYNTH_DIR)/rtl/
	SYNTH_OUT=$(ECO_SYNTH_DIR) $(SYNTH_EXE) --run-record $(ECO_SYNTH_DIR)/run_record.txt tools/synth.tcl \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(ECO_SYNTH_DIR)/synth.log
	cat $(ECO_SYNTH_DIR)/vt_mix.rpt
	awk '$$1 == "SL" && $$3 + 0 > $(SYNTH_SLVT_LIMIT) { print "synth: SLVT share " $$3 " is over $(SYNTH_SLVT_LIMIT)%"; bad = 1 } END { exit bad }' $(ECO_SYNTH_DIR)/vt_mix.rpt

# ------------------------------------------------------------------ release 2.2 ECO
# The routed netlist with the logic patch applied, against the patched RTL,
# with the hints of the patched copy's synthesis.
ECO_PATCH_NETLIST ?= $(BUILD)/eco/patch/patched.v
ECO_SYNTH_DIR     ?= $(BUILD)/eco/synth
ECO_SYNTH_NETLIST ?= $(ECO_SYNTH_DIR)/oxbow_plb.v

.PHONY: equiv-eco-patch

equiv-eco-patch: EQUIV_RTL = $(ECO_SYNTH_DIR)/rtl/plb_pkg.sv $(filter-out %/plb_pkg.sv,$(sort $(wildcard $(ECO_SYNTH_DIR)/rtl/*.sv)))
equiv-eco-patch: $(ECO_PATCH_NETLIST) $(ECO_SYNTH_NETLIST)
	$(call equiv_job,$(realpath $(BUILD))/eco/equiv_patch,$(ECO_PATCH_NETLIST),$(ECO_SYNTH_DIR)/stages)

# The patched netlist with the nets of its two changed pins swapped must fail
# the same job with a difference, not with a run that cannot decide.
.PHONY: equiv-eco-patch-bad

equiv-eco-patch-bad: EQUIV_RTL = $(ECO_SYNTH_DIR)/rtl/plb_pkg.sv $(filter-out %/plb_pkg.sv,$(sort $(wildcard $(ECO_SYNTH_DIR)/rtl/*.sv)))
equiv-eco-patch-bad: $(ECO_PATCH_NETLIST) $(ECO_SYNTH_NETLIST)
	-$(call equiv_job,$(realpath $(BUILD))/eco/equiv_patch_bad,$(dir $(ECO_PATCH_NETLIST))swapped_pins.v,$(ECO_SYNTH_DIR)/stages)
	grep -q 'Verdict: NOT-EQUIVALENT' $(realpath $(BUILD))/eco/equiv_patch_bad/run.log \
	  || { echo "equiv-eco-patch-bad: the netlist with swapped pins was not shown different"; exit 1; }
	@echo "equiv-eco-patch-bad: the netlist with swapped pins differs from the patched RTL"
