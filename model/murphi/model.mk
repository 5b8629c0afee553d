# ============================================================================
# model.mk
# Protocol model checks of the list read path
# ============================================================================

MODEL_DIR                 := model/murphi
MODEL_BUILD               := $(BUILD)/murphi
MODEL_NAMES               := list_protocol read_pipeline
MODEL_RULES               := CANCEL_YOUNGER RECHECK_ENTRY RECHECK_OLDER_END CANCEL_NEXT LINE_EVENT
MODEL_RULES_read_pipeline := CANCEL_WAITER OLDER_END_AT_START DIRECT_ID DIRECT_OLDER
MODEL_LIMIT_S             := 600
RUMUR                     ?= rumur
MODEL_CC                  ?= gcc
MODEL_CFLAGS              := -std=c11 -O2 -mcx16

.PHONY: model model-tool

model-tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: $(MODEL_CC) not found" >&2; exit 1; }

# ------------------------------------------------------------------ one verifier
# $(1) source, $(2) verifier name
define model_build
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection stuttering --threads $(THREADS) --output $(MODEL_BUILD)/$(2).c $(1)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
endef

# ------------------------------------------------------------------ runs
# Every model must pass as written, and fail once each ordering rule is
# switched off, so that the properties are seen to catch the faults. A cover
# that is never hit counts as an error, so a passing run has reached every one.
model: model-tool
	@for name in $(MODEL_NAMES); do \
	  $(MAKE) --no-print-directory model-one MODEL_NAME=$$name || exit 1; \
	done
	@$(MAKE) --no-print-directory model-table-full
	@$(MAKE) --no-print-directory model-no-early
	@echo "model: all models pass and every rule is needed"

.PHONY: model-one model-table-full model-no-early
model-one:
	$(call model_build,$(MODEL_DIR)/$(MODEL_NAME).m,$(MODEL_NAME))
	@timeout $(MODEL_LIMIT_S) $(MODEL_BUILD)/$(MODEL_NAME) > $(MODEL_BUILD)/$(MODEL_NAME).log 2>&1; \
	  status=$$?; \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$(MODEL_NAME).log | sed "s/^\s*/$(MODEL_NAME): /"; \
	  grep -E "cover .* hit" $(MODEL_BUILD)/$(MODEL_NAME).log | sed "s/^\s*/$(MODEL_NAME): /"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(MODEL_NAME).log; then \
	    echo "model: $(MODEL_NAME) FAILED (exit $$status), see $(MODEL_BUILD)/$(MODEL_NAME).log" >&2; exit 1; \
	  fi
	@for rule in $(MODEL_RULES) $(MODEL_RULES_$(MODEL_NAME)); do \
	  variant=$(MODEL_NAME)_no_$$rule; \
	  sed "s/^\(  $$rule *\): 1;/\1: 0;/" $(MODEL_DIR)/$(MODEL_NAME).m > $(MODEL_BUILD)/$$variant.m; \
	  grep -q "^  $$rule *: 0;" $(MODEL_BUILD)/$$variant.m || { echo "model: switch $$rule not found" >&2; exit 1; }; \
	  $(RUMUR) --deadlock-detection stuttering --threads $(THREADS) --output $(MODEL_BUILD)/$$variant.c $(MODEL_BUILD)/$$variant.m >/dev/null || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$variant $(MODEL_BUILD)/$$variant.c -lpthread || exit 1; \
	  timeout $(MODEL_LIMIT_S) $(MODEL_BUILD)/$$variant > $(MODEL_BUILD)/$$variant.log 2>&1; \
	  if grep -q "error trace for" $(MODEL_BUILD)/$$variant.log; then \
	    echo "$$variant: fails as expected after $$(grep -c '^Rule .* fired' $(MODEL_BUILD)/$$variant.log) steps:$$(grep -A2 'error trace for' $(MODEL_BUILD)/$$variant.log | tail -1)"; \
	  else \
	    echo "model: $$variant gave no error trace, so the rule $$rule is not shown to be needed" >&2; exit 1; \
	  fi; \
	done

# ------------------------------------------------------------------ full hold table
# With one hold entry for two bursts, a held queue head must wait for a free
# entry, which the two-entry run never reaches.
model-table-full:
	@mkdir -p $(MODEL_BUILD)
	sed "s/^\(  HOLDS *\): 2;/\1: 1;/" $(MODEL_DIR)/read_pipeline.m > $(MODEL_BUILD)/read_pipeline_one_hold.m
	@grep -q "^  HOLDS *: 1;" $(MODEL_BUILD)/read_pipeline_one_hold.m || { echo "model: HOLDS not found" >&2; exit 1; }
	$(call model_build,$(MODEL_BUILD)/read_pipeline_one_hold.m,read_pipeline_one_hold)
	@timeout $(MODEL_LIMIT_S) $(MODEL_BUILD)/read_pipeline_one_hold > $(MODEL_BUILD)/read_pipeline_one_hold.log 2>&1; \
	  status=$$?; \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/read_pipeline_one_hold.log | sed "s/^\s*/read_pipeline_one_hold: /"; \
	  grep -E "cover .* hit" $(MODEL_BUILD)/read_pipeline_one_hold.log | sed "s/^\s*/read_pipeline_one_hold: /"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/read_pipeline_one_hold.log; then \
	    echo "model: read_pipeline_one_hold FAILED (exit $$status)" >&2; exit 1; \
	  fi

# ------------------------------------------------------------------ covers
# Without the start behind a last beat at the check the cycle model must still
# pass every property and miss both back-to-back covers, so that they are seen
# to fail. The other covers do not depend on that start.
model-no-early:
	@mkdir -p $(MODEL_BUILD)
	sed "s/^\(  EARLY_START *\): 1;/\1: 0;/" $(MODEL_DIR)/read_pipeline.m > $(MODEL_BUILD)/read_pipeline_no_EARLY_START.m
	@grep -q "^  EARLY_START *: 0;" $(MODEL_BUILD)/read_pipeline_no_EARLY_START.m || { echo "model: EARLY_START not found" >&2; exit 1; }
	$(call model_build,$(MODEL_BUILD)/read_pipeline_no_EARLY_START.m,read_pipeline_no_EARLY_START)
	@log=$(MODEL_BUILD)/read_pipeline_no_EARLY_START.log; \
	  timeout $(MODEL_LIMIT_S) $(MODEL_BUILD)/read_pipeline_no_EARLY_START > $$log 2>&1; \
	  grep -E "states, .* rules fired" $$log | sed "s/^\s*/read_pipeline_no_EARLY_START: /"; \
	  if ! grep -q "Status:" $$log || grep -q "error trace for" $$log || grep -q 'cover ".*the last beat.*" hit [0-9]' $$log || \
	     [ $$(grep -c 'cover ".*the last beat.*" not hit' $$log) -ne 2 ]; then \
	    echo "model: read_pipeline_no_EARLY_START should pass every property and miss both back-to-back covers, see $$log" >&2; exit 1; \
	  fi; \
	  echo "read_pipeline_no_EARLY_START: misses both back-to-back covers as expected"
