# ============================================================================
# burst_gaps.mk
# Poppy runs of the burst-gap probe (runs/burst_gaps/burst_gaps_tb.sv)
# ============================================================================

# The probe measures the idle cycles between list bursts for the record
# runs/burst_gaps.rst. It is not part of make test. A run passes only if
# Poppy exits 0, the probe printed its END line and no lost cycle was left
# unclassified; burst-gaps-bad must see unclassified lost cycles on a copy
# of rtl/ that starts no burst behind a last beat of the AR queue.
BURST_GAPS_RTL     ?= rtl
BURST_GAPS_DIR     ?= $(BUILD)/burst_gaps
BURST_GAPS_BENCH   := runs/burst_gaps/burst_gaps_tb.sv
BURST_GAPS_FILES    = $(BURST_GAPS_RTL)/plb_pkg.sv $(BURST_GAPS_RTL)/plb_clock_gate.sv \
                      $(BURST_GAPS_RTL)/plb_sram_256x128.sv tb/models/fakeram_256x128.sv \
                      $(BURST_GAPS_RTL)/plb_list_mem.sv $(BURST_GAPS_RTL)/plb_scoreboard.sv \
                      $(BURST_GAPS_RTL)/plb_inbound.sv $(BURST_GAPS_BENCH)
BURST_GAPS_RUNS    := mode0_seed1 mode2_seed1 mode3_seed1 mode4_seed1 mode5_seed1 mode6_seed1 \
                      mode1_seed1 mode1_seed2 mode1_seed3 mode1_seed4
BURST_GAPS_TIMEOUT ?= 1500

.PHONY: burst-gaps burst-gaps-bad

# $(1): output folder, $(2): mode, $(3): seed
define burst_gaps_run
	mkdir -p $(1)
	printf '%s\n' $(abspath $(KIT_CELL_MODEL) $(BURST_GAPS_FILES)) > $(1)/files.f
	cd $(1) && timeout $(BURST_GAPS_TIMEOUT) $(SIM_EXE) sim -f files.f --top burst_gaps_tb --seed $(3) --threads 1 \
	  +mode=$(2) +episodes=4 > mode$(2)_seed$(3).log 2>&1 \
	  || { tail -20 $(1)/mode$(2)_seed$(3).log; echo "burst-gaps: mode $(2) seed $(3) failed"; exit 1; }
	grep -qx 'burst gaps: END' $(1)/mode$(2)_seed$(3).log || { echo "burst-gaps: mode $(2) seed $(3) has no END line"; exit 1; }
endef

$(BURST_GAPS_DIR)/mode%.log: $(BURST_GAPS_FILES) $(KIT_CELL_MODEL)
	$(call burst_gaps_run,$(BURST_GAPS_DIR)/run_mode$*,$(firstword $(subst _seed, ,$*)),$(lastword $(subst _seed, ,$*)))
	cp $(BURST_GAPS_DIR)/run_mode$*/mode$*.log $@

burst-gaps: $(foreach r,$(BURST_GAPS_RUNS),$(BURST_GAPS_DIR)/$(r).log)
	grep -h -E '^(CASE|burst gaps:)' $^ > $(BURST_GAPS_DIR)/summary.txt
	awk '$$1 == "burst" && $$3 == "unclassified" && $$4 + 0 > 0 { print "burst-gaps: " FILENAME ": " $$4 " unclassified lost cycles"; bad = 1 } \
	  END { exit bad }' $^
	@echo "burst-gaps: $(words $^) runs, every lost cycle classified ($(BURST_GAPS_DIR)/summary.txt)"

BURST_GAPS_BAD_DIR := $(BUILD)/burst_gaps_bad

$(BURST_GAPS_BAD_DIR)/rtl/.patched: $(wildcard rtl/*.sv) runs/burst_gaps/no_next_start.patch
	rm -rf $(BURST_GAPS_BAD_DIR)
	mkdir -p $(BURST_GAPS_BAD_DIR)
	cp -r rtl $(BURST_GAPS_BAD_DIR)/
	patch -d $(BURST_GAPS_BAD_DIR) -p1 --batch --fuzz=0 --no-backup-if-mismatch < runs/burst_gaps/no_next_start.patch
	touch $@

burst-gaps-bad: BURST_GAPS_RTL = $(BURST_GAPS_BAD_DIR)/rtl
burst-gaps-bad: $(BURST_GAPS_BAD_DIR)/rtl/.patched $(KIT_CELL_MODEL)
	$(call burst_gaps_run,$(BURST_GAPS_BAD_DIR)/run,1,1)
	awk '$$1 == "burst" && $$3 == "unclassified" { seen = 1; n = $$4 + 0 } \
	  END { if (!seen) { print "burst-gaps-bad: no unclassified line"; exit 1 } \
	        if (n == 0) { print "burst-gaps-bad: the patched copy left no lost cycle unclassified"; exit 1 } \
	        print "burst-gaps-bad: " n " unclassified lost cycles on the patched copy" }' $(BURST_GAPS_BAD_DIR)/run/mode1_seed1.log
