# ============================================================================
# burst_gaps.mk
# Poppy runs of the burst-gap probe (runs/burst_gaps/burst_gaps_tb.sv)
# ============================================================================

# The probe measures the idle cycles between list bursts for the record
# runs/burst_gaps.rst. It is not part of make test. A run passes only if
# Poppy exits 0, the probe printed its END line, no lost cycle was left
# unclassified and no hold entry held again after a wake. burst-gaps-bad
# must see unclassified lost cycles on a copy of rtl/ that starts no burst
# behind a last beat of the AR queue, and woken_hold lost cycles on a copy
# that wakes held bursts on every line written to their slot.
BURST_GAPS_RTL     ?= rtl
BURST_GAPS_DIR     ?= $(BUILD)/burst_gaps
BURST_GAPS_BENCH   := runs/burst_gaps/burst_gaps_tb.sv
BURST_GAPS_FILES    = $(BURST_GAPS_RTL)/plb_pkg.sv $(BURST_GAPS_RTL)/plb_clock_gate.sv \
                      $(BURST_GAPS_RTL)/plb_sram_256x128.sv tb/models/fakeram_256x128.sv \
                      $(BURST_GAPS_RTL)/plb_list_mem.sv $(BURST_GAPS_RTL)/plb_scoreboard.sv \
                      $(BURST_GAPS_RTL)/plb_inbound.sv $(BURST_GAPS_BENCH)
BURST_GAPS_RUNS    := mode0_seed1 mode2_seed1 mode3_seed1 mode4_seed1 mode5_seed1 mode6_seed1 \
                      mode7_seed1 mode8_seed1 mode9_seed1 \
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
	grep -h -E '^(CASE|burst gaps:|holds:|entry path:|table full:|resume:)' $^ > $(BURST_GAPS_DIR)/summary.txt
	awk '$$1 == "burst" && $$3 == "unclassified" && $$4 + 0 > 0 { print "burst-gaps: " FILENAME ": " $$4 " unclassified lost cycles"; bad = 1 } \
	  $$1 == "holds:" && $$2 == "woken_hold" && $$3 + 0 > 0 { print "burst-gaps: " FILENAME ": " $$3 " holds after a wake with no older end"; bad = 1 } \
	  END { exit bad }' $^
	@echo "burst-gaps: $(words $^) runs, every lost cycle classified and no woken hold ($(BURST_GAPS_DIR)/summary.txt)"

BURST_GAPS_BAD_DIR  := $(BUILD)/burst_gaps_bad
BURST_GAPS_WAKE_DIR := $(BUILD)/burst_gaps_wake

# $(1): folder of the patched copy, $(2): patch
define burst_gaps_patch
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/
	patch -d $(1) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(2)
	touch $(1)/rtl/.patched
endef

# $(1): log, $(2): class that the patched copy must show
define burst_gaps_expect
	awk -v class=$(2) '$$1 == "burst" && $$3 == class { seen = 1; n = $$4 + 0 } \
	  END { if (!seen) { print "burst-gaps-bad: no " class " line"; exit 1 } \
	        if (n == 0) { print "burst-gaps-bad: the patched copy left no lost cycle " class; exit 1 } \
	        print "burst-gaps-bad: " n " " class " lost cycles on the patched copy" }' $(1)
endef

$(BURST_GAPS_BAD_DIR)/rtl/.patched: $(wildcard rtl/*.sv) runs/burst_gaps/no_next_start.patch
	$(call burst_gaps_patch,$(BURST_GAPS_BAD_DIR),runs/burst_gaps/no_next_start.patch)

$(BURST_GAPS_WAKE_DIR)/rtl/.patched: $(wildcard rtl/*.sv) runs/burst_gaps/wake_any_line.patch
	$(call burst_gaps_patch,$(BURST_GAPS_WAKE_DIR),runs/burst_gaps/wake_any_line.patch)

burst-gaps-bad: $(BURST_GAPS_BAD_DIR)/rtl/.patched $(BURST_GAPS_WAKE_DIR)/rtl/.patched $(KIT_CELL_MODEL)
	$(MAKE) --no-print-directory burst-gaps-bad-run BURST_GAPS_RTL=$(BURST_GAPS_BAD_DIR)/rtl BURST_GAPS_RUN_DIR=$(BURST_GAPS_BAD_DIR)/run
	$(call burst_gaps_expect,$(BURST_GAPS_BAD_DIR)/run/mode1_seed1.log,unclassified)
	$(MAKE) --no-print-directory burst-gaps-bad-run BURST_GAPS_RTL=$(BURST_GAPS_WAKE_DIR)/rtl BURST_GAPS_RUN_DIR=$(BURST_GAPS_WAKE_DIR)/run
	$(call burst_gaps_expect,$(BURST_GAPS_WAKE_DIR)/run/mode1_seed1.log,woken_hold)

.PHONY: burst-gaps-bad-run
burst-gaps-bad-run:
	$(call burst_gaps_run,$(BURST_GAPS_RUN_DIR),1,1)
