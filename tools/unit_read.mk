# ============================================================================
# unit_read.mk
# Unit bench of list memory, scoreboard and inbound
# ============================================================================

# The RTL folder, bench and output folder may be given on the command line,
# so the same rules run a copy of the sources.
UNIT_READ_RTL   ?= rtl
UNIT_READ_BENCH ?= tb/unit/plb_read_path_tb.sv
UNIT_READ_DIR   ?= $(BUILD)/unit_read
UNIT_READ_SEED  ?= 1
UNIT_READ_FILES := $(UNIT_READ_RTL)/plb_pkg.sv \
                   $(UNIT_READ_RTL)/plb_clock_gate.sv \
                   $(UNIT_READ_RTL)/plb_sram_256x128.sv \
                   tb/models/fakeram_256x128.sv \
                   $(UNIT_READ_RTL)/plb_list_mem.sv \
                   $(UNIT_READ_RTL)/plb_scoreboard.sv \
                   $(UNIT_READ_RTL)/plb_inbound.sv \
                   $(UNIT_READ_BENCH)

.PHONY: unit-read unit-read-sim unit-read-random unit-read-verilator unit-read-fails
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
	cd $(UNIT_READ_DIR) && $(SIM_EXE) sim -f files.f --top plb_read_path_tb --seed $(UNIT_READ_SEED) --threads $(THREADS) > sim.log 2>&1 || { tail -20 sim.log; exit 1; }
	@$(call unit_read_check,sim)

# The second run starts every flop of the three units from a random value.
unit-read-random: unit-read-sim
	cd $(UNIT_READ_DIR) && $(SIM_EXE) sim -f files.f --top plb_read_path_tb --seed $(UNIT_READ_SEED) --threads $(THREADS) \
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

# ------------------------------------------------------------------ run on a faulty RTL
# Passes only if the four-state run fails, every error is a read answered
# OKAY after a multiple of 256 opens of its slot, and each place where the
# wrap cases hold a read has such an error.
UNIT_READ_PLACES := 'issue stages' 'AR queue' 'AR queue shift' 'hold table' 'hold table allocation' \
                    'candidate' 'select from the candidate'

unit-read-fails: $(KIT_CELL_MODEL)
	mkdir -p $(UNIT_READ_DIR)
	printf '%s\n' $(abspath $(KIT_CELL_MODEL) $(UNIT_READ_FILES)) > $(UNIT_READ_DIR)/files.f
	-cd $(UNIT_READ_DIR) && $(SIM_EXE) sim -f files.f --top plb_read_path_tb --seed $(UNIT_READ_SEED) --threads $(THREADS) > sim.log 2>&1
	! grep -qx 'read path: PASS' $(UNIT_READ_DIR)/sim.log || { echo "unit-read-fails: the bench passed"; exit 1; }
	grep '^ERROR: ' $(UNIT_READ_DIR)/sim.log > $(UNIT_READ_DIR)/errors.txt || { echo "unit-read-fails: no error reported"; tail -20 $(UNIT_READ_DIR)/sim.log; exit 1; }
	awk 'match($$0, /rresp 0 after [0-9]+ opens since its AR handshake$$/) { split(substr($$0, RSTART), word, " "); if (word[4] % 256 == 0) next } \
	  { print "unit-read-fails: other error: " $$0; bad = 1 } END { exit bad }' $(UNIT_READ_DIR)/errors.txt
	sed -E 's/.*cycle [0-9]+: ([^:]*): .*/\1/' $(UNIT_READ_DIR)/errors.txt | uniq -c
	for place in $(UNIT_READ_PLACES); do \
	  grep -q "cycle [0-9]*: $$place, " $(UNIT_READ_DIR)/errors.txt || { echo "unit-read-fails: no failing read at $$place"; exit 1; }; \
	done
	@echo "unit-read-fails: $$(wc -l < $(UNIT_READ_DIR)/errors.txt) beats answered OKAY after 256 opens, at every place"
