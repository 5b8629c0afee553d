# ============================================================================
# unit_walker.mk
# Unit bench of intake, walker and walk cache
# ============================================================================

UNIT_WALKER_DIR   := $(BUILD)/unit_walker
UNIT_WALKER_SEED  ?= 1
UNIT_WALKER_FILES := rtl/plb_pkg.sv \
                     rtl/plb_clock_gate.sv \
                     rtl/plb_sram_128x64.sv \
                     tb/models/fakeram7_128x64.sv \
                     rtl/plb_intake.sv \
                     rtl/plb_walker.sv \
                     rtl/plb_walk_cache.sv \
                     tb/unit/plb_walker_tb.sv

.PHONY: unit-walker unit-walker-sim unit-walker-random unit-walker-verilator
unit-walker: unit-walker-sim unit-walker-random unit-walker-verilator

# The clock-gate cell model comes from the ring unit bench's kit-cells rule.
unit-walker-sim: $(KIT_CELL_MODEL)
	mkdir -p $(UNIT_WALKER_DIR)
	printf '%s\n' $(abspath $(KIT_CELL_MODEL) $(UNIT_WALKER_FILES)) > $(UNIT_WALKER_DIR)/files.f
	cd $(UNIT_WALKER_DIR) && $(SIM_EXE) sim -f files.f --top plb_walker_tb --seed $(UNIT_WALKER_SEED)

# The second run starts every flop of the three units from a random value.
unit-walker-random: unit-walker-sim
	cd $(UNIT_WALKER_DIR) && $(SIM_EXE) sim -f files.f --top plb_walker_tb --seed $(UNIT_WALKER_SEED) \
	  --two-state=random:$(UNIT_WALKER_SEED) --two-state-module plb_intake \
	  --two-state-module plb_walker --two-state-module plb_walk_cache

unit-walker-verilator: $(KIT_CELL_MODEL)
	mkdir -p $(UNIT_WALKER_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module plb_walker_tb --Mdir $(abspath $(UNIT_WALKER_DIR))/verilator_obj \
	  -o plb_walker_tb $(abspath $(KIT_CELL_MODEL) $(UNIT_WALKER_FILES))
	$(UNIT_WALKER_DIR)/verilator_obj/plb_walker_tb +verilator+seed+$(UNIT_WALKER_SEED)
