# ============================================================================
# views.mk
# Hand-off views of the final layout
# ============================================================================

VIEWS_DIR      = $(ROOT)/$(BUILD)/views
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_ODB      = $(VIEWS_RESULTS)/6_final.odb
VIEWS_NAME     = oxbow_plb
VIEWS_LIB_DIR  = $(FLOW_PLATFORM)/lib/NLDM
VIEWS_MACROS   = $(VIEWS_LIB_DIR)/fakeram_256x128.lib $(VIEWS_LIB_DIR)/fakeram7_128x64.lib
VIEWS_LIBS     = $(foreach vt,LVT RVT SLVT,$(wildcard $(VIEWS_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*)) $(VIEWS_MACROS)

VIEWS_CORNERS  = SS TT FF
VIEWS_MODES    = func shift

VIEWS_FILES    = $(VIEWS_DIR)/$(VIEWS_NAME).gds $(VIEWS_DIR)/$(VIEWS_NAME).v $(VIEWS_DIR)/$(VIEWS_NAME).lef \
                 $(foreach c,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(c).lib $(VIEWS_DIR)/$(VIEWS_NAME)_$(c).spef) \
                 $(foreach m,$(VIEWS_MODES),$(VIEWS_DIR)/$(VIEWS_NAME)_$(m).sdc)

.PHONY: views
views: $(VIEWS_FILES)

# ------------------------------------------------------------------ copies
$(VIEWS_DIR)/$(VIEWS_NAME).gds: $(VIEWS_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(VIEWS_NAME).v: $(VIEWS_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------ timing views
# The timing models are written from the function-mode SDC without its
# driving cell, one corner a session. The TT session also writes the LEF
# abstract.
$(VIEWS_DIR)/func_no_driver.sdc: constraints/oxbow_plb_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/$(VIEWS_NAME)_%.lib: $(VIEWS_ODB) $(VIEWS_DIR)/func_no_driver.sdc $(ROOT)/flow/views.tcl
	VIEWS_LIBS="$(call VIEWS_LIBS,$*)" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$(VIEWS_DIR)/func_no_driver.sdc \
	  VIEWS_CORNER=$* VIEWS_RCX=$(FLOW_PLATFORM)/rcx_patterns.rules VIEWS_NAME=$(VIEWS_NAME) VIEWS_DIR=$(VIEWS_DIR) \
	  $(PNR_EXE) -threads $(THREADS) -exit $(ROOT)/flow/views.tcl > $(VIEWS_DIR)/$(VIEWS_NAME)_$*.log 2>&1

$(VIEWS_DIR)/$(VIEWS_NAME)_%.spef: $(VIEWS_DIR)/$(VIEWS_NAME)_%.lib ;
$(VIEWS_DIR)/$(VIEWS_NAME).lef: $(VIEWS_DIR)/$(VIEWS_NAME)_TT.lib ;

# ------------------------------------------------------------------ constraints
$(VIEWS_DIR)/$(VIEWS_NAME)_%.sdc: $(VIEWS_ODB) constraints/oxbow_plb_%.sdc $(ROOT)/flow/views.tcl
	@mkdir -p $(@D)
	VIEWS_LIBS="$(call VIEWS_LIBS,TT)" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=constraints/oxbow_plb_$*.sdc \
	  VIEWS_MODE=$* VIEWS_NAME=$(VIEWS_NAME) VIEWS_DIR=$(VIEWS_DIR) \
	  $(PNR_EXE) -threads $(THREADS) -exit $(ROOT)/flow/views.tcl > $(VIEWS_DIR)/$(VIEWS_NAME)_$*_sdc.log 2>&1
