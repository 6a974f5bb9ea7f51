# TESTBENCH
TB_DIR      := $(BUILD)/tb
TB_TOP      := cerknica_dsc_tb
TB_SIM      := $(TB_DIR)/obj/V$(TB_TOP)
TB_DESIGN   := python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
TB_FILES     = $(shell $(TB_DESIGN) '" ".join(d["files"] + d["bench"]["files"])')
TB_PERIOD    = $(shell $(TB_DESIGN) 'd["clocks"][0]["period_ns"]')
TB_KIT_RAMS := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog
TB_RAMS     := $(TB_DIR)/rams/fakeram7_256x256.v $(TB_DIR)/rams/fakeram_256x128.v
TB_CELLS    := tests/unit/models/asap7_cells.sv

.PHONY: bench bench-one bench-build

# The kit's SRAM models OR each write into the old word. The bench uses copies that write plainly.
$(TB_DIR)/rams/%.v: $(TB_KIT_RAMS)/%.v
	mkdir -p $(@D)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@
	grep -q '<= wd_in;' $@

$(TB_SIM): $(TB_RAMS) $(TB_CELLS) $(TB_FILES) design.json tb/tb.mk
	mkdir -p $(TB_DIR)/obj
	verilator --binary --timing -j 2 -O2 -CFLAGS -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module $(TB_TOP) -Mdir $(TB_DIR)/obj \
	  $(TB_RAMS) $(TB_CELLS) $(TB_FILES) > $(TB_DIR)/build.log 2>&1 || { tail -40 $(TB_DIR)/build.log; exit 1; }

bench-build: $(TB_SIM)

# Every run of design.json, each with the first clock's period last, as sign-off runs them.
bench: $(TB_SIM)
	mkdir -p $(TB_DIR)/logs
	@$(TB_DESIGN) '"\n".join(d["bench"]["plusargs"])' > $(TB_DIR)/runs.txt
	@failed=0; start=$$(date +%s.%N); \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  t0=$$(date +%s.%N); \
	  $(TB_SIM) $$args +period_ns=$(TB_PERIOD) > $(TB_DIR)/logs/$$name.log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $(TB_DIR)/logs/$$name.log | tail -n 1); \
	  printf '%-28s %-12s %6.1f s\n' "$$name" "$$last" $$(echo "$$(date +%s.%N) - $$t0" | bc); \
	  grep '^FIGURE' $(TB_DIR)/logs/$$name.log || true; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done < $(TB_DIR)/runs.txt; \
	printf 'all runs %6.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	exit $$failed

bench-one: $(TB_SIM)
	mkdir -p $(TB_DIR)/logs
	@args=$$($(TB_DESIGN) 'next((a for a in d["bench"]["plusargs"] if a.split()[0] == "+test=$(TEST)"), "+test=$(TEST)")'); \
	$(TB_SIM) $$args +period_ns=$(TB_PERIOD) $(ARGS) 2>&1 | tee $(TB_DIR)/logs/$(TEST).log | tail -n 40; \
	[ "$$(grep -v -e '^- ' -e '^FIGURE ' $(TB_DIR)/logs/$(TEST).log | tail -n 1)" = "BENCH PASS" ]

# FOUR DECODER LANES
# The same testbench around an RTL build with NUM_LANES = 4, for the runs listed here.
TB4_DIR  := $(BUILD)/tb4
TB4_SIM  := $(TB4_DIR)/obj/V$(TB_TOP)
TB4_RUNS := +test=inflight_shared +test=inflight_random,+seed=3 +test=inflight_random,+seed=8 +test=drop_whole +test=drop_tall

.PHONY: bench-lanes4

$(TB4_SIM): $(TB_RAMS) $(TB_CELLS) $(TB_FILES) design.json tb/tb.mk
	mkdir -p $(TB4_DIR)/obj
	verilator --binary --timing -j 2 -O2 -CFLAGS -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module $(TB_TOP) -Mdir $(TB4_DIR)/obj '+define+DUT_PARAMETERS=#(.NUM_LANES(4))' \
	  $(TB_RAMS) $(TB_CELLS) $(TB_FILES) > $(TB4_DIR)/build.log 2>&1 || { tail -40 $(TB4_DIR)/build.log; exit 1; }

bench-lanes4: $(TB4_SIM)
	mkdir -p $(TB4_DIR)/logs
	@failed=0; \
	for args in $(TB4_RUNS); do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  $(TB4_SIM) $$(echo "$$args" | tr ',' ' ') +period_ns=$(TB_PERIOD) > $(TB4_DIR)/logs/$$name.log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $(TB4_DIR)/logs/$$name.log | tail -n 1); \
	  printf '%-28s %s\n' "$$name" "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	test -n "$(TB4_RUNS)" && exit $$failed
