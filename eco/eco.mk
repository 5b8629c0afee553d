# ============================================================================
# eco.mk
# Patched source copy of the release 2.2 ECO
# ============================================================================

ECO_DIR        := $(BUILD)/eco
ECO_RTL        := $(ECO_DIR)/rtl
ECO_TB_PATCHES := $(sort $(wildcard eco/*_tb.patch))
ECO_PATCHES    := $(filter-out $(ECO_TB_PATCHES),$(sort $(wildcard eco/*.patch)))
ECO_STAMP      := $(ECO_RTL)/.patched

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
ECO_START_DIR    ?= $(ROOT)/$(BUILD)/flow/results/asap7/oxbow_plb/eco
ECO_PATCH_LIBS   := $(BUILD)/platform/asap7_m7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2[12]*
ECO_PATCH_FORCED := u_scoreboard\.chk_result.*

.PHONY: eco-patch

eco-patch: $(ECO_PATCH)

# The stock final rules write the start's netlist with its GDS.
$(ECO_PATCH): $(ECO_START_DIR)/6_final.gds $(ECO_SYNTH_NETLIST) flow/eco_patch.py
	mkdir -p $(@D)
	python3 flow/eco_patch.py --routed $(ECO_START_DIR)/6_final.v --new $(ECO_SYNTH_NETLIST) \
	  --liberty '$(ECO_PATCH_LIBS)' --hold scan_en=0 --width 16384 --changed '$(ECO_PATCH_FORCED)' \
	  --out $@ --report $(@D)/patch.rpt --netlist $(@D)/patched.v --bad-netlist $(@D)/swapped_pins.v

# ------------------------------------------------------------------ unit bench
# The read-path unit bench connects the ports that the patch adds, so it is
# patched too and runs only on the patched copy.
ECO_TB       := $(ECO_DIR)/tb
ECO_TB_STAMP := $(ECO_TB)/.patched

.PHONY: eco-tb unit-read-eco unit-read-eco-bad

eco-tb: $(ECO_TB_STAMP)

$(ECO_TB_STAMP): $(wildcard tb/unit/*.sv) $(ECO_TB_PATCHES) eco/eco.mk
	rm -rf $(ECO_DIR)/tb_src
	mkdir -p $(ECO_DIR)/tb_src/tb
	cp -r tb/unit $(ECO_DIR)/tb_src/tb/
	for patch in $(ECO_TB_PATCHES); do \
	  patch -d $(ECO_DIR)/tb_src -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rm -rf $(ECO_TB)
	mv $(ECO_DIR)/tb_src/tb $(ECO_TB)
	rm -rf $(ECO_DIR)/tb_src
	touch $@

ECO_READ_BENCH := $(ECO_TB)/unit/plb_read_path_tb.sv

unit-read-eco: $(ECO_STAMP) $(ECO_TB_STAMP)
	$(MAKE) --no-print-directory unit-read UNIT_READ_RTL=$(ECO_RTL) UNIT_READ_BENCH=$(ECO_READ_BENCH) \
	  UNIT_READ_DIR=$(ECO_DIR)/unit_read

# The same bench on the patched copy with release 2.1's read check, made
# with the sign-off fault patch, must fail on exactly the reads held across
# 256 opens.
ECO_CHECK_2_1 := $(ECO_DIR)/check_2_1

$(ECO_CHECK_2_1)/rtl/.patched: $(wildcard rtl/*.sv) $(ECO_PATCHES) tests/faults/scoreboard_2_1.patch eco/eco.mk
	rm -rf $(ECO_CHECK_2_1)
	mkdir -p $(ECO_CHECK_2_1)/eco
	cp -r rtl $(ECO_CHECK_2_1)/
	cp $(ECO_PATCHES) $(ECO_CHECK_2_1)/eco/
	patch -d $(ECO_CHECK_2_1) -p1 --batch --fuzz=0 --no-backup-if-mismatch < tests/faults/scoreboard_2_1.patch
	for patch in $(ECO_CHECK_2_1)/eco/*.patch; do \
	  patch -d $(ECO_CHECK_2_1) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

unit-read-eco-bad: $(ECO_CHECK_2_1)/rtl/.patched $(ECO_TB_STAMP)
	$(MAKE) --no-print-directory unit-read-fails UNIT_READ_RTL=$(ECO_CHECK_2_1)/rtl UNIT_READ_BENCH=$(ECO_READ_BENCH) \
	  UNIT_READ_DIR=$(ECO_DIR)/unit_read_2_1

# ------------------------------------------------------------------ top-level bench
# The runs of the release 2.2 design description on the patched copy, in
# both simulators, as bench and bench-verilator run release 2.1's.
.PHONY: bench-eco

bench-eco: $(ECO_STAMP)
	$(MAKE) --no-print-directory bench bench-verilator BENCH_DESIGN=eco/design.json BENCH_DIR=$(ECO_DIR)/bench
