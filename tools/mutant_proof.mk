# ============================================================================
# mutant_proof.mk
# eqcheck proofs of scoreboard mutants from reset
# ============================================================================

# eqcheck refuses links and inputs in its working folder, so each job runs in
# the real path of its own folder with the inputs copied into in/. Only the
# platform copy is read from $(BUILD).
MUTANT_DIR       ?= $(BUILD)/mutants
MUTANT_ROOT       = $(shell mkdir -p $(MUTANT_DIR) && realpath $(MUTANT_DIR))
MUTANT_PAIR_JOB  := tools/equiv/mutant_pair.yaml
MUTANT_BLOCK_JOB := tools/equiv/mutant.yaml
MUTANT_PROBE_JOB := tools/equiv/mutant_probe.yaml
MUTANT_PROBE     := tools/equiv/unreset_probe.sv
MUTANT_PLATFORM  := $(BUILD)/platform/asap7_m7
MUTANT_RTL       := rtl/plb_pkg.sv $(filter-out rtl/plb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The scoreboard and the inbound port hold every reader of the use count.
MUTANT_PAIR_RTL  := rtl/plb_pkg.sv rtl/plb_clock_gate.sv rtl/plb_reset_sync.sv rtl/plb_scoreboard.sv \
                    rtl/plb_inbound.sv tools/equiv/use_count_pair.sv

# Expected exit of eqcheck for each job: 0 equivalent, 1 different.
# use_count_unreset and use_count_reset_odd are sign-off mutants 98 and 109,
# and use_count_no_increment is the control that must be reported different.
MUTANT_NAMES  := use_count_no_increment use_count_unreset use_count_reset_odd
PAIR_EXPECT   := pair/use_count_no_increment:1 pair/use_count_unreset:0 pair/use_count_reset_odd:0
BLOCK_EXPECT  := block/use_count_no_increment:1 block/use_count_unreset:0 block/use_count_reset_odd:0
PROBE_EXPECT  := probe_hidden:0 probe_shown:1

PROBE_LIB_NAMES := asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
                   asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
                   asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
PROBE_LIBS       = $(addprefix $(EQUIV_LIB_DIR)/,$(PROBE_LIB_NAMES))
PROBE_LIB_LIST   = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach lib,$(PROBE_LIB_NAMES),'in/lib/$(lib)'))

.PHONY: mutant-proofs mutant-summary mutant-probes mutant-pair-jobs mutant-block-proofs mutant-block-jobs mutant-force
.NOTPARALLEL: mutant-proofs mutant-pair-jobs mutant-block-proofs mutant-block-jobs
.PRECIOUS: $(MUTANT_DIR)/pair/%/synth/use_count_pair.v $(MUTANT_DIR)/block/%/synth/oxbow_plb.v

mutant-proofs: mutant-probes mutant-pair-jobs
	@$(call mutant_summary,$(PROBE_EXPECT) $(PAIR_EXPECT))

# The whole block is kept as a target of its own, because its jobs end
# without an answer within their budget.
mutant-block-proofs: mutant-block-jobs
	@$(call mutant_summary,$(BLOCK_EXPECT))

# Judges the results of the last runs again, without running a job.
mutant-summary:
	@$(call mutant_summary,$(PROBE_EXPECT) $(PAIR_EXPECT) $(BLOCK_EXPECT))

# Arguments: run folder, job file, library files, library list
define mutant_run
	cp $(3) $(1)/in/lib/
	{ cat $(2); echo "liberty_files: [$(4)]"; } > $(1)/job.yaml
	cd $(1) && { /usr/bin/time -f '%e' -o wall.txt $(EQUIV_EXE) --config job.yaml > run.log 2>&1; echo $$? > exit.txt; }
	grep -E 'Verdict|Found difference' $(1)/run.log | sed 's/^.*\[eqcheck\] //' | cut -c1-240
endef

# A job passes only on its expected exit code, so that a time-out (2) or a
# refusal (3 to 5) fails whatever the job was expected to give.
define mutant_summary
	printf '%-32s %-8s %-6s %-8s %s\n' job expected exit wall_s result; \
	bad=0; \
	for pair in $(1); do \
	  name=$${pair%%:*}; want=$${pair##*:}; dir=$(MUTANT_ROOT)/$$name/proof; \
	  got=$$(cat $$dir/exit.txt 2>/dev/null || echo none); \
	  wall=$$(tail -1 $$dir/wall.txt 2>/dev/null || echo none); \
	  if [ "$$got" = "$$want" ]; then result=pass; else result=FAIL; bad=1; fi; \
	  printf '%-32s %-8s %-6s %-8s %s\n' $$name $$want $$got $$wall $$result; \
	done; \
	exit $$bad
endef

# ------------------------------------------------------------------ power-up probe
# The probe shows how a register without reset is read: its start value must
# show as a difference once it reaches a port, and must not while only its
# own copy sees it.
mutant-probes: | $(SYNTH_PLATFORM)
	for probe in hidden shown; do \
	  dir=$(MUTANT_ROOT)/probe_$$probe; \
	  if [ $$probe = shown ]; then defines="-D SHOW_COUNT"; else defines=""; fi; \
	  rm -rf $$dir && mkdir -p $$dir/proof/in/lib && \
	  $(SYNTH_EXE) ref --top unreset_probe $$defines -o $$dir/proof/in/ref.v $(MUTANT_PROBE) > $$dir/ref.log 2>&1 && \
	  $(SYNTH_EXE) --top unreset_probe $(addprefix --lib ,$(PROBE_LIBS)) --threads 1 --same-polarity --dont-use 'SDF*' \
	    $$defines -D UNRESET --stages $$dir/proof/in/stages -o $$dir/proof/in/net.v $(MUTANT_PROBE) > $$dir/synth.log 2>&1 \
	    || { tail -5 $$dir/ref.log $$dir/synth.log; exit 1; }; \
	done
	$(call mutant_run,$(MUTANT_ROOT)/probe_hidden/proof,$(MUTANT_PROBE_JOB),$(PROBE_LIBS),$(PROBE_LIB_LIST))
	$(call mutant_run,$(MUTANT_ROOT)/probe_shown/proof,$(MUTANT_PROBE_JOB),$(PROBE_LIBS),$(PROBE_LIB_LIST))

# ------------------------------------------------------------------ scoreboard and inbound pair
# The original pair is read once for all mutants, from a snapshot of its
# sources. Synthesis of the pair takes a one-line SDC, because the block's
# own SDC names ports that the pair lacks.
$(MUTANT_DIR)/pair/reference/ref.v: $(MUTANT_PAIR_RTL) | $(SYNTH_PLATFORM)
	rm -rf $(MUTANT_DIR)/pair/reference
	mkdir -p $(MUTANT_DIR)/pair/reference/rtl
	cp $(MUTANT_PAIR_RTL) $(MUTANT_DIR)/pair/reference/rtl/
	$(SYNTH_EXE) ref --top use_count_pair $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --findings $(MUTANT_DIR)/pair/reference/ref.findings -o $@ \
	  $(addprefix $(MUTANT_DIR)/pair/reference/rtl/,$(notdir $(MUTANT_PAIR_RTL))) \
	  > $(MUTANT_DIR)/pair/reference/ref.log 2>&1 || { tail -20 $(MUTANT_DIR)/pair/reference/ref.log; exit 1; }

$(MUTANT_DIR)/pair/%/synth/use_count_pair.v: $(MUTANT_PAIR_RTL) tools/mutate.py tools/mutant_synth.tcl | $(SYNTH_PLATFORM)
	python3 tools/mutate.py $* $(MUTANT_DIR)/pair/$*/rtl $(MUTANT_PAIR_RTL)
	rm -rf $(MUTANT_DIR)/pair/$*/synth
	mkdir -p $(MUTANT_DIR)/pair/$*/synth
	echo 'create_clock -name clk_core -period 1000.0 [get_ports clk_core]' > $(MUTANT_DIR)/pair/$*/synth/pair.sdc
	$(SYNTH_EXE) tools/mutant_synth.tcl $(MUTANT_DIR)/pair/$*/rtl $(MUTANT_DIR)/pair/$*/synth $(MUTANT_PLATFORM) \
	  $(MUTANT_DIR)/pair/$*/synth/pair.sdc use_count_pair > $(MUTANT_DIR)/pair/$*/synth.log 2>&1 \
	  || { tail -20 $(MUTANT_DIR)/pair/$*/synth.log; exit 1; }

# The proof always runs again; its exit code is judged by mutant-proofs.
$(MUTANT_DIR)/pair/%/proof/exit.txt: $(MUTANT_DIR)/pair/%/synth/use_count_pair.v $(MUTANT_DIR)/pair/reference/ref.v mutant-force
	rm -rf $(MUTANT_ROOT)/pair/$*/proof
	mkdir -p $(MUTANT_ROOT)/pair/$*/proof/in/lib
	cp $(MUTANT_DIR)/pair/reference/ref.v $(MUTANT_DIR)/pair/reference/ref.v.boxes $(MUTANT_ROOT)/pair/$*/proof/in/
	cp $(MUTANT_DIR)/pair/$*/synth/use_count_pair.v $(MUTANT_ROOT)/pair/$*/proof/in/net.v
	cp -r $(MUTANT_DIR)/pair/$*/synth/stages $(MUTANT_ROOT)/pair/$*/proof/in/stages
	$(call mutant_run,$(MUTANT_ROOT)/pair/$*/proof,$(MUTANT_PAIR_JOB),$(EQUIV_LIBS),$(EQUIV_LIB_LIST))

mutant-pair-jobs: $(foreach name,$(MUTANT_NAMES),$(MUTANT_DIR)/pair/$(name)/proof/exit.txt)

# ------------------------------------------------------------------ whole block
$(MUTANT_DIR)/block/reference/ref.v: $(MUTANT_RTL) | $(SYNTH_PLATFORM)
	rm -rf $(MUTANT_DIR)/block/reference
	mkdir -p $(MUTANT_DIR)/block/reference/rtl
	cp $(MUTANT_RTL) $(MUTANT_DIR)/block/reference/rtl/
	$(SYNTH_EXE) ref --top oxbow_plb $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(MUTANT_DIR)/block/reference/ref.findings -o $@ \
	  $(addprefix $(MUTANT_DIR)/block/reference/,$(MUTANT_RTL)) \
	  > $(MUTANT_DIR)/block/reference/ref.log 2>&1 || { tail -20 $(MUTANT_DIR)/block/reference/ref.log; exit 1; }

$(MUTANT_DIR)/block/%/synth/oxbow_plb.v: $(MUTANT_RTL) tools/mutate.py tools/mutant_synth.tcl | $(SYNTH_PLATFORM)
	python3 tools/mutate.py $* $(MUTANT_DIR)/block/$*/rtl $(MUTANT_RTL)
	rm -rf $(MUTANT_DIR)/block/$*/synth
	$(SYNTH_EXE) tools/mutant_synth.tcl $(MUTANT_DIR)/block/$*/rtl $(MUTANT_DIR)/block/$*/synth $(MUTANT_PLATFORM) \
	  constraints/oxbow_plb_func.sdc oxbow_plb > $(MUTANT_DIR)/block/$*/synth.log 2>&1 \
	  || { tail -20 $(MUTANT_DIR)/block/$*/synth.log; exit 1; }

$(MUTANT_DIR)/block/%/proof/exit.txt: $(MUTANT_DIR)/block/%/synth/oxbow_plb.v $(MUTANT_DIR)/block/reference/ref.v mutant-force
	rm -rf $(MUTANT_ROOT)/block/$*/proof
	mkdir -p $(MUTANT_ROOT)/block/$*/proof/in/lib
	cp $(MUTANT_DIR)/block/reference/ref.v $(MUTANT_DIR)/block/reference/ref.v.boxes $(MUTANT_ROOT)/block/$*/proof/in/
	perl -0pe '$(EQUIV_DROP_SCAN_OUT)' $(MUTANT_DIR)/block/$*/synth/oxbow_plb.v > $(MUTANT_ROOT)/block/$*/proof/in/net.v
	cp -r $(MUTANT_DIR)/block/$*/synth/stages $(MUTANT_ROOT)/block/$*/proof/in/stages
	$(call mutant_run,$(MUTANT_ROOT)/block/$*/proof,$(MUTANT_BLOCK_JOB),$(EQUIV_LIBS),$(EQUIV_LIB_LIST))

mutant-block-jobs: $(foreach name,$(MUTANT_NAMES),$(MUTANT_DIR)/block/$(name)/proof/exit.txt)
