# ============================================================================
# unit_read.mk
# Unit bench of list memory, scoreboard and inbound
# ============================================================================

UNIT_READ_DIR   := $(BUILD)/unit_read
UNIT_READ_SEED  ?= 1
UNIT_READ_FILES := rtl/plb_pkg.sv \
                   rtl/plb_clock_gate.sv \
                   rtl/plb_sram_256x128.sv \
                   tb/models/fakeram_256x128.sv \
                   rtl/plb_list_mem.sv \
                   rtl/plb_scoreboard.sv \
                   rtl/plb_inbound.sv \
                   tb/unit/plb_read_path_tb.sv

.PHONY: unit-read unit-read-sim unit-read-random unit-read-verilator
unit-read: unit-read-sim unit-read-random unit-read-verilator

# A run passes only on the bench's PASS line, so a crash or a hang fails.
define unit_read_check
	grep -E '^read (path|_first)|^read_first' $(UNIT_READ_DIR)/$(1).log; \
	grep -qx 'read path: PASS' $(UNIT_READ_DIR)/$(1).log || { echo "unit-read: $(1) FAILED, see $(UNIT_READ_DIR)/$(1).log"; exit 1; }
endef

# The clock-gate cell model comes from the ring unit bench's kit-cells rule.
unit-read-sim: $(KIT_CELL_MODEL)
	mkdir -p $(UNIT_READ_DIR)
	printf '%s\n' $(abspath $(KIT_CELL_MODEL) $(UNIT_READ_FILES)) > $(UNIT_READ_DIR)/files.f
	cd $(UNIT_READ_DIR) && $(SIM_EXE) sim -f files.f --top plb_read_path_tb --seed $(UNIT_READ_SEED) > sim.log 2>&1 || { tail -20 sim.log; exit 1; }
	@$(call unit_read_check,sim)

# The second run starts every flop of the three units from a random value.
unit-read-random: unit-read-sim
	cd $(UNIT_READ_DIR) && $(SIM_EXE) sim -f files.f --top plb_read_path_tb --seed $(UNIT_READ_SEED) \
	  --two-state=random:$(UNIT_READ_SEED) --two-state-module plb_list_mem \
	  --two-state-module plb_scoreboard --two-state-module plb_inbound > random.log 2>&1 || { tail -20 random.log; exit 1; }
	@$(call unit_read_check,random)

unit-read-verilator: $(KIT_CELL_MODEL)
	mkdir -p $(UNIT_READ_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module plb_read_path_tb --Mdir $(abspath $(UNIT_READ_DIR))/verilator_obj \
	  -o plb_read_path_tb $(abspath $(KIT_CELL_MODEL) $(UNIT_READ_FILES)) > $(UNIT_READ_DIR)/verilator_build.log 2>&1 || { tail -20 $(UNIT_READ_DIR)/verilator_build.log; exit 1; }
	$(UNIT_READ_DIR)/verilator_obj/plb_read_path_tb +verilator+seed+$(UNIT_READ_SEED) > $(UNIT_READ_DIR)/verilator.log 2>&1 || { tail -20 $(UNIT_READ_DIR)/verilator.log; exit 1; }
	@$(call unit_read_check,verilator)
