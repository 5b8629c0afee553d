# ============================================================================
# eco.mk
# Patched source copy of the release 2.2 ECO
# ============================================================================

ECO_DIR     := $(BUILD)/eco
ECO_RTL     := $(ECO_DIR)/rtl
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_STAMP   := $(ECO_RTL)/.patched

.PHONY: eco-rtl

eco-rtl: $(ECO_STAMP)

# The released RTL stays as it is; the patches apply to a copy, and any hunk
# that does not apply exactly stops the build.
$(ECO_STAMP): $(wildcard rtl/*.sv) $(ECO_PATCHES) eco/eco.mk
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src
	cp -r rtl $(ECO_DIR)/src/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_DIR)/src -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rm -rf $(ECO_RTL)
	mv $(ECO_DIR)/src/rtl $(ECO_RTL)
	rm -rf $(ECO_DIR)/src
	touch $@

# ------------------------------------------------------------------ logic patch
# The gates that the routed database of release 2.1 lacks, found by
# simulating both netlists from the same register values. chk_result is named
# because its new term shows only when two 8-bit counts agree, which random
# values seldom give.
ECO_PATCH_DIR    := $(ECO_DIR)/patch
ECO_PATCH        := $(ECO_PATCH_DIR)/patch.json
ECO_START_DIR    ?= $(BUILD)/flow/results/asap7/oxbow_plb/eco
ECO_PATCH_LIBS   := $(BUILD)/platform/asap7_m7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2[12]*
ECO_PATCH_FORCED := u_scoreboard\.chk_result.*

.PHONY: eco-patch

eco-patch: $(ECO_PATCH)

$(ECO_PATCH): $(ECO_START_DIR)/6_final.v $(ECO_SYNTH_NETLIST) flow/eco_patch.py
	mkdir -p $(@D)
	python3 flow/eco_patch.py --routed $(ECO_START_DIR)/6_final.v --new $(ECO_SYNTH_NETLIST) \
	  --liberty '$(ECO_PATCH_LIBS)' --hold scan_en=0 --width 16384 --changed '$(ECO_PATCH_FORCED)' \
	  --out $@ --report $(@D)/patch.rpt --netlist $(@D)/patched.v --bad-netlist $(@D)/swapped_pins.v
