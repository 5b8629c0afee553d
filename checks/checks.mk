# ============================================================================
# checks.mk
# Project sign-off checks beside the sign-off command
# ============================================================================

CHECKS_DIR            := $(ROOT)/$(BUILD)/checks
CHECKS_PYTHON         ?= python3
CHECKS_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECKS_STA            ?= openroad
CHECKS_CLOCK          ?= clk_core
CHECKS_GDS_TOP        ?= oxbow_plb

# ------------------------------------------------------------------ inputs
CHECKS_PLATFORM       ?= $(ROOT)/$(BUILD)/platform/asap7_m7
CHECKS_RESULTS        ?= $(ROOT)/$(BUILD)/flow/results/asap7/oxbow_plb/base

# The ECO variant starts from the routed layout, so the floorplan and the
# placement are always those of the base flow.
CHECKS_BASE_RESULTS   ?= $(ROOT)/$(BUILD)/flow/results/asap7/oxbow_plb/base
CHECKS_FLOORPLAN_DEF  ?= $(CHECKS_BASE_RESULTS)/2_1_floorplan.def
CHECKS_PLACED_DEF     ?= $(CHECKS_BASE_RESULTS)/3_3_place_gp.def
CHECKS_FINAL_DEF      ?= $(CHECKS_RESULTS)/6_final.def
CHECKS_SPEF           ?= $(CHECKS_RESULTS)/6_final.spef
CHECKS_GDS            ?= $(CHECKS_RESULTS)/6_final.gds
CHECKS_FINAL_NETLIST  ?= $(CHECKS_RESULTS)/6_final.v
CHECKS_SYNTH_NETLIST  ?= $(ROOT)/$(BUILD)/synth/oxbow_plb.v
CHECKS_CELL_REPORT    ?= $(ROOT)/$(BUILD)/synth/cells.rpt
CHECKS_CHAINS         ?= $(ROOT)/$(BUILD)/flow/scan_chains.json
CHECKS_PLANNED        ?= $(ROOT)/doc/planned_size.rst
CHECKS_FUNC_SDC       ?= $(ROOT)/constraints/oxbow_plb_func.sdc
CHECKS_SHIFT_SDC      ?= $(ROOT)/constraints/oxbow_plb_shift.sdc
CHECKS_SPARE_MODULE   ?= $(ROOT)/flow/spare_module.tsv
CHECKS_SPARE_PLAN     ?= $(ROOT)/flow/spare_plan.tsv
CHECKS_MAX_FUNCTIONAL ?= 86000

# Spare pins that a metal fix connects, one row per pin. When it is empty,
# every spare cell must be unused.
CHECKS_FIX_LIST       ?=
CHECKS_FIX_ARGS        = $(if $(CHECKS_FIX_LIST),--fix-list $(CHECKS_FIX_LIST))

# The stripped copy no longer names the removed layers, so their numbers
# come from the original kit's layer map.
CHECKS_KIT_LAYER_MAP  ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CHECKS_KIT_MODELS     ?= $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# The layout checks read the final DEF, and own-checks-placed points them at
# the placed one.
CHECKS_LAYOUT_DEF     ?= $(CHECKS_FINAL_DEF)

