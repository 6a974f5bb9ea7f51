# Lane unit testbench: make -C tests/lane [CASE=small8 STREAM=0 STALL=0 ORDER=0 SEED=1]
ROOT := $(abspath ../..)
OUT ?= $(ROOT)/build/lane/bench
CASES ?= $(ROOT)/tests/cases
CASE ?= small8
STREAM ?= 0
STALL ?= 0
ORDER ?= 0
SEED ?= 1

SOURCES := $(ROOT)/rtl/dsc_pkg.sv \
  $(ROOT)/tests/unit/models/asap7_cells.sv \
  $(ROOT)/rtl/dsc_clock_gate.sv \
  $(ROOT)/rtl/dsc_lane_parse.sv \
  $(ROOT)/rtl/dsc_lane_recon.sv \
  $(ROOT)/rtl/dsc_lane_ich.sv \
  $(ROOT)/rtl/dsc_lane_linebuf.sv \
  $(ROOT)/rtl/dsc_lane_output.sv \
  $(ROOT)/rtl/dsc_lane.sv \
  $(ROOT)/tests/lane/dsc_lane_tb.sv

.PHONY: run build vectors
run: build vectors
	$(OUT)/obj/Vdsc_lane_tb +vectors=$(OUT)/$(CASE)-$(STREAM) +stall=$(STALL) +order=$(ORDER) +seed=$(SEED)

build: $(OUT)/obj/Vdsc_lane_tb

$(OUT)/obj/Vdsc_lane_tb: $(SOURCES)
	mkdir -p $(OUT)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY -Wno-TIMESCALEMOD --top-module dsc_lane_tb \
	  -Mdir $(OUT)/obj $(SOURCES)

vectors:
	python3 $(ROOT)/tests/lane/lane_vectors.py $(CASES)/$(CASE) $(STREAM) $(OUT)/$(CASE)-$(STREAM)

# Every stream of the model's cases, without and with random stalls, in four context orders
RUNS := small8:0 small12:3 modes:1 oversize:1 credits:0 credits:2 workload:0 workload:1

.PHONY: regress
regress: build
	@failed=0; \
	for run in $(RUNS); do \
	  case=$${run%%:*}; stream=$${run##*:}; \
	  python3 $(ROOT)/tests/lane/lane_vectors.py $(CASES)/$$case $$stream $(OUT)/$$case-$$stream > /dev/null || exit 1; \
	  for stall in 0 1; do for order in 0 1 2 3; do \
	    result=$$($(OUT)/obj/Vdsc_lane_tb +vectors=$(OUT)/$$case-$$stream +stall=$$stall +order=$$order \
	      +seed=$$((order + 7 * stall + 1)) 2>&1); \
	    if echo "$$result" | grep -q "^1 passed, 0 failed"; then status=pass; else status=FAIL; failed=$$((failed + 1)); fi; \
	    echo "$$case stream $$stream stall $$stall order $$order: $$status $$(echo "$$result" | grep FIGURE)"; \
	  done; done; \
	done; \
	echo "$$((64 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0
