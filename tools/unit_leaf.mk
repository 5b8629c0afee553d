# ============================================================================
# unit_leaf.mk
# Leaf and formatter unit bench in poppy and Verilator
# ============================================================================

UNIT_LEAF_DIR   := $(BUILD)/unit_leaf
UNIT_LEAF_TOP   := plb_leaf_formatter_tb
UNIT_LEAF_FILES := rtl/plb_pkg.sv rtl/plb_clock_gate.sv rtl/plb_leaf.sv \
                   rtl/plb_formatter.sv tb/unit/plb_leaf_formatter_tb.sv
UNIT_LEAF_SEEDS ?= 1 2 3
VERILATOR_EXE   ?= verilator

.PHONY: unit-leaf unit-leaf-poppy unit-leaf-verilator
unit-leaf: unit-leaf-poppy unit-leaf-verilator

# ------------------------------------------------------------------ file list
# The clock-gate cell model comes from the ring bench's kit-cells rule.
$(UNIT_LEAF_DIR)/files.f: $(UNIT_LEAF_FILES) $(KIT_CELL_MODEL)
	mkdir -p $(@D)
	{ echo $(ROOT)/$(KIT_CELL_MODEL); printf '$(ROOT)/%s\n' $(UNIT_LEAF_FILES); } > $@

# ------------------------------------------------------------------ simulator runs
unit-leaf-poppy: $(UNIT_LEAF_DIR)/files.f
	set -o pipefail; for seed in $(UNIT_LEAF_SEEDS); do \
	  $(SIM_EXE) sim -f $< --top $(UNIT_LEAF_TOP) --seed $$seed 2>&1 | tee $(UNIT_LEAF_DIR)/poppy_$$seed.log; \
	  tail -n 20 $(UNIT_LEAF_DIR)/poppy_$$seed.log | grep -q '^BENCH PASS' || exit 1; \
	done

unit-leaf-verilator: $(UNIT_LEAF_DIR)/files.f
	$(VERILATOR_EXE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module $(UNIT_LEAF_TOP) -f $< -Mdir $(UNIT_LEAF_DIR)/verilator > $(UNIT_LEAF_DIR)/verilator_build.log 2>&1
	set -o pipefail; $(UNIT_LEAF_DIR)/verilator/V$(UNIT_LEAF_TOP) 2>&1 | tee $(UNIT_LEAF_DIR)/verilator.log
	grep -q '^BENCH PASS' $(UNIT_LEAF_DIR)/verilator.log