CHECKS_TECH_LEF        = $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef
CHECKS_CELL_LEFS       = $(wildcard $(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef)
CHECKS_MACRO_LEFS      = $(CHECKS_PLATFORM)/lef/fakeram_256x128.lef $(CHECKS_PLATFORM)/lef/fakeram7_128x64.lef
CHECKS_LEFS            = $(CHECKS_TECH_LEF) $(CHECKS_CELL_LEFS) $(CHECKS_MACRO_LEFS)
CHECKS_MACRO_LIBS      = $(CHECKS_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(CHECKS_PLATFORM)/lib/NLDM/fakeram7_128x64.lib
CHECKS_LIBS            = $(foreach vt,LVT RVT SLVT,$(wildcard $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*)) \
                         $(CHECKS_MACRO_LIBS)

CHECKS_RUN             = cd $(ROOT)/checks && $(CHECKS_PYTHON)

.PHONY: own-checks own-checks-placed check-clock-tree check-channel-clocks check-channel-clocks-bad check-vt-mix check-outline \
        check-pins-macros check-strap-share check-gds-layers check-placed-cells \
        check-port-registers check-port-registers-layout check-port-registers-cases \
        check-scan-shift check-scan-shift-bad check-xprop planned-size check-placed-cells-bad register-power register-counts \
        check-spare-cells check-spare-cells-bad check-spare-cells-fix-bad spare-usage

# ------------------------------------------------------------------ groups
# Every check runs even after one has failed, so one pass lists every miss.
CHECKS_ALL             = check-clock-tree check-channel-clocks check-channel-clocks-bad check-vt-mix check-outline \
                         check-pins-macros check-strap-share check-gds-layers check-placed-cells check-scan-shift \
                         check-scan-shift-bad check-xprop check-port-registers check-port-registers-layout check-spare-cells
CHECKS_PLACED          = check-vt-mix check-outline check-pins-macros check-placed-cells \
                         check-port-registers check-port-registers-layout

define checks_group
	@mkdir -p $(CHECKS_DIR); failed=""; \
	for target in $(1); do \
	  $(MAKE) --no-print-directory $$target $(2) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks FAIL:$$failed"; exit 1; fi; \
	echo "own checks PASS: $(words $(1)) checks"
endef

own-checks:
	$(call checks_group,$(CHECKS_ALL),)

own-checks-placed:
	$(call checks_group,$(CHECKS_PLACED),CHECKS_LAYOUT_DEF=$(CHECKS_PLACED_DEF))

# ------------------------------------------------------------------ layout
check-clock-tree:
	@mkdir -p $(CHECKS_DIR)/clock_tree
	$(CHECKS_RUN) clock_tree.py --def $(CHECKS_FINAL_DEF) --spef $(CHECKS_SPEF) \
	  --tech-lef $(CHECKS_TECH_LEF) --lef $(CHECKS_CELL_LEFS) $(CHECKS_MACRO_LEFS) \
	  --ss-libs $(call CHECKS_LIBS,SS) --ff-libs $(call CHECKS_LIBS,FF) \
	  --func-sdc $(CHECKS_FUNC_SDC) --shift-sdc $(CHECKS_SHIFT_SDC) \
	  --clock $(CHECKS_CLOCK) --work $(CHECKS_DIR)/clock_tree --sta $(CHECKS_STA) --threads $(THREADS)

# Each channel register's leaf buffer lies within one sink cluster's span
# (the tree's CLOCK_CLUSTER_DIAMETER, 30 um) plus the pitch of the channel's
# clock-buffer rows (10.5 um), into which legalization moves the leaf. A
# leaf legalized out of the list row lies 70 um or more away. The bad copy
# moves one leaf buffer of a channel 60 um north, and the check must fail.
CHECKS_CHANNEL_REACH  ?= 40
CHECKS_CHANNEL_BAD    := $(CHECKS_DIR)/channel_clocks_bad

check-channel-clocks:
	$(CHECKS_RUN) channel_clocks.py --def $(CHECKS_FINAL_DEF) --max-distance $(CHECKS_CHANNEL_REACH)

check-channel-clocks-bad:
	@mkdir -p $(CHECKS_CHANNEL_BAD)
	python3 $(ROOT)/tests/cases/checks/move_channel_leaf.py $(CHECKS_FINAL_DEF) $(CHECKS_CHANNEL_BAD)/moved.def
	$(MAKE) --no-print-directory check-channel-clocks CHECKS_FINAL_DEF=$(CHECKS_CHANNEL_BAD)/moved.def \
	  > $(CHECKS_CHANNEL_BAD)/moved.log 2>&1; echo $$? > $(CHECKS_CHANNEL_BAD)/moved.status
	@cat $(CHECKS_CHANNEL_BAD)/moved.log
	@test "$$(cat $(CHECKS_CHANNEL_BAD)/moved.status)" != 0 \
	  && grep -q '^channel_clocks: FAIL lane_[0-9]*_channel: .* registers clocked from over' $(CHECKS_CHANNEL_BAD)/moved.log \
	  && ! grep -q '^channel_clocks: cannot run' $(CHECKS_CHANNEL_BAD)/moved.log \
	  && echo "check-channel-clocks-bad: the check failed on the moved leaf buffer, as it must" \
	  || { echo "check-channel-clocks-bad: FAIL, the check did not fail on the moved leaf buffer"; exit 1; }

check-vt-mix:
	$(CHECKS_RUN) vt_mix.py --def $(CHECKS_LAYOUT_DEF) --lef $(CHECKS_LEFS)

check-outline:
	$(CHECKS_RUN) outline.py --def $(CHECKS_FLOORPLAN_DEF) --lef $(CHECKS_LEFS) \
	  --cell-report $(CHECKS_CELL_REPORT) --core $(FLOW_FROZEN_CORE)

check-pins-macros:
	$(CHECKS_RUN) pins_macros.py --def $(CHECKS_LAYOUT_DEF) --lef $(CHECKS_LEFS)

check-strap-share:
	$(CHECKS_RUN) strap_share.py --def $(CHECKS_FINAL_DEF) --tech-lef $(CHECKS_TECH_LEF)

check-gds-layers:
	cd $(ROOT)/checks && $(CHECKS_KLAYOUT_PYTHON) gds_layers.py --gds $(CHECKS_GDS) \
	  --layer-map $(CHECKS_KIT_LAYER_MAP) --top $(CHECKS_GDS_TOP)

check-placed-cells:
	$(CHECKS_RUN) placed_cells.py --def $(CHECKS_LAYOUT_DEF) --lef $(CHECKS_LEFS) --planned $(CHECKS_PLANNED) \
	  --max-functional $(CHECKS_MAX_FUNCTIONAL) --spare-plan $(CHECKS_SPARE_PLAN) --spare-module $(CHECKS_SPARE_MODULE) $(CHECKS_FIX_ARGS)

# ------------------------------------------------------------------ spare cells
# The spare modules are placed FIXED right after tap insertion, so the
# final layout must hold them exactly where the tapcell DEF put them.
CHECKS_SPARE_START_DEF ?= $(CHECKS_BASE_RESULTS)/2_3_floorplan_tapcell.def

check-spare-cells:
	$(CHECKS_RUN) spare_cells.py check --def $(CHECKS_FINAL_DEF) --start-def $(CHECKS_SPARE_START_DEF) \
	  --lef $(CHECKS_LEFS) --module $(CHECKS_SPARE_MODULE) --plan $(CHECKS_SPARE_PLAN) $(CHECKS_FIX_ARGS)

# Spare cells by kit cell and region with their power, from a sign-off run.
SPARE_POWER_RUN     ?= $(ROOT)/$(BUILD)/signoff/full
SPARE_POWER_LABEL   ?= signoff_tenth
SPARE_POWER_OUT     ?= $(ROOT)/runs/spare_cells_$(SPARE_POWER_LABEL).inc

.PHONY: spare-power
spare-power:
	$(CHECKS_RUN) spare_cells.py power --instances $(SPARE_POWER_RUN)/power/instances.tsv \
	  --module $(CHECKS_SPARE_MODULE) --plan $(CHECKS_SPARE_PLAN) --label $(SPARE_POWER_LABEL) --out $(SPARE_POWER_OUT)

# Track share per bin, which the module plan is chosen from.
SPARE_USAGE_DEF       ?= $(CHECKS_FINAL_DEF)
SPARE_USAGE_OUT       ?= $(CHECKS_DIR)/spare_usage.tsv
SPARE_USAGE_BIN       ?= 5

spare-usage:
	@mkdir -p $(dir $(SPARE_USAGE_OUT))
	$(CHECKS_RUN) spare_cells.py usage --def $(SPARE_USAGE_DEF) --lef $(CHECKS_LEFS) \
	  --bin $(SPARE_USAGE_BIN) --out $(SPARE_USAGE_OUT)

# A copy of the final DEF with the first cell of the first module moved by
# ten sites and the first held-high input of that module on its tie-low net.
# The check must pass the real layout and give both failures on the copy.
CHECKS_SPARE_BAD_DEF  := $(CHECKS_DIR)/spare_bad.def
CHECKS_SPARE_BAD_LOG  := $(CHECKS_DIR)/spare_bad.log

check-spare-cells-bad:
	@mkdir -p $(CHECKS_DIR)
	$(MAKE) --no-print-directory check-spare-cells
	module=$$(awk '!/^#/ && NF { print $$1; exit }' $(CHECKS_SPARE_PLAN)); \
	moved=$$(awk '!/^#/ && NF { print $$1; exit }' $(CHECKS_SPARE_MODULE)); \
	retied=$$(awk '!/^#/ && NF && $$3 != "-" { split($$3, pins, ","); print $$1, pins[1]; exit }' $(CHECKS_SPARE_MODULE)); \
	test -n "$$module" && test -n "$$moved" && test -n "$$retied" \
	  || { echo "check-spare-cells-bad: FAIL, no module, cell or held-high pin to change"; exit 1; }; \
	echo "spare_cells: FAIL 1 spare cells moved, first spare_$${module}_$${moved}" > $(CHECKS_SPARE_BAD_LOG).expected; \
	echo "spare_cells: FAIL spare_$${module}_$${retied} is on spare_$${module}_lo, not spare_$${module}_hi" \
	  >> $(CHECKS_SPARE_BAD_LOG).expected; \
	awk -v cell="spare_$${module}_$${moved}" -v pin="( spare_$${module}_$${retied} )" -v low="spare_$${module}_lo" ' \
	  $$1 == "-" && $$2 == cell { shift = 1 } \
	  shift && match($$0, /\( -?[0-9]+ /) { \
	    x = substr($$0, RSTART + 2, RLENGTH - 3); \
	    $$0 = substr($$0, 1, RSTART + 1) (x + 540) substr($$0, RSTART + RLENGTH - 1); shift = 0 } \
	  index($$0, pin) { at = index($$0, pin); $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin) + 1) } \
	  $$1 == "-" && $$2 == low { sub(low " ", low " " pin " ") } \
	  { print }' $(CHECKS_FINAL_DEF) > $(CHECKS_SPARE_BAD_DEF)
	$(MAKE) --no-print-directory check-spare-cells CHECKS_FINAL_DEF=$(CHECKS_SPARE_BAD_DEF) \
	  > $(CHECKS_SPARE_BAD_LOG) 2>&1; echo $$? > $(CHECKS_SPARE_BAD_LOG).status
	@cat $(CHECKS_SPARE_BAD_LOG)
	@test "$$(cat $(CHECKS_SPARE_BAD_LOG).status)" != 0 \
	  && grep -qxFf $(CHECKS_SPARE_BAD_LOG).expected $(CHECKS_SPARE_BAD_LOG) \
	  && test "$$(grep -cxFf $(CHECKS_SPARE_BAD_LOG).expected $(CHECKS_SPARE_BAD_LOG))" -eq 2 \
	  && ! grep -q '^spare_cells: cannot run' $(CHECKS_SPARE_BAD_LOG) \
	  && echo "check-spare-cells-bad: the check failed on the moved cell and the re-tied input, as it must" \
	  || { echo "check-spare-cells-bad: FAIL, the check did not give both failures on the bad copy"; exit 1; }

# Two copies of a fixed layout against its fix list: the first listed held
# input put back on its tie net, and a held input of the first unlisted spare
# cell moved onto the first listed net. Both checks must pass the fixed
# layout, the spare-cell check must fail on each copy, and the placed-cell
# check must fail on the second.
CHECKS_FIX_BAD_DIR    := $(CHECKS_DIR)/spare_fix_bad

# Moves one terminal (term) onto another net (net) in the NETS section, and
# fails unless it finds both exactly once.
CHECKS_MOVE_TERMINAL  := ' \
  /^NETS / { nets = 1 } \
  /^END NETS/ { nets = 0 } \
  nets && (at = index($$0, term)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(term) + 1); taken++ } \
  nets && $$1 == "-" && $$2 == net { $$2 = net " " term; given++ } \
  { print } \
  END { exit !(taken == 1 && given == 1) }'

define checks_fix_expect
	$(MAKE) --no-print-directory $(1) $(2)=$(CHECKS_FIX_BAD_DIR)/$(3).def \
	  > $(CHECKS_FIX_BAD_DIR)/$(3)_$(1).log 2>&1; status=$$?; \
	cat $(CHECKS_FIX_BAD_DIR)/$(3)_$(1).log; \
	test $$status -ne 0 \
	  && grep -qxFf $(CHECKS_FIX_BAD_DIR)/$(3)_$(1).expected $(CHECKS_FIX_BAD_DIR)/$(3)_$(1).log \
	  && ! grep -q 'cannot run' $(CHECKS_FIX_BAD_DIR)/$(3)_$(1).log \
	  || { echo "check-spare-cells-fix-bad: FAIL, $(1) did not fail as it must on $(3).def"; exit 1; }
endef

check-spare-cells-fix-bad:
	@test -n "$(CHECKS_FIX_LIST)" \
	  || { echo "check-spare-cells-fix-bad: FAIL, cannot run because CHECKS_FIX_LIST names no fix list"; exit 1; }
	@mkdir -p $(CHECKS_FIX_BAD_DIR)
	$(MAKE) --no-print-directory check-spare-cells
	$(MAKE) --no-print-directory check-placed-cells CHECKS_LAYOUT_DEF=$(CHECKS_FINAL_DEF)

	# listed input on its tie net
	set -- $$(awk 'FNR == 1 { file++ } \
	  file == 1 && !/^#/ && NF { high[$$1] = "," $$3 ","; low[$$1] = "," $$4 ","; next } \
	  file == 2 && !/^#/ && NF { cell = $$1; sub(/^spare_[0-9][0-9]_/, "", cell); \
	    side = index(high[cell], "," $$4 ",") ? "hi" : index(low[cell], "," $$4 ",") ? "lo" : ""; \
	    if (side != "") { print $$1, $$4, "spare_" substr($$1, 7, 2) "_" side, $$5; exit } }' \
	  $(CHECKS_SPARE_MODULE) $(CHECKS_FIX_LIST)); \
	test $$# -eq 4 || { echo "check-spare-cells-fix-bad: FAIL, the fix list connects no held input"; exit 1; }; \
	echo "spare_cells: FAIL $$1 $$2 is on $$3, not $$4 of the fix list" \
	  > $(CHECKS_FIX_BAD_DIR)/retied_check-spare-cells.expected; \
	awk -v term="( $$1 $$2 )" -v net="$$3" $(CHECKS_MOVE_TERMINAL) $(CHECKS_FINAL_DEF) \
	  > $(CHECKS_FIX_BAD_DIR)/retied.def \
	  || { echo "check-spare-cells-fix-bad: FAIL, $$1 $$2 could not be moved onto $$3"; exit 1; }
	$(call checks_fix_expect,check-spare-cells,CHECKS_FINAL_DEF,retied)

	# unlisted input on a signal net
	set -- $$(awk 'FNR == 1 { file++ } \
	  file == 1 && !/^#/ && NF { listed[$$1] = 1; if (net == "") net = $$5; next } \
	  file == 2 && !/^#/ && NF { modules[++count] = $$1; next } \
	  file == 3 && !/^#/ && NF && ($$3 != "-" || $$4 != "-") { held[++cells] = $$0 } \
	  END { for (m = 1; m <= count; m++) for (c = 1; c <= cells; c++) { \
	    split(held[c], words); inst = "spare_" modules[m] "_" words[1]; if (inst in listed) continue; \
	    side = words[3] != "-" ? "hi" : "lo"; split(side == "hi" ? words[3] : words[4], pins, ","); \
	    print inst, pins[1], "spare_" modules[m] "_" side, net; exit } }' \
	  $(CHECKS_FIX_LIST) $(CHECKS_SPARE_PLAN) $(CHECKS_SPARE_MODULE)); \
	test $$# -eq 4 || { echo "check-spare-cells-fix-bad: FAIL, no unlisted spare input to move"; exit 1; }; \
	echo "spare_cells: FAIL $$1 $$2 is on $$4, not $$3" > $(CHECKS_FIX_BAD_DIR)/lifted_check-spare-cells.expected; \
	echo "placed_cells: FAIL 1 spare cells in use are not on the fix list, first $$1" \
	  > $(CHECKS_FIX_BAD_DIR)/lifted_check-placed-cells.expected; \
	awk -v term="( $$1 $$2 )" -v net="$$4" $(CHECKS_MOVE_TERMINAL) $(CHECKS_FINAL_DEF) \
	  > $(CHECKS_FIX_BAD_DIR)/lifted.def \
	  || { echo "check-spare-cells-fix-bad: FAIL, $$1 $$2 could not be moved onto $$4"; exit 1; }
	$(call checks_fix_expect,check-spare-cells,CHECKS_FINAL_DEF,lifted)
	$(call checks_fix_expect,check-placed-cells,CHECKS_LAYOUT_DEF,lifted)
	@echo "check-spare-cells-fix-bad: both checks passed the fixed layout and failed on each bad copy, as they must"

# ------------------------------------------------------------------ register power
# Register groups with their load rate and power, from the activity and the
# per-instance power of a whole sign-off run on the same layout. The table is
# committed with its generator; name the run.
REGISTER_POWER_SIGNOFF ?= $(ROOT)/$(BUILD)/signoff/full
REGISTER_POWER_RUN     ?= signoff_seventh
REGISTER_POWER_TABLE   ?= $(ROOT)/runs/register_power_$(REGISTER_POWER_RUN).inc
REGISTER_COUNTS_TABLE  ?= $(ROOT)/runs/register_counts_$(REGISTER_POWER_RUN).inc

register-power:
	$(CHECKS_RUN) register_power.py --netlist $(CHECKS_FINAL_NETLIST) --liberty $(call CHECKS_LIBS,TT) \
	  --activity $(REGISTER_POWER_SIGNOFF)/activity/activity.tcl --power $(REGISTER_POWER_SIGNOFF)/power/instances.tsv \
	  --run $(REGISTER_POWER_RUN) --out $(REGISTER_POWER_TABLE)

register-counts:
	$(CHECKS_RUN) register_power.py --netlist $(CHECKS_SYNTH_NETLIST) --liberty $(call CHECKS_LIBS,TT) \
	  --run "$(REGISTER_POWER_RUN), synthesized netlist" --out $(REGISTER_COUNTS_TABLE)

# ------------------------------------------------------------------ planned size
# The table is generated from the synthesized netlist and the layout after the
# tree, and committed with its generator. Name the run that built the layout.
PLANNED_SIZE_DEF      ?= $(CHECKS_RESULTS)/4_1_cts.def
PLANNED_SIZE_RUN      ?= route_third

planned-size:
	$(CHECKS_RUN) planned_size.py --netlist $(CHECKS_SYNTH_NETLIST) --def $(PLANNED_SIZE_DEF) \
	  --lef $(CHECKS_LEFS) --run $(PLANNED_SIZE_RUN) --out $(CHECKS_PLANNED)

# The requirements' estimate of 48,000 as the plan must put the placed layout
# outside the window, and the generated plan must not.
CHECKS_BAD_PLAN       := $(ROOT)/tests/cases/checks/planned_estimate.rst

check-placed-cells-bad:
	@mkdir -p $(CHECKS_DIR)
	$(MAKE) --no-print-directory check-placed-cells CHECKS_LAYOUT_DEF=$(CHECKS_PLACED_DEF)
	$(MAKE) --no-print-directory check-placed-cells CHECKS_LAYOUT_DEF=$(CHECKS_PLACED_DEF) \
	  CHECKS_PLANNED=$(CHECKS_BAD_PLAN) > $(CHECKS_DIR)/placed_cells_bad.log 2>&1; \
	  echo $$? > $(CHECKS_DIR)/placed_cells_bad.status
	@cat $(CHECKS_DIR)/placed_cells_bad.log
	@test "$$(cat $(CHECKS_DIR)/placed_cells_bad.status)" != 0 \
	  && grep -q '^placed_cells: FAIL .* placed cells lie outside' $(CHECKS_DIR)/placed_cells_bad.log \
	  && ! grep -q '^placed_cells: cannot run' $(CHECKS_DIR)/placed_cells_bad.log \
	  && echo "check-placed-cells-bad: the check failed on the bad plan, as it must" \
	  || { echo "check-placed-cells-bad: FAIL, the check did not fail on the bad plan"; exit 1; }

# ------------------------------------------------------------------ netlist
check-port-registers:
	$(CHECKS_RUN) port_registers.py --netlist $(CHECKS_SYNTH_NETLIST) --lef $(CHECKS_LEFS) \
	  --liberty $(call CHECKS_LIBS,SS)

check-port-registers-layout:
	$(CHECKS_RUN) port_registers.py --def $(CHECKS_LAYOUT_DEF) --lef $(CHECKS_LEFS) \
	  --liberty $(call CHECKS_LIBS,SS)

# ------------------------------------------------------------------ bad inputs
# The port register check must pass every accepted shape and give exactly
# the listed failure lines on the rejected ones. A check that cannot run
# fails here too.
CHECKS_PORT_CASES     := $(ROOT)/tests/cases/checks/port_registers
CHECKS_PORT_GOOD_LOG  := $(CHECKS_DIR)/port_cases_good.log
CHECKS_PORT_BAD_LOG   := $(CHECKS_DIR)/port_cases_bad.log

check-port-registers-cases: stack
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_RUN) port_registers.py --netlist $(CHECKS_PORT_CASES)/good_ports.v --top port_cases \
	  --lef $(CHECKS_LEFS) --liberty $(call CHECKS_LIBS,SS) > $(CHECKS_PORT_GOOD_LOG); \
	  status=$$?; cat $(CHECKS_PORT_GOOD_LOG); \
	  test $$status -eq 0 && grep -qx 'port_registers: PASS' $(CHECKS_PORT_GOOD_LOG)
	$(CHECKS_RUN) port_registers.py --netlist $(CHECKS_PORT_CASES)/bad_ports.v --top port_cases \
	  --lef $(CHECKS_LEFS) --liberty $(call CHECKS_LIBS,SS) > $(CHECKS_PORT_BAD_LOG); \
	  status=$$?; cat $(CHECKS_PORT_BAD_LOG); missing=0; \
	  while IFS= read -r line; do \
	    grep -qxF "$$line" $(CHECKS_PORT_BAD_LOG) || { echo "port cases: no line '$$line'"; missing=1; }; \
	  done < $(CHECKS_PORT_CASES)/bad_ports.expected; \
	  test $$status -eq 1 && test $$missing -eq 0 && ! grep -q 'cannot run' $(CHECKS_PORT_BAD_LOG) \
	    && test "$$(grep -c '^port_registers: FAIL ' $(CHECKS_PORT_BAD_LOG))" -eq "$$(wc -l < $(CHECKS_PORT_CASES)/bad_ports.expected)"
	@echo "port cases: good_ports.v passes and bad_ports.v fails with every listed line"

# ------------------------------------------------------------------ simulation inputs
# The kit's cell Verilog is RVT only. The LVT and SLVT modules are written
# from it into the build folder at run time.
CHECKS_SIM_DIR        := $(CHECKS_DIR)/sim
CHECKS_CELLS_V        := $(CHECKS_SIM_DIR)/cells.v
CHECKS_CHAIN_TXT      := $(CHECKS_SIM_DIR)/chains.txt
CHECKS_ORDER_TXT      := $(CHECKS_SIM_DIR)/scan_order.txt
CHECKS_ORDER_PROBE    := $(CHECKS_SIM_DIR)/scan_order_cells.sv
CHECKS_SIM_MODELS      = $(CHECKS_CELLS_V) $(ROOT)/tb/models/fakeram_256x128.sv $(ROOT)/tb/models/fakeram7_128x64.sv

$(CHECKS_CELLS_V): $(ROOT)/checks/cell_models.py $(CHECKS_KIT_MODELS)
	@mkdir -p $(@D)
	$(CHECKS_RUN) cell_models.py --kit-models $(CHECKS_KIT_MODELS) --lef $(CHECKS_CELL_LEFS) --out $@

# The order list and the probe module that reads each listed flip-flop are
# written with the lengths, from the same chain file and netlist.
$(CHECKS_CHAIN_TXT): FORCE_CHECK_LISTS
	@mkdir -p $(@D)
	$(CHECKS_RUN) scan_chains.py --chains $(CHECKS_CHAINS) --netlist $(CHECKS_FINAL_NETLIST) --out $@ \
	  --order-out $(CHECKS_ORDER_TXT) --probe-out $(CHECKS_ORDER_PROBE)

# One file list per netlist; the simulator rules live with the tools.
$(CHECKS_SIM_DIR)/%.f: $(CHECKS_CELLS_V) FORCE_CHECK_LISTS
	@test -f "$(CHECKS_NETLIST_$*)" || { echo "checks: netlist '$(CHECKS_NETLIST_$*)' is missing"; exit 1; }
	@mkdir -p $(@D)
	printf '%s\n' $(CHECKS_SIM_MODELS) $(CHECKS_NETLIST_$*) $(CHECKS_PROBE_$*) $(ROOT)/tb/netlist/$(CHECKS_BENCH_$*).sv > $@

# The simulator runs of these two targets are with the tools.
check-scan-shift: $(CHECKS_SIM_DIR)/scan_final.f $(CHECKS_CHAIN_TXT)
check-xprop: $(CHECKS_SIM_DIR)/xprop_synth.f $(CHECKS_SIM_DIR)/xprop_final.f

CHECKS_NETLIST_scan_final  = $(CHECKS_FINAL_NETLIST)
CHECKS_PROBE_scan_final    = $(CHECKS_ORDER_PROBE)
CHECKS_NETLIST_xprop_synth = $(CHECKS_SYNTH_NETLIST)
CHECKS_NETLIST_xprop_final = $(CHECKS_FINAL_NETLIST)
CHECKS_BENCH_scan_final    = scan_shift_tb
CHECKS_BENCH_xprop_synth   = xprop_tb
CHECKS_BENCH_xprop_final   = xprop_tb

# ------------------------------------------------------------------ scan order, bad inputs
# Copies of the chain file, each run through the scan shift check in a
# folder of its own. With two cells of chain 3 swapped the simulation must
# fail on exactly those two, while the chain lengths still pass. A renamed
# cell, 16 or 18 chains and a missing file must each end in cannot run.
CHECKS_SCAN_BAD       := $(CHECKS_DIR)/scan_order_bad

define checks_scan_expect
	rm -rf $(CHECKS_SCAN_BAD)/$(1); \
	$(MAKE) --no-print-directory check-scan-shift CHECKS_CHAINS=$(CHECKS_SCAN_BAD)/$(1).json \
	  CHECKS_SIM_DIR=$(CHECKS_SCAN_BAD)/$(1) CHECKS_CELLS_V=$(CHECKS_CELLS_V) > $(CHECKS_SCAN_BAD)/$(1).log 2>&1; \
	status=$$?; cat $(CHECKS_SCAN_BAD)/$(1).log; \
	logs="$(CHECKS_SCAN_BAD)/$(1).log $$(ls $(CHECKS_SCAN_BAD)/$(1)/scan_final.log 2>/dev/null)"; missing=0; \
	while IFS= read -r line; do \
	  cat $$logs | grep -qF -- "$$line" || { echo "check-scan-shift-bad: no line '$$line' for $(1).json"; missing=1; }; \
	done < $(CHECKS_SCAN_BAD)/$(1).expected; \
	test $$status -ne 0 && test $$missing -eq 0 $(2) \
	  || { echo "check-scan-shift-bad: FAIL, the check did not fail as it must on $(1).json"; exit 1; }
endef

check-scan-shift-bad:
	@mkdir -p $(CHECKS_SCAN_BAD)
	$(CHECKS_PYTHON) $(ROOT)/tests/cases/checks/scan_order_cases.py --chains $(CHECKS_CHAINS) --out $(CHECKS_SCAN_BAD)
	@$(call checks_scan_expect,swapped,&& ! cat $$logs | grep -q 'cannot run')
	@$(call checks_scan_expect,renamed,)
	@$(call checks_scan_expect,sixteen,)
	@$(call checks_scan_expect,eighteen,)
	@$(call checks_scan_expect,missing,)
	@echo "check-scan-shift-bad: the check failed on the swapped cells and could not run on the other four files, as it must"

.PHONY: FORCE_CHECK_LISTS
FORCE_CHECK_LISTS:
