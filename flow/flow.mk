# ============================================================================
# flow.mk
# Layout targets from the netlist to global placement
# ============================================================================

FLOW_WORK     ?= $(ROOT)/$(BUILD)/flow
FLOW_RESULTS   = $(FLOW_WORK)/results/asap7/oxbow_plb/base
FLOW_CONFIG   := $(ROOT)/flow/config.mk
FLOW_NETLIST  ?= $(BUILD)/synth/oxbow_plb.v
FLOW_SDC      ?= constraints/oxbow_plb_func.sdc
FLOW_PLATFORM ?= $(ROOT)/$(BUILD)/platform/asap7_m7
PICTURE_EXE   ?= openroad

FLOW_LEFS = $(wildcard $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
            $(FLOW_PLATFORM)/lef/fakeram_256x128.lef $(FLOW_PLATFORM)/lef/fakeram7_128x64.lef

# The netlist comes from synthesis (make synth), so the stock synthesis step
# is never run.
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_BUILD=$(FLOW_WORK) \
  PLATFORM_DIR=$(FLOW_PLATFORM) SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
  $(PNR_FLOW_ARGS) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place flow-ci check-floorplan flow-picture flow-inputs

# ------------------------------------------------------------------ inputs
flow-inputs: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_WORK)/outline.mk

# ------------------------------------------------------------------ seven-layer stack
$(FLOW_PLATFORM)/config.mk $(ROOT)/$(BUILD)/platform/asap7_m7.mk $(BUILD)/platform/asap7_m7.mk: flow/setup_stack.py
	python3 flow/setup_stack.py

.PHONY: stack
stack: $(FLOW_PLATFORM)/config.mk

# A new netlist or SDC removes the first database, because the stock rules
# are told to take the copies as up to date.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) | $(FLOW_PLATFORM)/config.mk
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

# The outline was fixed at RTL freeze, from the netlist of that time at 52%
# starting utilization (Oxbow-PLB Specification, section 13), so the core
# is given here and later netlists only change its utilization.
FLOW_FROZEN_CORE = 257.040 183.600

$(FLOW_WORK)/outline.mk: $(FLOW_NETLIST) $(ROOT)/flow/outline.py $(ROOT)/flow/flow.mk | $(FLOW_PLATFORM)/config.mk
	mkdir -p $(@D)
	python3 $(ROOT)/flow/outline.py --netlist $(FLOW_NETLIST) --lef $(FLOW_LEFS) --core $(FLOW_FROZEN_CORE) \
	  --mk $@ --json $(FLOW_WORK)/outline.json --report $(FLOW_WORK)/outline_area.rpt

# ------------------------------------------------------------------ spare plan
# The spare modules were planned on route_ninth, the layout of release 1.1,
# from its floorplan (rows and taps), its registers (unit regions) and its
# routed track use (make spare-usage). SPARE_PLAN_FROM names a folder with
# those three files; the plan and its table are committed.
SPARE_PLAN_FROM ?=
SPARE_PLAN_LAYOUT ?= route_ninth

.PHONY: spare-plan
spare-plan: | $(FLOW_PLATFORM)/config.mk
	@test -n "$(SPARE_PLAN_FROM)" || { echo "spare-plan: SPARE_PLAN_FROM must name a folder with" \
	  "2_3_floorplan_tapcell.def, 6_final.def and usage.tsv"; exit 1; }
	cd $(SPARE_PLAN_FROM) && python3 $(ROOT)/flow/spare_plan.py --floorplan 2_3_floorplan_tapcell.def \
	  --placed 6_final.def --usage usage.tsv --lef $(FLOW_LEFS) --module $(ROOT)/flow/spare_module.tsv \
	  --layout $(SPARE_PLAN_LAYOUT) --out $(ROOT)/flow/spare_plan.tsv --table $(ROOT)/doc/spare_plan.inc

# ------------------------------------------------------------------ stages
floorplan: flow-inputs
	$(FLOW_MAKE) floorplan

place: flow-inputs
	$(FLOW_MAKE) 3_3_place_gp

# Any stage of the stock flow by its target name (make flow-3_place)
flow-%: flow-inputs
	$(FLOW_MAKE) $*

# ------------------------------------------------------------------ checks
# Both stages that run check_setup are linted: the floorplan on the netlist as
# synthesized, the placement with the scan chains stitched.
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/oxbow_plb/base

flow-ci: place
	python3 $(ROOT)/flow/check_constraints.py $(FLOW_LOGS)/2_1_floorplan.log $(FLOW_LOGS)/3_3_place_gp.log \
	  --spare-plan $(ROOT)/flow/spare_plan.tsv --spare-module $(ROOT)/flow/spare_module.tsv

check-floorplan: $(FLOW_RESULTS)/3_3_place_gp.def
	python3 $(ROOT)/flow/check_floorplan.py --work $(FLOW_WORK) --config $(FLOW_CONFIG) \
	  --def $< --lef $(FLOW_LEFS)

