# Cerknica-DSC build. Results go to build/, a link to a cache folder.
SHELL := /bin/bash
BUILD ?= build
export BUILD

.PHONY: all check unit bench-signoff
all: check

# CONTINUOUS INTEGRATION
# The checks that every landing passes, in order; each runs even when an earlier one failed.
CHECKS := model-test cases-check unit bench-signoff bench-lanes4 flow-ci equivalence early floorplan-check checks checks-selftest
SIGNOFF_CI := lock,design,bench,coverage,mutants

check:
	python3 tests/run_checks.py $(CHECKS)

# Unit benches of the RTL's authors, the lane against the reference model.
unit:
	$(MAKE) -C tests/unit
	$(MAKE) -C tests/lane regress

bench-signoff:
	signoff run signoff/cerknica_dsc.toml --only $(SIGNOFF_CI) --out $(BUILD)/signoff/ci -j 8

include tools/tools.mk
include model/model.mk
include tb/tb.mk
include flow/flow.mk
include checks/checks.mk
