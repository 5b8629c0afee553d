# ============================================================================
# mutant_tests.mk
# Bench runs that must fail on a mutated RTL copy
# ============================================================================

MUTANT_BENCH_DIR := $(BUILD)/mutant_bench

.PHONY: mutant-bench

# ------------------------------------------------------------------ mutants and their runs
# release_mask_bit5_set is mutant 23 of sign-off's draw. It drops the waiting
# record of slot 5 whenever another slot's record is released, which the
# errors run shows with its walks that end close together.
mutant-bench: mutant-bench-release_mask_bit5_set

mutant-bench-release_mask_bit5_set: MUTANT_RUN := errors

# use_count_bit0_set is mutant 109 of the control draw. It holds bit 0 of every
# value loaded into the use count of slot 13 at 1, so that count steps by two
# and repeats after 128 opens, which the reuse run's read across 128 opens of
# its slot shows.
mutant-bench: mutant-bench-use_count_bit0_set

mutant-bench-use_count_bit0_set: MUTANT_RUN := reuse

# ------------------------------------------------------------------ mutated bench
# The RTL is copied with one mutation applied, and the bench is built from the
# copy in place of rtl/, so the checkout itself is never changed.
.PRECIOUS: $(MUTANT_BENCH_DIR)/%/obj/bench

$(MUTANT_BENCH_DIR)/%/obj/bench: $(BENCH_DIR)/files.f $(BENCH_SOURCES) tools/mutate.py
	python3 tools/mutate.py $* $(MUTANT_BENCH_DIR)/$*/rtl $(BENCH_RTL)
	sed 's#^rtl/#$(MUTANT_BENCH_DIR)/$*/rtl/#' $(BENCH_DIR)/files.f > $(MUTANT_BENCH_DIR)/$*/files.f
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	  --Mdir $(MUTANT_BENCH_DIR)/$*/obj -o bench -f $(MUTANT_BENCH_DIR)/$*/files.f \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > $(MUTANT_BENCH_DIR)/$*/build.log 2>&1 \
	  || (tail -n 30 $(MUTANT_BENCH_DIR)/$*/build.log; exit 1)

# ------------------------------------------------------------------ expected failure
# The run takes its plusargs from design.json and is judged as sign-off judges
# a bench run. The target passes only when that run fails.
mutant-bench-%: $(MUTANT_BENCH_DIR)/%/obj/bench $(BENCH_DIR)/runs.txt
	@args=$$(grep -m 1 -- '+test=$(MUTANT_RUN) ' $(BENCH_DIR)/runs.txt); \
	test -n "$$args" || { echo "no run +test=$(MUTANT_RUN) in design.json"; exit 1; }; \
	log=$(MUTANT_BENCH_DIR)/$*/$(MUTANT_RUN).log; \
	$(MUTANT_BENCH_DIR)/$*/obj/bench +verilator+seed+1 $$args > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	   && ! grep -q 'BENCH FAIL' $$log; then \
	  printf 'FAIL  %s passes on mutant %s, which it must catch  %s\n' "$$args" "$*" "$$log"; exit 1; \
	fi; \
	printf 'pass  %s fails on mutant %s (exit %d)\n' "$$args" "$*" "$$status"; \
	grep -m 3 'BENCH FAIL' $$log | sed 's/^/      /'
