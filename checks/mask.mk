# ============================================================================
# mask.mk
# Start checksums and mask comparison of a metal fix
# ============================================================================

MASK_DIR              ?= $(CHECKS_DIR)/mask
MASK_TOP              ?= $(CHECKS_GDS_TOP)
MASK_LAYER_MAP        ?= $(CHECKS_KIT_LAYER_MAP)
START_SUMS_SCRIPT     := $(ROOT)/flow/start_sums.py

# ------------------------------------------------------------------ inputs
# The fix stage names its start layout, its fixed GDS and the layers that
# the fix may change. MASK_REBUILD_GDS is a second build of the base layout,
# or the base itself (check-mask-compare-bad).
START_DEF             ?=
START_GDS             ?=
START_SUMS            ?= $(ROOT)/flow/release_1_2.sha256
START_LABEL           ?= release_1_2
MASK_BASE_GDS         ?=
MASK_FIXED_GDS        ?=
MASK_MAY_CHANGE       ?=
MASK_REBUILD_GDS      ?=

# The DEF-to-GDS step writes placement blockages and regions on layer
# numbers that neither kit file gives. These two were matched against the
# 11 placement blockages and 4 regions of the release 1.2 DEF.
MASK_EXTRA_LAYERS     ?= PLACEMENT_BLK=26/0 REGIONS=27/0

mask_need = @$(foreach variable,$(1),test -n "$(strip $($(variable)))" \
              || { echo "$@: FAIL, $(variable) is not set"; exit 1; };) true

.PHONY: start-sums check-start-sums check-start-sums-bad check-mask-compare check-mask-compare-bad

# ------------------------------------------------------------------ start checksums
start-sums:
	$(call mask_need,START_DEF START_GDS START_LABEL)
	$(CHECKS_PYTHON) $(START_SUMS_SCRIPT) write --def $(START_DEF) --gds $(START_GDS) \
	  --label $(START_LABEL) --out $(ROOT)/flow/$(START_LABEL).sha256

check-start-sums:
	$(call mask_need,START_DEF START_GDS START_SUMS)
	$(CHECKS_PYTHON) $(START_SUMS_SCRIPT) check --def $(START_DEF) --gds $(START_GDS) --sums $(START_SUMS)

# A copy of the start DEF with one digit of the die area changed must fail
# on the DEF alone.
START_BAD_DEF         := $(MASK_DIR)/start_bad.def
START_BAD_LOG         := $(MASK_DIR)/start_bad.log

check-start-sums-bad:
	$(call mask_need,START_DEF START_GDS START_SUMS)
	@mkdir -p $(MASK_DIR)
	$(MAKE) --no-print-directory check-start-sums
	sed '0,/^DIEAREA ( 0 0 )/s//DIEAREA ( 1 0 )/' $(START_DEF) > $(START_BAD_DEF)
	@test "$$(cmp -l $(START_DEF) $(START_BAD_DEF) | wc -l)" -eq 1 \
	  || { echo "check-start-sums-bad: FAIL, the copy does not differ in exactly one character"; exit 1; }
	$(MAKE) --no-print-directory check-start-sums START_DEF=$(START_BAD_DEF) > $(START_BAD_LOG) 2>&1; \
	  echo $$? > $(START_BAD_LOG).status
	@cat $(START_BAD_LOG)
	@test "$$(cat $(START_BAD_LOG).status)" != 0 \
	  && grep -q '^start_sums: FAIL DEF ' $(START_BAD_LOG) \
	  && ! grep -q '^start_sums: FAIL GDS ' $(START_BAD_LOG) \
	  && ! grep -q '^start_sums: cannot run' $(START_BAD_LOG) \
	  && echo "check-start-sums-bad: the check failed on the changed DEF, as it must" \
	  || { echo "check-start-sums-bad: FAIL, the check did not fail on the DEF alone"; exit 1; }