# ------------------------------------------------------------------ picture
# Cells are drawn only above a few pixels each, so the picture is drawn at
# 0.05 um a pixel and scaled down to 800 pixels.
flow-picture: $(FLOW_RESULTS)/3_3_place_gp.def
	mkdir -p $(ROOT)/doc/figures
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$< \
	  FLOW_PICTURE_LEFS="$(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS)" \
	  FLOW_PICTURE_PNG=$(FLOW_WORK)/placed_full.png \
	  $(PICTURE_EXE) -no_init -exit $(ROOT)/flow/picture.tcl
	convert $(FLOW_WORK)/placed_full.png -resize 800x $(ROOT)/doc/figures/oxbow_plb_placed.png

# ------------------------------------------------------------------ clock tree to GDS
# Routing runs on eight threads, every other stage on the four of config.mk.
.PHONY: cts grt route final route-picture

cts: flow-inputs
	$(FLOW_MAKE) cts

grt: cts
	$(FLOW_MAKE) NUM_CORES=8 grt

route: cts
	$(FLOW_MAKE) NUM_CORES=8 route

final: route
	$(FLOW_MAKE) finish

# The ECO stage and the views start from the routed layout. The stock rules
# are always asked for it, since only they know which stage a changed netlist
# or hook script makes stale; its date changes only when a stage is redone.
$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc &: flow-always
	$(MAKE) --no-print-directory final

.PHONY: flow-always
flow-always:

# ------------------------------------------------------------------ routed picture
# The picture is of the layout that is signed off, with the spare modules
# marked.
ROUTE_PICTURE_RESULTS ?= $(SIGNOFF_RESULTS)
# Further cells can be marked in magenta by a regular expression of their
# names.
ROUTE_PICTURE_CELLS   ?=

route-picture: $(ROUTE_PICTURE_RESULTS)/6_final.gds
	mkdir -p $(ROOT)/doc/figures
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(ROUTE_PICTURE_RESULTS)/6_final.def \
	  FLOW_PICTURE_LEFS="$(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS)" \
	  FLOW_PICTURE_PNG=$(FLOW_WORK)/routed_full.png \
	  $(PICTURE_EXE) -no_init -exit $(ROOT)/flow/picture_routed.tcl
	python3 $(ROOT)/flow/picture_spares.py --def $(ROUTE_PICTURE_RESULTS)/6_final.def --png $(FLOW_WORK)/routed_full.png \
	  --resolution 0.1 --out $(FLOW_WORK)/routed_spares.png $(if $(ROUTE_PICTURE_CELLS),--cells '$(ROUTE_PICTURE_CELLS)')
	convert $(FLOW_WORK)/routed_spares.png -resize 800x $(ROOT)/doc/figures/oxbow_plb_routed.png

# ------------------------------------------------------------------ ECO
# The ECO repairs the routed database and writes it as the fill stage of the
# eco variant, from which the stock rules make its final report and GDS.
ECO_RESULTS   = $(FLOW_WORK)/results/asap7/oxbow_plb/eco
ECO_LIB_DIR   = $(FLOW_PLATFORM)/lib/NLDM
ECO_LIBS      = $(foreach vt,LVT RVT SLVT,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*)) \
                $(ECO_LIB_DIR)/fakeram_256x128.lib $(ECO_LIB_DIR)/fakeram7_128x64.lib
# Sign-off's extraction read slews up to 12% above the router's, so slew
# is repaired 15% under its limit and capacitance 10% under its own.
ECO_SLEW_MARGIN = 15
ECO_CAP_MARGIN  = 10
# The tree is trimmed again on the extracted wires, in the window and with
# the SRAM lead of the tree stage (route_config.mk).
ECO_CLOCK_TRIM_WINDOW = 24
ECO_MACRO_CLOCK_LEAD  = 12
ECO_FILL      = $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
                DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(ROOT)/flow/eco.tcl \
  $(ROOT)/flow/clock_trim.tcl $(ROOT)/flow/flow.mk
	mkdir -p $(@D)
	ECO_SLOW_LIBS="$(call ECO_LIBS,SS)" ECO_FAST_LIBS="$(call ECO_LIBS,FF)" ECO_ODB=$< \
	  ECO_SDC=$(FLOW_RESULTS)/6_final.sdc ECO_OUT=$(@D) PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_DIR=$(ROOT)/flow \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M6 MACRO_CLOCK_LEAD=$(ECO_MACRO_CLOCK_LEAD) \
	  RCX_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules FILL_CELLS="$(ECO_FILL)" \
	  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*" SETUP_SLACK_MARGIN=5 HOLD_SLACK_MARGIN=5 \
	  SLEW_MARGIN=$(ECO_SLEW_MARGIN) CAP_MARGIN=$(ECO_CAP_MARGIN) CLOCK_TRIM_WINDOW=$(ECO_CLOCK_TRIM_WINDOW) \
	  $(PNR_EXE) -threads 8 -exit $(ROOT)/flow/eco.tcl > $(@D)/eco.log 2>&1

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds

# ------------------------------------------------------------------ shift timing
# Shift-mode slack of the layout after the tree, and the hold buffers that
# stand in front of scan inputs.
SHIFT_ODB    ?= $(FLOW_RESULTS)/4_1_cts.odb
SHIFT_OUT    ?= $(FLOW_WORK)/shift_timing

.PHONY: shift-timing
shift-timing: $(SHIFT_ODB)
	mkdir -p $(SHIFT_OUT)
	SHIFT_SLOW_LIBS="$(call ECO_LIBS,SS)" SHIFT_FAST_LIBS="$(call ECO_LIBS,FF)" SHIFT_ODB=$(abspath $<) \
	  SHIFT_SDC=$(ROOT)/constraints/oxbow_plb_shift.sdc SHIFT_REPORT=$(SHIFT_OUT)/fast_hold.rpt \
	  PLATFORM_DIR=$(FLOW_PLATFORM) \
	  $(PNR_EXE) -threads $(THREADS) -exit $(ROOT)/flow/shift_timing.tcl > $(SHIFT_OUT)/shift_timing.log 2>&1 \
	  || { tail -n 20 $(SHIFT_OUT)/shift_timing.log; exit 1; }
	grep '^shift_timing:' $(SHIFT_OUT)/shift_timing.log

# ------------------------------------------------------------------ drop estimate
# Static drop of both rails on a saved stage, from the instance power of a
# sign-off power run (IR_POWER, its power/instances.tsv), for floorplan and
# grid trials ahead of a whole run. Macros add the limits' macro power.
IR_STAGE  ?= 4_1_cts
IR_POWER  ?=
IR_OUT     = $(FLOW_WORK)/ir_estimate
IR_EXE     ?= openroad
IR_MACRO_MW = fakeram_256x128 4.0 fakeram7_128x64 1.5

.PHONY: ir-estimate
ir-estimate: $(FLOW_RESULTS)/$(IR_STAGE).def
	@test -n "$(IR_POWER)" && test -f "$(IR_POWER)" || { echo "ir-estimate: IR_POWER must name a power/instances.tsv"; exit 1; }
	mkdir -p $(IR_OUT)
	for net in VDD VSS; do \
	  IR_LEFS="$(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS)" IR_DEF=$< IR_NET=$$net IR_VOLTS=0.7 \
	    IR_POWER=$(IR_POWER) IR_MACRO_MW="$(IR_MACRO_MW)" PLATFORM_DIR=$(FLOW_PLATFORM) \
	    IR_OUT=$(IR_OUT)/$$net.voltage.csv \
	    $(IR_EXE) -no_splash -no_init -threads 1 -exit $(ROOT)/flow/ir_estimate.tcl > $(IR_OUT)/$$net.log 2>&1 & \
	done; wait
	python3 $(ROOT)/flow/drop_map.py $(IR_OUT)/VDD.voltage.csv --supply 0.7 --png $(IR_OUT)/VDD.png > $(IR_OUT)/VDD.map
	python3 $(ROOT)/flow/drop_map.py $(IR_OUT)/VSS.voltage.csv --supply 0 --png $(IR_OUT)/VSS.png > $(IR_OUT)/VSS.map
	head -1 $(IR_OUT)/VDD.map $(IR_OUT)/VSS.map

# ------------------------------------------------------------------ worst paths by class
# The worst setup paths of a saved stage at SS, one per endpoint, grouped by
# class (make paths PATHS_STAGE=3_5_place_dp). Stages before the tree are
# timed with an ideal clock.
PATHS_STAGE ?= 5_1_grt
PATHS_COUNT ?= 200
PATHS_DIR    = $(FLOW_WORK)/paths
PATHS_TREE   = $(if $(filter 2_% 3_%,$(PATHS_STAGE)),0,1)
PATHS_RC     = $(if $(filter 5_% 6_%,$(PATHS_STAGE)),global_routing,placement)

.PHONY: paths
paths: $(FLOW_RESULTS)/$(PATHS_STAGE).odb
	mkdir -p $(PATHS_DIR)
	PATHS_LIBS="$(call ECO_LIBS,SS)" PATHS_ODB=$(abspath $<) PATHS_SDC=$(ROOT)/$(FLOW_SDC) \
	  PATHS_TREE_BUILT=$(PATHS_TREE) PATHS_PARASITICS=$(PATHS_RC) PATHS_COUNT=$(PATHS_COUNT) \
	  PATHS_OUT=$(PATHS_DIR)/$(PATHS_STAGE).tsv PLATFORM_DIR=$(FLOW_PLATFORM) \
	  $(PNR_EXE) -threads $(THREADS) -exit $(ROOT)/flow/paths_report.tcl > $(PATHS_DIR)/$(PATHS_STAGE).log 2>&1 \
	  || { tail -n 20 $(PATHS_DIR)/$(PATHS_STAGE).log; exit 1; }
	python3 $(ROOT)/flow/path_classes.py $(PATHS_DIR)/$(PATHS_STAGE).tsv --count $(PATHS_COUNT) | tee $(PATHS_DIR)/$(PATHS_STAGE).classes
