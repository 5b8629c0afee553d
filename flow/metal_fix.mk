# ============================================================================
# metal_fix.mk
# Large-page fault fix in metal and via layers on release 1.2
# ============================================================================

# ------------------------------------------------------------------ start
# The start is the layout of release 1.2 after its ECO stage, rebuilt by the
# release's own make from an export of its commit, in a build folder inside
# the export. Nothing of this checkout goes into it.
FIX_BASE_COMMIT  := c7a4d0b
FIX_BASE_SRC     := $(ROOT)/$(BUILD)/fix/release_1_2
FIX_BASE_BUILD   := $(FIX_BASE_SRC)/build
FIX_BASE_RESULTS := $(FIX_BASE_BUILD)/flow/results/asap7/oxbow_plb
FIX_START        := $(FIX_BASE_RESULTS)/eco
FIX_START_SUMS   := $(ROOT)/flow/release_1_2.sha256
FIX_RESULTS      := $(FLOW_WORK)/results/asap7/oxbow_plb/fix
FIX_LOGS         := $(FLOW_WORK)/logs/asap7/oxbow_plb/fix

# The export's make must not see this make's variables.
FIX_BASE_MAKE     = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FIX_BASE_SRC)

.PHONY: fix fix-start fix-record

$(FIX_BASE_SRC)/.commit:
	rm -rf $(FIX_BASE_SRC)
	mkdir -p $(FIX_BASE_SRC)
	git -C $(ROOT) cat-file -e $(FIX_BASE_COMMIT)^{commit} \
	  || { echo "metal fix: commit $(FIX_BASE_COMMIT) of release 1.2 is not in this clone"; exit 1; }
	git -C $(ROOT) archive $(FIX_BASE_COMMIT) | tar -x -C $(FIX_BASE_SRC)
	echo $(FIX_BASE_COMMIT) > $@

$(FIX_START)/6_final.gds $(FIX_START)/6_final.def $(FIX_START)/6_final.odb &: $(FIX_BASE_SRC)/.commit
	$(FIX_BASE_MAKE) eco

# A start that differs from release 1.2 is refused.
$(FIX_RESULTS)/start_sums.log: $(FIX_START)/6_final.gds $(FIX_START_SUMS) $(ROOT)/flow/start_sums.py
	mkdir -p $(@D)
	python3 $(ROOT)/flow/start_sums.py check --def $(FIX_START)/6_final.def --gds $(FIX_START)/6_final.gds \
	  --sums $(FIX_START_SUMS) > $@.part; status=$$?; cat $@.part; \
	  test $$status -eq 0 && mv $@.part $@

fix-start: $(FIX_RESULTS)/start_sums.log

# ------------------------------------------------------------------ fix stage
FIX_LIBS = $(call ECO_LIBS,$(1))

# The stage reads this checkout's seven-layer platform copy, which a build
# folder that begins empty has not made yet.
$(FIX_RESULTS)/6_1_fill.odb $(FIX_RESULTS)/6_1_fill.sdc $(FIX_RESULTS)/fix_spares.tsv $(FIX_RESULTS)/fix_nets.txt &: \
  $(FIX_RESULTS)/start_sums.log $(ROOT)/flow/metal_fix.tcl | $(FLOW_PLATFORM)/config.mk
	mkdir -p $(FIX_RESULTS) $(FIX_LOGS)
	FIX_SLOW_LIBS="$(call FIX_LIBS,SS)" FIX_FAST_LIBS="$(call FIX_LIBS,FF)" FIX_ODB=$(FIX_START)/6_final.odb \
	  FIX_SDC=$(FIX_START)/6_1_fill.sdc FIX_OUT=$(FIX_RESULTS) PLATFORM_DIR=$(FLOW_PLATFORM) \
	  RCX_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules \
	  $(PNR_EXE) -threads 8 -exit $(ROOT)/flow/metal_fix.tcl > $(FIX_RESULTS)/fix.log 2>&1 \
	  || { tail -n 20 $(FIX_RESULTS)/fix.log; exit 1; }
	grep '^metal_fix:' $(FIX_RESULTS)/fix.log

