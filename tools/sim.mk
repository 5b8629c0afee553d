# ============================================================================
# sim.mk
# Top-level testbench runs in both simulators
# ============================================================================

# The design description and output folder may be given on the command line,
# so the same rules run a copy of the sources.
BENCH_DESIGN  ?= design.json
BENCH_DIR     ?= $(BUILD)/bench
BENCH_TOP     := oxbow_plb_tb
BENCH_JSON    = python3 -c "import json, sys; print('\n'.join(json.load(open('$(BENCH_DESIGN)'))$(1)))"
BENCH_RTL     := $(shell $(call BENCH_JSON,['files']))
BENCH_TB      := $(shell $(call BENCH_JSON,['bench']['files']))
BENCH_MODELS  := $(sort $(wildcard tb/models/*.sv))
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)

.PHONY: bench bench-verilator

# The bench's own summary of a run: its checked counts and the run's own lines.
BENCH_CHECKED = grep -E "^(checked|$$(echo "$(1)" | sed -n 's/.*+test=\([a-z_]*\).*/\1/p')): " $(2) | sed 's/^/      /'

# ------------------------------------------------------------------ lists
# Runs are read from the design description, so both simulators and sign-off run the same set.
# The clock-gate cell model comes from the ring unit bench's kit-cells rule.
$(BENCH_DIR)/files.f: $(BENCH_DESIGN) $(BENCH_SOURCES) kit-cells
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(KIT_CELL_MODEL) $(BENCH_SOURCES) > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(BENCH_DIR)/runs.txt: $(BENCH_DESIGN)
	mkdir -p $(BENCH_DIR)
	$(call BENCH_JSON,['bench']['plusargs']) > $@

# ------------------------------------------------------------------ team simulator
bench: $(BENCH_DIR)/files.f $(BENCH_DIR)/runs.txt
	mkdir -p $(BENCH_DIR)/poppy
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/+test=//; s/ +seed=/_/; s/ +period_ns=.*//; s/[^A-Za-z0-9_]/_/g'); \
	  seed=$$(echo "$$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  log=$(BENCH_DIR)/poppy/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_EXE) sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --seed $${seed:-1} --threads 1 \
	    $$args > $$log 2>&1; status=$$?; \
	  took=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'pass  %-34s %6.1f s\n' "$$args" "$$took"; \
	  else \
	    printf 'FAIL  %-34s %6.1f s  %s\n' "$$args" "$$took" "$$log"; failed=$$((failed + 1)); \
	  fi; \
	  $(call BENCH_CHECKED,$$args,$$log); \
	done < $(BENCH_DIR)/runs.txt; \
	test $$failed -eq 0

# ------------------------------------------------------------------ Verilator
# $(call BENCH_VERILATE,FILE_LIST,OBJECT_DIR,LOG) builds the bench binary OBJECT_DIR/bench.
BENCH_VERILATE = verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	  --Mdir $(2) -o bench -f $(1) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > $(3) 2>&1 \
	  || (tail -n 30 $(3); exit 1)

$(BENCH_DIR)/verilator/obj/bench: $(BENCH_DIR)/files.f $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/verilator
	$(call BENCH_VERILATE,$(BENCH_DIR)/files.f,$(BENCH_DIR)/verilator/obj,$(BENCH_DIR)/verilator/build.log)

bench-verilator: $(BENCH_DIR)/verilator/obj/bench $(BENCH_DIR)/runs.txt
	@failed=0; total=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/+test=//; s/ +seed=/_/; s/ +period_ns=.*//; s/[^A-Za-z0-9_]/_/g'); \
	  log=$(BENCH_DIR)/verilator/$$name.log; \
	  $(BENCH_DIR)/verilator/obj/bench +verilator+seed+1 $$args > $$log 2>&1; status=$$?; \
	  took=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); took=$${took:-0}; \
	  total=$$(echo "$$total + $$took" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'pass  %-34s %6.1f s\n' "$$args" "$$took"; \
	  else \
	    printf 'FAIL  %-34s %6.1f s  %s\n' "$$args" "$$took" "$$log"; failed=$$((failed + 1)); \
	  fi; \
	  $(call BENCH_CHECKED,$$args,$$log); \
	done < $(BENCH_DIR)/runs.txt; \
	printf 'total %.1f s of processor time\n' "$$total"; \
	test $$failed -eq 0
