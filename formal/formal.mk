# ============================================================================
# formal.mk
# Induction proofs of the use-count mutants
# ============================================================================

FORMAL_DIR    := $(BUILD)/formal
FORMAL_RTL    := plb_pkg.sv plb_reset_sync.sv plb_clock_gate.sv plb_scoreboard.sv plb_inbound.sv
FORMAL_MITER  := formal/clock_gate_box.sv formal/use_count_side.sv formal/use_count_miter.sv
FORMAL_SCRIPT := formal/mutate_scoreboard.py formal/clock_gate_enable.py formal/share_registers.py
FORMAL_LIMIT  ?= 1800
SBY           ?= sby
FORMAL_ABC    ?= yosys-abc
FORMAL_YOSYS  ?= yosys

# ------------------------------------------------------------------ RTL folders
# A job reads rtl/ and connects its wrap ports when its fifth word is wrap.
# The other jobs are those of release 2.1, whose RTL has no wrap flags; they
# read that release's units from commit 954a524 of this repository.
FORMAL_RTL_DIR ?= rtl
FORMAL_RTL_2_1 := $(FORMAL_DIR)/rtl_2_1

formal_eco = $(filter wrap,$(call formal_word,$(1),5))
formal_rtl = $(addprefix $(if $(call formal_eco,$(1)),$(FORMAL_RTL_DIR),$(FORMAL_RTL_2_1))/,$(FORMAL_RTL))
formal_defines = $(filter-out none,$(subst $(comma), ,$(call formal_word,$(1),2))) $(if $(call formal_eco,$(1)),WRAP_FLAGS)

$(addprefix $(FORMAL_RTL_2_1)/,$(FORMAL_RTL)): $(FORMAL_RTL_2_1)/%:
	mkdir -p $(@D)
	git -C $(ROOT) show 954a524:rtl/$* > $@

# ------------------------------------------------------------------ jobs
# Each job is mutation, defines, proof kind, expected status and, for the
# jobs on rtl/, the word wrap. A prove job is k-induction of the
# miter and its invariants and must pass; a search job is a bounded search
# of the same miter for a failing assertion and must find one, except
# reuse_98 and reuse_109_eco, which must find none. An induct job is the
# same k-induction with a bounded search as base case and ABC's induction
# as step. prove_109_rtl is that of mutant 109 on release 2.1, where the
# mutant is not equivalent: its base case passes and its induction step
# must fail, which leaves the status UNKNOWN. prove_109_scan leaves scan_en
# free, under which the RTL model overwrites a hold entry's key under a
# stale wrap flag, and must fail its induction step too.
FORMAL_JOB_prove_98            := signoff_98 none prove PASS
FORMAL_JOB_prove_unreset       := use_count_unreset none prove PASS
FORMAL_JOB_prove_reset_odd     := use_count_reset_odd none prove PASS
FORMAL_JOB_search_109          := signoff_109 none search FAIL
FORMAL_JOB_search_no_increment := use_count_no_increment none search FAIL
FORMAL_JOB_claim_no_increment  := use_count_no_increment CLAIM_ONLY search FAIL
FORMAL_JOB_wrong_offset_98     := signoff_98 WRONG_OFFSET search FAIL
FORMAL_JOB_reuse_109           := signoff_109 CLAIM_ONLY,REUSE_SEQUENCE reuse FAIL
FORMAL_JOB_reuse_98            := signoff_98 CLAIM_ONLY,REUSE_SEQUENCE reuse PASS
FORMAL_JOB_prove_109_eco       := signoff_109 INVARIANT_109,SCAN_OFF induct PASS wrap
FORMAL_JOB_prove_109_rtl       := signoff_109 INVARIANT_109,SCAN_OFF induct UNKNOWN
FORMAL_JOB_prove_109_scan      := signoff_109 INVARIANT_109 induct UNKNOWN wrap
FORMAL_JOB_wrong_109_eco       := signoff_109 INVARIANT_109,SCAN_OFF,WRONG_109 search FAIL wrap
FORMAL_JOB_reuse_109_eco       := signoff_109 INVARIANT_109,REUSE_SEQUENCE reuse PASS wrap
FORMAL_JOB_reuse_109_rtl       := signoff_109 INVARIANT_109,REUSE_SEQUENCE reuse FAIL

