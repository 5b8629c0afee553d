# ============================================================================
# model.mk
# Reference model tests and testbench case files
# ============================================================================

MODEL_PYTHON ?= python3
CASES_DIR    := tests/cases

.PHONY: cases cases-check model-test

# ------------------------------------------------------------------ case files
cases:
	$(MODEL_PYTHON) model/gen_cases.py --out $(CASES_DIR)

cases-check:
	$(MODEL_PYTHON) model/gen_cases.py --check $(CASES_DIR)

# ------------------------------------------------------------------ model tests
# Byte code and the pytest cache stay out of the source tree.
model-test:
	mkdir -p $(BUILD)/model
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) -m pytest -q -p no:cacheprovider \
	  --junitxml=$(BUILD)/model/pytest.xml model/tests
