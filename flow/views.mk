# ============================================================================
# views.mk
# Hand-off views of the final layout
# ============================================================================

VIEWS_DIR      = $(ROOT)/$(BUILD)/views
VIEWS_RAW      = $(VIEWS_DIR)/raw
VIEWS_ODB      = $(VIEWS_RESULTS)/6_final.odb
VIEWS_NAME     = oxbow_plb
VIEWS_LIB_DIR  = $(FLOW_PLATFORM)/lib/NLDM
VIEWS_MACROS   = $(VIEWS_LIB_DIR)/fakeram_256x128.lib $(VIEWS_LIB_DIR)/fakeram7_128x64.lib
VIEWS_LIBS     = $(foreach vt,LVT RVT SLVT,$(wildcard $(VIEWS_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*)) $(VIEWS_MACROS)
VIEWS_BUMPS   ?= $(FLOW_WORK)/bumps.json
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
VIEWS_FINISH   = python3 $(ROOT)/flow/views_finish.py
VIEWS_COMMIT   = $(ROOT)/views

VIEWS_CORNERS  = SS TT FF
VIEWS_MODES    = func shift

VIEWS_TIMING   = $(foreach c,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(c).lib $(VIEWS_DIR)/$(VIEWS_NAME)_$(c).spef)
VIEWS_SDC      = $(foreach m,$(VIEWS_MODES),$(VIEWS_DIR)/$(VIEWS_NAME)_$(m).sdc)
VIEWS_FILES    = $(VIEWS_DIR)/$(VIEWS_NAME).gds $(VIEWS_DIR)/$(VIEWS_NAME).v $(VIEWS_DIR)/$(VIEWS_NAME)_physical.v \
                 $(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_TIMING) $(VIEWS_SDC) \
                 $(VIEWS_DIR)/setup_stack.py $(VIEWS_DIR)/$(VIEWS_NAME)_clocks.rpt $(VIEWS_DIR)/$(VIEWS_NAME)_chains.rpt

.PHONY: views views-check views-commit views-compare views-bad-cases
.SECONDARY: $(foreach c,$(VIEWS_CORNERS),$(VIEWS_RAW)/$(VIEWS_NAME)_$(c).lib $(VIEWS_DIR)/$(VIEWS_NAME)_$(c)_clocks.json) \
            $(foreach m,$(VIEWS_MODES),$(VIEWS_RAW)/$(VIEWS_NAME)_$(m).sdc) \
            $(VIEWS_RAW)/$(VIEWS_NAME).lef $(VIEWS_RAW)/$(VIEWS_NAME).v $(VIEWS_RAW)/$(VIEWS_NAME)_physical.v

views: $(VIEWS_FILES)
	$(MAKE) --no-print-directory views-check

# ------------------------------------------------------------------ layout
# A layout that make has not built yet is made by the ECO rules of flow.mk.
$(VIEWS_RESULTS)/6_final.odb: | $(VIEWS_RESULTS)/6_final.gds ;

$(VIEWS_DIR)/$(VIEWS_NAME).gds: $(VIEWS_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/setup_stack.py: $(ROOT)/flow/setup_stack.py
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------ corner sessions
# One session a corner, from the function-mode SDC without its driving cell.
# Each writes the corner's SPEF and timing model; the TT session also writes
# the LEF abstract and both netlists.
VIEWS_SESSION = VIEWS_ODB=$(VIEWS_ODB) VIEWS_NAME=$(VIEWS_NAME) VIEWS_DIR=$(VIEWS_DIR) VIEWS_RAW=$(VIEWS_RAW) \
  $(PNR_EXE) -threads $(THREADS) -exit $(ROOT)/flow/views.tcl

$(VIEWS_DIR)/func_no_driver.sdc: constraints/oxbow_plb_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_RAW)/$(VIEWS_NAME)_%.lib $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef: \
  $(VIEWS_ODB) $(VIEWS_DIR)/func_no_driver.sdc $(ROOT)/flow/views.tcl
	@mkdir -p $(VIEWS_RAW)
	VIEWS_STEP=model VIEWS_CORNER=$* VIEWS_LIBS="$(call VIEWS_LIBS,$*)" VIEWS_SDC=$(VIEWS_DIR)/func_no_driver.sdc \
	  VIEWS_RCX=$(FLOW_PLATFORM)/rcx_patterns.rules $(VIEWS_SESSION) > $(VIEWS_DIR)/$(VIEWS_NAME)_$*.log 2>&1

$(VIEWS_RAW)/$(VIEWS_NAME).lef $(VIEWS_RAW)/$(VIEWS_NAME).v $(VIEWS_RAW)/$(VIEWS_NAME)_physical.v: \
  $(VIEWS_RAW)/$(VIEWS_NAME)_TT.lib ;

# The clock arrivals are read with the mode's own SDC, whose driving cell on
# the clock ports is part of every latency that the port budgets count from.
$(VIEWS_DIR)/$(VIEWS_NAME)_%_clocks.json: $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef constraints/oxbow_plb_func.sdc $(ROOT)/flow/views.tcl
	VIEWS_STEP=arrivals VIEWS_CORNER=$* VIEWS_LIBS="$(call VIEWS_LIBS,$*)" VIEWS_SDC=constraints/oxbow_plb_func.sdc \
	  $(VIEWS_SESSION) > $(VIEWS_DIR)/$(VIEWS_NAME)_$*_clocks.log 2>&1

# ------------------------------------------------------------------ headers
$(VIEWS_DIR)/$(VIEWS_NAME)_%.lib: $(VIEWS_RAW)/$(VIEWS_NAME)_%.lib $(ROOT)/flow/views_finish.py
	$(VIEWS_FINISH) header --kind lib $< $@

$(VIEWS_DIR)/$(VIEWS_NAME).lef: $(VIEWS_RAW)/$(VIEWS_NAME).lef $(ROOT)/flow/views_finish.py
	$(VIEWS_FINISH) header --kind lef $< $@

$(VIEWS_DIR)/$(VIEWS_NAME).v: $(VIEWS_RAW)/$(VIEWS_NAME).v $(ROOT)/flow/views_finish.py
	$(VIEWS_FINISH) header --kind verilog $< $@

$(VIEWS_DIR)/$(VIEWS_NAME)_physical.v: $(VIEWS_RAW)/$(VIEWS_NAME)_physical.v $(ROOT)/flow/views_finish.py
	$(VIEWS_FINISH) header --kind verilog --physical $< $@

$(VIEWS_DIR)/$(VIEWS_NAME)_clocks.rpt: $(foreach c,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(c)_clocks.json)
	$(VIEWS_FINISH) clocks --output $@ $^

# Chains are traced in the handed-off netlist, from each scan_out back to its
# scan_in, and a chain that breaks fails the build.
$(VIEWS_DIR)/$(VIEWS_NAME)_chains.rpt: $(VIEWS_DIR)/$(VIEWS_NAME).v $(ROOT)/flow/views_finish.py
	$(VIEWS_FINISH) chains --netlist $< --output $@

# ------------------------------------------------------------------ constraints
# The mode's own SDC counts port delays from the mean clock arrival through
# a sign-off script. The hand-off copy holds them as numbers instead.
$(VIEWS_RAW)/$(VIEWS_NAME)_%.sdc: $(VIEWS_ODB) constraints/oxbow_plb_%.sdc $(ROOT)/flow/views.tcl
	@mkdir -p $(VIEWS_RAW)
	VIEWS_STEP=mode VIEWS_MODE=$* VIEWS_LIBS="$(call VIEWS_LIBS,TT)" VIEWS_SDC=constraints/oxbow_plb_$*.sdc \
	  $(VIEWS_SESSION) > $(VIEWS_DIR)/$(VIEWS_NAME)_$*_sdc.log 2>&1

$(VIEWS_DIR)/$(VIEWS_NAME)_%.sdc: $(VIEWS_RAW)/$(VIEWS_NAME)_%.sdc $(VIEWS_DIR)/$(VIEWS_NAME)_SS_clocks.json \
  $(VIEWS_DIR)/$(VIEWS_NAME)_FF_clocks.json $(ROOT)/flow/views_finish.py
	$(VIEWS_FINISH) sdc --slow $(VIEWS_DIR)/$(VIEWS_NAME)_SS_clocks.json --fast $(VIEWS_DIR)/$(VIEWS_NAME)_FF_clocks.json $< $@

# ------------------------------------------------------------------ checks
views-check:
	cd $(ROOT)/checks && $(VIEWS_PYTHON) views.py --gds $(VIEWS_DIR)/$(VIEWS_NAME).gds \
	  --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(VIEWS_DIR)/$(VIEWS_NAME).lef --bumps $(VIEWS_BUMPS) \
	  --sdc $(VIEWS_SDC) --lib $(filter %.lib,$(VIEWS_TIMING))

# Port slack of the function mode under its own SDC and under the hand-off
# copy, setup at SS and hold at FF, one session each.
VIEWS_COMPARE = $(VIEWS_DIR)/compare

views-compare: $(VIEWS_SDC) $(VIEWS_DIR)/$(VIEWS_NAME)_SS.spef $(VIEWS_DIR)/$(VIEWS_NAME)_FF.spef
	@mkdir -p $(VIEWS_COMPARE)
	for corner in SS FF; do \
	  for source in project handoff; do \
	    sdc=$$([ $$source = project ] && echo constraints/oxbow_plb_func.sdc || echo $(VIEWS_DIR)/$(VIEWS_NAME)_func.sdc); \
	    VIEWS_LIBS="$$([ $$corner = SS ] && echo '$(call VIEWS_LIBS,SS)' || echo '$(call VIEWS_LIBS,FF)')" \
	    VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$$sdc VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_NAME)_$$corner.spef VIEWS_CORNER=$$corner \
	    VIEWS_REPORT=$(VIEWS_COMPARE)/$${corner}_$$source \
	      $(PNR_EXE) -threads $(THREADS) -exit $(ROOT)/flow/views_compare.tcl > $(VIEWS_COMPARE)/$${corner}_$$source.log 2>&1 || exit 1; \
	  done; \
	done
	python3 $(ROOT)/flow/views_finish.py compare $(VIEWS_COMPARE)

views-bad-cases:
	$(VIEWS_PYTHON) $(ROOT)/tests/cases/views/run_bad_views.py --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# ------------------------------------------------------------------ committed abstracts
# Sign-off compares these copies with a rebuild, so they are renewed after
# every layout that is handed off.
views-commit: $(VIEWS_DIR)/$(VIEWS_NAME).lef $(filter %.lib,$(VIEWS_TIMING))
	mkdir -p $(VIEWS_COMMIT)
	cp $^ $(VIEWS_COMMIT)/

# ------------------------------------------------------------------ integration notes
# The pin table of the integration notes follows the committed abstract.
.PHONY: doc-pins
doc-pins: $(VIEWS_COMMIT)/$(VIEWS_NAME).lef constraints/oxbow_plb_func.sdc
	python3 $(ROOT)/doc/pin_table.py --lef $(VIEWS_COMMIT)/$(VIEWS_NAME).lef --sdc constraints/oxbow_plb_func.sdc \
	  --out $(ROOT)/doc/integration_pins.inc