# ------------------------------------------------------------------ mask comparison
check-mask-compare:
	$(call mask_need,MASK_BASE_GDS MASK_FIXED_GDS MASK_MAY_CHANGE)
	cd $(ROOT)/checks && $(CHECKS_KLAYOUT_PYTHON) mask_compare.py --base $(MASK_BASE_GDS) \
	  --fixed $(MASK_FIXED_GDS) --top $(MASK_TOP) --layer-map $(MASK_LAYER_MAP) \
	  --may-change $(MASK_MAY_CHANGE) $(addprefix --extra-layer ,$(MASK_EXTRA_LAYERS))

# MASK_REBUILD_GDS, compared with the base, must show no layer differing:
# a second build of the base where one is at hand, or else the base itself,
# which shows only that both inputs are read alike. A copy of the
# base with the first NAND2x1 of the top moved by one site (0.054 um) must
# fail on the gate layer, while M1, which the cell also holds, may change.
MASK_GOOD_LOG         := $(MASK_DIR)/mask_good.log
MASK_BAD_GDS          := $(MASK_DIR)/mask_bad.gds
MASK_BAD_LOG          := $(MASK_DIR)/mask_bad.log
MASK_BAD_CELL         := NAND2x1_ASAP7_75t_L
MASK_BAD_MAY_CHANGE   := M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6,V6,M7

check-mask-compare-bad:
	$(call mask_need,MASK_BASE_GDS MASK_REBUILD_GDS)
	@mkdir -p $(MASK_DIR)
	$(MAKE) --no-print-directory check-mask-compare MASK_FIXED_GDS=$(MASK_REBUILD_GDS) \
	  MASK_MAY_CHANGE=$(MASK_BAD_MAY_CHANGE) > $(MASK_GOOD_LOG) 2>&1; \
	  status=$$?; cat $(MASK_GOOD_LOG); \
	  test $$status -eq 0 && grep -qx 'mask_compare: layers that differ: none' $(MASK_GOOD_LOG) \
	  || { echo "check-mask-compare-bad: FAIL, MASK_REBUILD_GDS does not compare equal to the base"; exit 1; }
	$(CHECKS_KLAYOUT_PYTHON) -c 'import sys, klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.cell(sys.argv[3]); \
	  inst = next(inst for inst in top.each_inst() if inst.cell.name == sys.argv[4]); \
	  print("moved", inst.property(1), inst.cell.name, "from", inst.dtrans.disp); \
	  inst.transform(db.Trans(round(0.054 / layout.dbu), 0)); layout.write(sys.argv[2])' \
	  $(MASK_BASE_GDS) $(MASK_BAD_GDS) $(MASK_TOP) $(MASK_BAD_CELL)
	$(MAKE) --no-print-directory check-mask-compare MASK_FIXED_GDS=$(MASK_BAD_GDS) \
	  MASK_MAY_CHANGE=$(MASK_BAD_MAY_CHANGE) > $(MASK_BAD_LOG) 2>&1; \
	  echo $$? > $(MASK_BAD_LOG).status
	@cat $(MASK_BAD_LOG)
	@test "$$(cat $(MASK_BAD_LOG).status)" != 0 \
	  && grep -Eq '^mask_compare: FAIL layers outside the allowed set differ: (.*, )?GATE(,|$$)' $(MASK_BAD_LOG) \
	  && grep -Eq '^mask_compare: layers that differ: (.*, )?M1(,|$$)' $(MASK_BAD_LOG) \
	  && ! grep -Eq '^mask_compare: FAIL .*[ ,]M1(,|$$)' $(MASK_BAD_LOG) \
	  && ! grep -q '^mask_compare: cannot run' $(MASK_BAD_LOG) \
	  && echo "check-mask-compare-bad: the check failed on the gate layer of the moved cell, as it must" \
	  || { echo "check-mask-compare-bad: FAIL, the check did not fail on GATE with M1 allowed"; exit 1; }
