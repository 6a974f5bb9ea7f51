# REFERENCE MODEL AND TEST CASES
MODEL_PYTHON ?= python3
MODEL_CASES_CHECK := $(BUILD)/model/cases

.PHONY: cases cases-check model-test

cases:
	rm -rf $(filter-out tests/cases/protocol,$(wildcard tests/cases/*))
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases

# The committed cases must equal a fresh generation, file for file.
cases-check:
	rm -rf $(MODEL_CASES_CHECK)
	$(MODEL_PYTHON) model/gen_cases.py --out $(MODEL_CASES_CHECK)
	diff -r -q -x protocol tests/cases $(MODEL_CASES_CHECK)

model-test:
	$(MODEL_PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

include model/murphi/murphi.mk