$(FIX_RESULTS)/6_final.gds $(FIX_RESULTS)/6_final.def &: $(FIX_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) FLOW_VARIANT=fix do-6_report do-gds

# ------------------------------------------------------------------ record
# Cells, pins and supply wiring against the start, and the nets that differ,
# which must be exactly those that the stage lists.
FIX_RECORD_LABEL ?= fix_first

$(FIX_RESULTS)/fix_record.log: $(FIX_RESULTS)/6_final.def $(FIX_RESULTS)/fix_nets.txt $(ROOT)/flow/fix_record.py
	python3 $(ROOT)/flow/fix_record.py --start $(FIX_START)/6_final.def --fixed $(FIX_RESULTS)/6_final.def \
	  --nets $(FIX_RESULTS)/fix_nets.txt --tech-lef $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  --label $(FIX_RECORD_LABEL) --out $(FIX_RESULTS)/fix_record.inc > $@.part; status=$$?; cat $@.part; \
	  test $$status -eq 0 && mv $@.part $@

fix-record: $(FIX_RESULTS)/fix_record.log

# The record must fail when a net that differs is left off the list.
FIX_RECORD_BAD = $(CHECKS_DIR)/fix_record_bad

.PHONY: check-fix-record-bad
check-fix-record-bad: $(FIX_RESULTS)/fix_record.log
	mkdir -p $(FIX_RECORD_BAD)
	tail -n +2 $(FIX_RESULTS)/fix_nets.txt > $(FIX_RECORD_BAD)/nets.txt
	dropped=$$(head -n 1 $(FIX_RESULTS)/fix_nets.txt); \
	python3 $(ROOT)/flow/fix_record.py --start $(FIX_START)/6_final.def --fixed $(FIX_RESULTS)/6_final.def \
	  --nets $(FIX_RECORD_BAD)/nets.txt --tech-lef $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  --label bad > $(FIX_RECORD_BAD)/record.log; status=$$?; cat $(FIX_RECORD_BAD)/record.log; \
	test $$status -ne 0 && grep -q "^fix_record: FAIL 1 nets differ that the fix does not list, first \['$$dropped'\]" \
	  $(FIX_RECORD_BAD)/record.log && ! grep -q 'cannot run' $(FIX_RECORD_BAD)/record.log \
	  && echo "check-fix-record-bad: the record failed on the list without $$dropped, as it must" \
	  || { echo "check-fix-record-bad: FAIL, the record did not fail on the short list"; exit 1; }

fix: $(FIX_RESULTS)/fix_record.log $(FIX_RESULTS)/6_final.gds

# ------------------------------------------------------------------ checks of the fixed layout
# The fixed layout's floorplan, placement, scan chains, bumps and synthesis
# cell report are those of the start.
FIX_CHECK_VARS = CHECKS_RESULTS=$(FIX_RESULTS) CHECKS_BASE_RESULTS=$(FIX_BASE_RESULTS)/base \
  CHECKS_CHAINS=$(FIX_BASE_BUILD)/flow/scan_chains.json CHECKS_CELL_REPORT=$(FIX_BASE_BUILD)/synth/cells.rpt \
  CHECKS_FIX_LIST=$(FIX_RESULTS)/fix_spares.tsv
VIEWS_BUMPS ?= $(FIX_BASE_BUILD)/flow/bumps.json

# The fix may change the masks of the routing layers and their vias; every
# layer below V1 must equal release 1.2's. No second build of release 1.2
# is kept, so the good case of the comparison's bad-input check compares
# the start with itself; the start checksums show that the rebuild equals
# the release.
FIX_MASK_LAYERS = V1,M2,V2,M3,V3,M4,V4,M5,V5,M6,V6,M7
FIX_CHECK_VARS += MASK_BASE_GDS=$(FIX_START)/6_final.gds MASK_FIXED_GDS=$(FIX_RESULTS)/6_final.gds \
  MASK_MAY_CHANGE=$(FIX_MASK_LAYERS) START_DEF=$(FIX_START)/6_final.def START_GDS=$(FIX_START)/6_final.gds \
  START_SUMS=$(FIX_START_SUMS) MASK_REBUILD_GDS=$(FIX_START)/6_final.gds

