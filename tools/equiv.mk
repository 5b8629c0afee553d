# ============================================================================
# equiv.mk
# eqcheck jobs: synthesized and placed netlists against the RTL
# ============================================================================

# eqcheck refuses paths through links and inputs in its own folder, so each
# job runs in the real build folder with its inputs copied into in/.
EQUIV_ROOT     = $(realpath $(BUILD))/synth
EQUIV_LIB_DIR := $(BUILD)/platform/asap7_m7/lib/NLDM
EQUIV_LIBS     = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2[12]*))) \
                 $(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeram7_128x64.lib
# The reference is built from the snapshot of the sources that synthesis read.
EQUIV_RTL      = $(SYNTH_DIR)/rtl/plb_pkg.sv $(filter-out %/plb_pkg.sv,$(sort $(wildcard $(SYNTH_DIR)/rtl/*.sv)))
EQUIV_JOB     := tools/equiv/oxbow_plb.yaml

EQUIV_PLACE_NETLIST ?= $(BUILD)/flow/results/asap7/oxbow_plb/base/3_3_place_gp.v

equiv_comma := ,
equiv_space := $(subst ,, )
EQUIV_LIB_LIST = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach lib,$(notdir $(EQUIV_LIBS)),'in/lib/$(lib)'))

# scan_out is tied low in the RTL and driven by the chains in the layout, so
# it leaves both designs: the reference by --remove-port, the netlist here.
EQUIV_DROP_SCAN_OUT := s/,\s*scan_out(?=\s*[,)])//; s/^(\s*)output(\s*\[16:0\]\s*scan_out;)/$$1wire$$2/m

.PHONY: equiv-synth equiv-place

# Arguments: run folder, netlist, hint folder
define equiv_job
	test -d "$(realpath $(BUILD))"
	rm -rf $(1)
	mkdir -p $(1)/in/lib
	cp $(EQUIV_LIBS) $(1)/in/lib/
	$(SYNTH_EXE) ref --top oxbow_plb $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(EQUIV_RTL) > $(1)/ref.log 2>&1
	perl -0pe '$(EQUIV_DROP_SCAN_OUT)' $(2) > $(1)/in/net.v
	cp -r $(3) $(1)/in/stages
	{ cat $(EQUIV_JOB); echo "liberty_files: [$(EQUIV_LIB_LIST)]"; } > $(1)/job.yaml
	cd $(1) && { $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; grep -E 'Verdict|why|Found difference' run.log; exit $$status; }
endef

equiv-synth: $(SYNTH_NETLIST)
	$(call equiv_job,$(EQUIV_ROOT)/equiv_synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages)

equiv-place: $(EQUIV_PLACE_NETLIST) $(SYNTH_NETLIST)
	$(call equiv_job,$(EQUIV_ROOT)/equiv_place,$(EQUIV_PLACE_NETLIST),$(SYNTH_DIR)/stages)