FORMAL_JOBS := prove_98 prove_unreset prove_reset_odd search_109 search_no_increment claim_no_increment \
               wrong_offset_98 reuse_109 reuse_98 prove_109_eco prove_109_rtl prove_109_scan wrong_109_eco \
               reuse_109_eco reuse_109_rtl

# Induction depth in cycles, and the depths of the searches. The reuse
# sequence checks its burst at cycle 174.
FORMAL_PROVE_DEPTH  := 1
FORMAL_INDUCT_DEPTH := 2
FORMAL_SEARCH_DEPTH := 24
FORMAL_REUSE_DEPTH  := 200

formal_word = $(word $(2),$(FORMAL_JOB_$(1)))
comma       := ,

.PHONY: formal-use-count formal-summary formal-gate-lemma $(addprefix formal-job-,$(FORMAL_JOBS))

formal-use-count: formal-gate-lemma $(addprefix formal-job-,$(FORMAL_JOBS))
	@$(MAKE) --no-print-directory formal-summary

# ------------------------------------------------------------------ miter of one job
# The scoreboard copy carries the mutation and its own module name. The
# flattened miter then has its clock gates turned into flop enables and the
# equal registers of the mutant shared with the original's.
.SECONDEXPANSION:
$(FORMAL_DIR)/%/miter.json: $$(call formal_rtl,$$*) $(FORMAL_MITER) $(FORMAL_SCRIPT) formal/formal.mk
	rm -rf $(FORMAL_DIR)/$*
	mkdir -p $(FORMAL_DIR)/$*
	python3 formal/mutate_scoreboard.py $(call formal_word,$*,1) $(filter %/plb_scoreboard.sv,$(call formal_rtl,$*)) \
	  $(FORMAL_DIR)/$*/scoreboard_mutant.sv > $(FORMAL_DIR)/$*/mutate.log
	$(FORMAL_YOSYS) -q -l $(FORMAL_DIR)/$*/read.log -p "read_slang \
	  $(addprefix -D ,$(call formal_defines,$*)) \
	  $(call formal_rtl,$*) $(FORMAL_DIR)/$*/scoreboard_mutant.sv $(FORMAL_MITER) --top use_count_miter; \
	  hierarchy -top use_count_miter; proc; opt_clean; memory_map; opt_clean; \
	  write_json $(FORMAL_DIR)/$*/read.json" > /dev/null
	python3 formal/clock_gate_enable.py $(FORMAL_DIR)/$*/read.json $(FORMAL_DIR)/$*/gated.json --top use_count_miter
	python3 formal/share_registers.py $(FORMAL_DIR)/$*/gated.json $@ --top use_count_miter \
	  $(if $(call formal_eco,$*),--wrap-flags)

