# ============================================================================
# unit_ring.mk
# Register ring unit bench in poppy and Verilator
# ============================================================================

UNIT_RING_DIR   := $(BUILD)/unit_ring
UNIT_RING_TOP   := plb_ring_tb
UNIT_RING_FILES := rtl/plb_pkg.sv rtl/plb_sync.sv rtl/plb_reset_sync.sv rtl/plb_clock_gate.sv \
                   rtl/plb_regs.sv rtl/plb_ring_node.sv tb/unit/plb_ring_tb.sv
VERILATOR_EXE   ?= verilator

.PHONY: unit-ring unit-ring-poppy unit-ring-verilator kit-cells
unit-ring: unit-ring-poppy unit-ring-verilator

# ------------------------------------------------------------------ kit cell models
# The RTL instantiates the LVT clock gate, but the platform ships cell Verilog
# for RVT only. The RVT model is copied under the LVT name into the build
# folder at run time, so nothing of the kit enters the repository.
KIT_CELL_SOURCE := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_CELL_MODEL  := $(UNIT_RING_DIR)/kit_cells.v

kit-cells: $(KIT_CELL_MODEL)

$(KIT_CELL_MODEL): $(KIT_CELL_SOURCE)
	mkdir -p $(@D)
	{ \
	  awk '/^primitive altos_latch /{keep=1} keep{print} keep&&/^endprimitive/{exit}' $<; \
	  awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' $< | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'; \
	} > $@.tmp
	grep -q '^module ICGx1_ASAP7_75t_L' $@.tmp
	test $$(grep -c '^primitive altos_latch ' $@.tmp) -eq 1
	mv $@.tmp $@

# ------------------------------------------------------------------ unit bench
$(UNIT_RING_DIR)/files.f: $(UNIT_RING_FILES) $(KIT_CELL_MODEL)
	mkdir -p $(@D)
	printf '$(ROOT)/%s\n' $(UNIT_RING_FILES) $(KIT_CELL_MODEL) > $@

# The second run starts every flop of the units from a random value.
UNIT_RING_MODULES := plb_regs plb_ring_node plb_sync plb_reset_sync

unit-ring-poppy: $(UNIT_RING_DIR)/files.f
	set -o pipefail; $(SIM_EXE) sim -f $< --top $(UNIT_RING_TOP) --seed 1 2>&1 | tee $(UNIT_RING_DIR)/poppy.log
	tail -n 20 $(UNIT_RING_DIR)/poppy.log | grep -q '^BENCH PASS'
	set -o pipefail; $(SIM_EXE) sim -f $< --top $(UNIT_RING_TOP) --seed 2 --two-state=random:2 \
	  $(addprefix --two-state-module ,$(UNIT_RING_MODULES)) 2>&1 | tee $(UNIT_RING_DIR)/poppy_random.log
	tail -n 20 $(UNIT_RING_DIR)/poppy_random.log | grep -q '^BENCH PASS'

unit-ring-verilator: $(UNIT_RING_DIR)/files.f
	$(VERILATOR_EXE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module $(UNIT_RING_TOP) -f $< -Mdir $(UNIT_RING_DIR)/verilator > $(UNIT_RING_DIR)/verilator_build.log 2>&1
	set -o pipefail; $(UNIT_RING_DIR)/verilator/V$(UNIT_RING_TOP) 2>&1 | tee $(UNIT_RING_DIR)/verilator.log
	grep -q '^BENCH PASS' $(UNIT_RING_DIR)/verilator.log