# Every check of a layout, and those of the fix with their bad inputs.
FIX_CHECKS = $(CHECKS_ALL) fix-record check-fix-record-bad check-mask-compare check-start-sums-bad check-mask-compare-bad \
  check-spare-cells-fix-bad

.PHONY: own-checks-fix
own-checks-fix:
	$(call checks_group,$(FIX_CHECKS),)

# ------------------------------------------------------------------ paths of the fix
# Setup at SS and hold at FF of the paths through the new gate, with the
# parasitics and the function-mode SDC of a whole sign-off run.
FIX_PATHS_RUN  ?= $(ROOT)/$(BUILD)/signoff/full
FIX_PATHS_OUT   = $(FIX_PATHS_RUN)/fix_paths
FIX_PATHS_LEFS  = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS)

.PHONY: fix-paths
fix-paths:
	mkdir -p $(FIX_PATHS_OUT)
	for step in SS:max FF:min; do corner=$${step%:*}; kind=$${step#*:}; \
	  FIX_PATHS_LEFS="$(FIX_PATHS_LEFS)" FIX_PATHS_DEF=$(FIX_RESULTS)/6_final.def \
	  FIX_PATHS_LIBS="$$([ $$corner = SS ] && echo '$(call ECO_LIBS,SS)' || echo '$(call ECO_LIBS,FF)')" \
	  FIX_PATHS_SDC=$(ROOT)/constraints/oxbow_plb_func.sdc FIX_PATHS_SPEF=$(FIX_PATHS_RUN)/parasitics/$$corner.spef \
	  FIX_PATHS_KIND=$$kind FIX_PATHS_CORNER=$$corner FIX_PATHS_THROUGH=spare_54_nand_0/Y \
	  $(CHECKS_STA) -no_splash -no_init -threads $(THREADS) -exit $(ROOT)/flow/fix_paths.tcl \
	    > $(FIX_PATHS_OUT)/$$corner.rpt 2>&1 || { tail -n 20 $(FIX_PATHS_OUT)/$$corner.rpt; exit 1; }; \
	done
	grep -h '^fix_paths:' $(FIX_PATHS_OUT)/SS.rpt $(FIX_PATHS_OUT)/FF.rpt

# ------------------------------------------------------------------ picture
# The area of the fix, with the five changed nets drawn in the colours of
# their layers (M2 cyan, M3 yellow, M4 magenta, M5 orange, M6 lime) and each via as a white square.
FIX_PICTURE_AREA       = 58 156 96 176
FIX_PICTURE_RESOLUTION = 0.02

.PHONY: fix-picture
fix-picture: $(FIX_RESULTS)/fix_record.log
	mkdir -p $(ROOT)/doc/figures
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$(FIX_RESULTS)/6_final.def \
	  FLOW_PICTURE_LEFS="$(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS)" \
	  FLOW_PICTURE_AREA="$(FIX_PICTURE_AREA)" FLOW_PICTURE_RESOLUTION=$(FIX_PICTURE_RESOLUTION) \
	  FLOW_PICTURE_PNG=$(FLOW_WORK)/fix_area.png $(PICTURE_EXE) -no_init -exit $(ROOT)/flow/picture_fix.tcl
	python3 $(ROOT)/flow/picture_fix.py --def $(FIX_RESULTS)/6_final.def --nets $(FIX_RESULTS)/fix_nets.txt \
	  --png $(FLOW_WORK)/fix_area.png --area "$(FIX_PICTURE_AREA)" --resolution $(FIX_PICTURE_RESOLUTION) \
	  --out $(FLOW_WORK)/fix_nets.png
	convert $(FLOW_WORK)/fix_nets.png -resize 900x $(ROOT)/doc/figures/oxbow_plb_fix.png