# ------------------------------------------------------------------ one job
# The solver's status file is the result; a time-out or an error leaves
# another word there and fails the job whatever it was expected to give.
$(addprefix formal-job-,$(FORMAL_JOBS)): formal-job-%: $(FORMAL_DIR)/%/miter.json
	kind=$(call formal_word,$*,3); \
	case $$kind in \
	  prove)  mode=prove; engine="smtbmc yices"; depth=$(FORMAL_PROVE_DEPTH) ;; \
	  induct) mode=bmc; engine="abc bmc3"; depth=$(FORMAL_INDUCT_DEPTH) ;; \
	  search) mode=bmc; engine="abc bmc3"; depth=$(FORMAL_SEARCH_DEPTH) ;; \
	  reuse)  mode=bmc; engine="abc bmc3"; depth=$(FORMAL_REUSE_DEPTH) ;; \
	esac; \
	sed -e "s/@MODE@/$$mode/" -e "s/@ENGINE@/$$engine/" -e "s/@DEPTH@/$$depth/" -e "s/@LIMIT@/$(FORMAL_LIMIT)/" \
	  formal/use_count.sby > $(FORMAL_DIR)/$*/job.sby
	cd $(FORMAL_DIR)/$* && rm -rf job verdict induct.log induct_wall.txt && \
	  { /usr/bin/time -f '%e' -o wall.txt $(SBY) -f job.sby > job.log 2>&1; true; }
	cd $(FORMAL_DIR)/$* && status=$$(cut -d' ' -f1 job/status 2>/dev/null); \
	  if [ $(call formal_word,$*,3) = induct ] && [ "$$status" = PASS ]; then \
	    { /usr/bin/time -f '%e' -o induct_wall.txt timeout $(FORMAL_LIMIT) $(FORMAL_ABC) -c \
	        "read_aiger job/model/design_aiger.aig; fold; strash; orpos; ind -F $(FORMAL_INDUCT_DEPTH) -v" \
	        > induct.log 2>&1; true; }; \
	    if grep -q "^Networks are equivalent" induct.log; then status=PASS; \
	    elif grep -q "^Networks are UNDECIDED" induct.log; then status=UNKNOWN; \
	    elif grep -q "Command exited with non-zero status 124" induct_wall.txt; then status=TIMEOUT; \
	    else status=ERROR; fi; \
	  fi; \
	  echo "$${status:-none}" > verdict
	@echo "$*: $$(cat $(FORMAL_DIR)/$*/verdict), expected $(call formal_word,$*,4)," \
	   "$$(tail -1 $(FORMAL_DIR)/$*/wall.txt) s$$(test -f $(FORMAL_DIR)/$*/induct_wall.txt && \
	   echo " + induction $$(tail -1 $(FORMAL_DIR)/$*/induct_wall.txt) s")"; \
	 grep -E "Assert failed|failed assertion" $(FORMAL_DIR)/$*/job.log | head -3 | cut -c1-200 || true

# ------------------------------------------------------------------ clock gate lemma
# The enable that clock_gate_enable.py puts in place of each gate is proved
# against the gate's latch behaviour, and a flop that ignores SE must fail.
formal-gate-lemma: formal/clock_gate_cell.sv formal/clock_gate_lemma.sv formal/clock_gate_lemma.sby
	mkdir -p $(FORMAL_DIR)
	rm -rf $(FORMAL_DIR)/gate_lemma_*
	for task in right wrong; do \
	  $(SBY) -f formal/clock_gate_lemma.sby -d $(FORMAL_DIR)/gate_lemma_$$task $$task \
	    > $(FORMAL_DIR)/gate_lemma_$$task.log 2>&1; \
	done; true
	@for task in right wrong; do \
	  echo "gate_lemma_$$task: $$(cut -d' ' -f1 $(FORMAL_DIR)/gate_lemma_$$task/status 2>/dev/null || echo none)"; \
	done

# ------------------------------------------------------------------ summary
formal-summary:
	@printf '%-22s %-24s %-8s %-8s %-8s %s\n' job mutation expected status wall_s result; \
	bad=0; \
	$(foreach job,$(FORMAL_JOBS), \
	  status=$$(cat $(FORMAL_DIR)/$(job)/verdict 2>/dev/null || echo none); \
	  wall=$$(tail -1 $(FORMAL_DIR)/$(job)/wall.txt 2>/dev/null || echo none); \
	  if [ "$$status" = "$(call formal_word,$(job),4)" ]; then result=pass; else result=FAIL; bad=1; fi; \
	  printf '%-22s %-24s %-8s %-8s %-8s %s\n' $(job) $(call formal_word,$(job),1) \
	    $(call formal_word,$(job),4) $$status $$wall $$result;) \
	for task in right wrong; do \
	  status=$$(cut -d' ' -f1 $(FORMAL_DIR)/gate_lemma_$$task/status 2>/dev/null || echo none); \
	  if [ $$task = right ]; then want=PASS; else want=FAIL; fi; \
	  if [ "$$status" = "$$want" ]; then result=pass; else result=FAIL; bad=1; fi; \
	  printf '%-22s %-24s %-8s %-8s %-8s %s\n' gate_lemma_$$task none $$want $$status none $$result; \
	done; \
	exit $$bad
