# ============================================================================
# bench_checks.mk
# Bench runs that must fail on a bad input
# ============================================================================

BENCH_CHECK_DIR := $(BUILD)/bench_checks
BENCH_RUN_OF     = $(shell python3 -c "import json; print([a for a in json.load(open('design.json'))['bench']['plusargs'] if a.startswith('+test=$(1) ')][0])")

# A failing run must end in BENCH FAIL, never in BENCH PASS, and show the
# expected failed check.
BENCH_MUST_FAIL = grep -q '^BENCH FAIL:' $(1) && ! grep -qx 'BENCH PASS' $(1) && grep -Eq '$(2)' $(1) \
	|| (echo "$(1) does not fail with '$(2)'"; exit 1)

.PHONY: bench-checks bench-phase-fail bench-large-page-fail

bench-checks: bench-phase-fail bench-large-page-fail

# ------------------------------------------------------------------ fixed phase
# The ring run at exactly eight core periods keeps every ring edge at one
# phase, so its phase sweep must leave bins empty.
PHASE_FAIL_ARGS = $(subst +ring_period_ps=9871,+ring_period_ps=8000,$(call BENCH_RUN_OF,ring))

bench-phase-fail: $(BENCH_DIR)/verilator/obj/bench
	mkdir -p $(BENCH_CHECK_DIR)
	echo "$(PHASE_FAIL_ARGS)" | grep -q 'ring_period_ps=8000 +phase_sweep'
	-$< +verilator+seed+1 $(PHASE_FAIL_ARGS) > $(BENCH_CHECK_DIR)/phase_fail.log 2>&1
	@$(call BENCH_MUST_FAIL,$(BENCH_CHECK_DIR)/phase_fail.log,stayed empty)
	test -z "$$(grep '^BENCH FAIL \[' $(BENCH_CHECK_DIR)/phase_fail.log | grep -v 'stayed empty')"
	grep -E '^phase|^ring to core|^core to ring|^BENCH FAIL' $(BENCH_CHECK_DIR)/phase_fail.log | head -n 8
	@echo "bench-phase-fail: the fixed-phase run failed its sweep check"

# ------------------------------------------------------------------ large pages
# A copy of the walker whose directory fault leaves out bit 7 must fail the
# errors run. The RTL itself is never changed.
LARGE_PAGE_DIR := $(BENCH_CHECK_DIR)/large_page

$(LARGE_PAGE_DIR)/files.f: $(BENCH_DIR)/files.f rtl/plb_walker.sv
	rm -rf $(LARGE_PAGE_DIR)/rtl
	mkdir -p $(LARGE_PAGE_DIR)/rtl
	sed 's/^\(  assign dir_fault = dir_error | ~dir_entry\[0\]\) | dir_entry\[7\];/\1;/' rtl/plb_walker.sv \
	  > $(LARGE_PAGE_DIR)/rtl/plb_walker.sv
	test "$$(diff rtl/plb_walker.sv $(LARGE_PAGE_DIR)/rtl/plb_walker.sv | grep -c '^[<>]')" = 2
	sed 's#^rtl/plb_walker.sv$$#$(LARGE_PAGE_DIR)/rtl/plb_walker.sv#' $(BENCH_DIR)/files.f > $@
	grep -qx '$(LARGE_PAGE_DIR)/rtl/plb_walker.sv' $@

$(LARGE_PAGE_DIR)/obj/bench: $(LARGE_PAGE_DIR)/files.f $(BENCH_SOURCES)
	$(call BENCH_VERILATE,$(LARGE_PAGE_DIR)/files.f,$(LARGE_PAGE_DIR)/obj,$(LARGE_PAGE_DIR)/build.log)

bench-large-page-fail: $(LARGE_PAGE_DIR)/obj/bench
	-$< +verilator+seed+1 $(call BENCH_RUN_OF,errors) > $(LARGE_PAGE_DIR)/errors.log 2>&1
	@$(call BENCH_MUST_FAIL,$(LARGE_PAGE_DIR)/errors.log,status differs: .* expected .* code 5 )
	grep -E '^BENCH FAIL|^errors: ' $(LARGE_PAGE_DIR)/errors.log | head -n 8
	@echo "bench-large-page-fail: the errors run failed on the walker without the large-page term"

# ------------------------------------------------------------------ release 2.1 read check
# The read-path unit bench on a copy with release 2.1's read check, made with
# the sign-off fault patch, must fail on exactly the reads held across a
# multiple of 256 opens.
UNIT_READ_BAD_DIR := $(BENCH_CHECK_DIR)/check_2_1

.PHONY: unit-read-bad

$(UNIT_READ_BAD_DIR)/rtl/.patched: $(wildcard rtl/*.sv) tests/faults/scoreboard_2_1.patch
	rm -rf $(UNIT_READ_BAD_DIR)
	mkdir -p $(UNIT_READ_BAD_DIR)
	cp -r rtl $(UNIT_READ_BAD_DIR)/
	patch -d $(UNIT_READ_BAD_DIR) -p1 --batch --fuzz=0 --no-backup-if-mismatch < tests/faults/scoreboard_2_1.patch
	touch $@

unit-read-bad: $(UNIT_READ_BAD_DIR)/rtl/.patched
	$(MAKE) --no-print-directory unit-read-fails UNIT_READ_RTL=$(UNIT_READ_BAD_DIR)/rtl UNIT_READ_DIR=$(UNIT_READ_BAD_DIR)/unit_read
