# FOUR-STATE TESTBENCH RUNS
POPPY      ?= poppy
SIM_DIR    := $(BUILD)/tb/poppy
SIM_SEED   ?= 1
SIM_DESIGN := python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
SIM_FILES  := $(BUILD)/tb/rams/fakeram7_256x256.v $(BUILD)/tb/rams/fakeram_256x128.v \
              tests/unit/models/asap7_cells.sv

.PHONY: sim-bench sim-one

$(SIM_DIR)/files.f: design.json tools/sim.mk $(SIM_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(SIM_FILES) > $@
	$(SIM_DESIGN) '"\n".join(d["files"] + d["bench"]["files"])' >> $@

# Every run of design.json with the first clock's period last, one thread each.
sim-bench: $(SIM_DIR)/files.f
	mkdir -p $(SIM_DIR)/logs
	@period=$$($(SIM_DESIGN) 'd["clocks"][0]["period_ns"]'); failed=0; \
	$(SIM_DESIGN) '"\n".join(d["bench"]["plusargs"])' > $(SIM_DIR)/runs.txt; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  $(POPPY) sim -f $(SIM_DIR)/files.f --top cerknica_dsc_tb --timescale 1ns/1ps --threads 1 \
	    --build-threads 2 --seed $(SIM_SEED) $$args +period_ns=$$period > $(SIM_DIR)/logs/$$name.log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $(SIM_DIR)/logs/$$name.log | tail -n 1); \
	  printf '%-28s %s\n' "$$name" "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$failed

sim-one: $(SIM_DIR)/files.f
	mkdir -p $(SIM_DIR)/logs
	$(POPPY) sim -f $(SIM_DIR)/files.f --top cerknica_dsc_tb --timescale 1ns/1ps --threads 1 --build-threads 2 \
	  --seed $(SIM_SEED) +test=$(TEST) $(ARGS) +period_ns=$$($(SIM_DESIGN) 'd["clocks"][0]["period_ns"]') \
	  $(if $(VCD),-vcd $(SIM_DIR)/$(TEST).vcd) > $(SIM_DIR)/logs/$(TEST).log 2>&1; \
	  grep -v '^- ' $(SIM_DIR)/logs/$(TEST).log | tail -n 20

# WORKLOAD ACTIVITY
# The workload runs for the tree power check (make check-tree-power), on the RTL to find the
# start of the window and on the routed netlist to write its activity. One simulation thread and
# one build thread each, yet a netlist run that writes activity keeps about two cores busy. The
# start of the activity is in ticks of the 1 ps precision.
POWER_SIM = $(POPPY) sim --top cerknica_dsc_tb --top tree_power_window --timescale 1ns/1ps --threads 1 \
  --build-threads 1 --seed 1 -nospecify
POWER_SIM_DUMP = --activity {dump} --activity-scope cerknica_dsc_tb.dut --activity-from {start_ps}
