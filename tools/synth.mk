# ============================================================================
# synth.mk
# gatesyn synthesis rules of the block
# ============================================================================

SYNTH_DIR        := $(BUILD)/synth
SYNTH_NETLIST    := $(SYNTH_DIR)/oxbow_plb.v
SYNTH_PLATFORM   := $(BUILD)/platform/asap7_m7.mk
SYNTH_SOURCES    := $(wildcard rtl/*.sv) $(wildcard constraints/*.sdc) tools/synth.tcl
SYNTH_SLVT_LIMIT := 25

.PHONY: synth

synth: $(SYNTH_NETLIST)

# The platform copy must exist first: its Liberty and LEF are read from there.
$(SYNTH_NETLIST): $(SYNTH_SOURCES) | $(SYNTH_PLATFORM)
	rm -rf $(SYNTH_DIR)/rtl
	mkdir -p $(SYNTH_DIR)/rtl
	cp rtl/*.sv $(SYNTH_DIR)/rtl/
	$(SYNTH_EXE) --run-record $(SYNTH_DIR)/run_record.txt tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/vt_mix.rpt
	awk '$$1 == "SL" && $$3 + 0 > $(SYNTH_SLVT_LIMIT) { print "synth: SLVT share " $$3 " is over $(SYNTH_SLVT_LIMIT)%"; bad = 1 } END { exit bad }' $(SYNTH_DIR)/vt_mix.rpt
