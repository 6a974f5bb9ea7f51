# SETTINGS
# Standing alone (make -f checks/checks.mk), the flow's and the tools' variables are read here.
BUILD ?= build
ifndef FLOW_OUT
include tools/tools.mk
include flow/flow.mk
.DEFAULT_GOAL := checks
endif
include tools/checks.mk

CHECK_OUT := $(BUILD)/checks
CHECK_PYTHON ?= python3
CHECK_TIMEOUT := 900
export PLATFORM_DIR

# Inputs from the flow. CHECK_AFTER names the flow stage that must be built first; set it empty
# to check what is in build/ without running the flow.
CHECK_AFTER ?= $(FLOW_OUT)/7_legal.odb
CHECK_NETLIST ?= $(PLACED_NETLIST)
CHECK_CHAINS ?= $(FLOW_OUT)/scan_chains.txt
CHECK_DEFS = $(wildcard $(FLOW_OUT)/$(FLOW_TOP)_*.def)
CHECK_DEF ?= $(firstword $(shell ls -t $(filter-out %/rotated.def,$(CHECK_DEFS)) 2>/dev/null))

.PHONY: checks checks-selftest check-scan check-scan-selftest check-xstate check-xstate-selftest \
  check-slvt check-slvt-selftest check-m7 check-m7-selftest

checks: check-scan check-xstate check-slvt check-m7
checks-selftest: check-scan-selftest check-xstate-selftest check-slvt-selftest check-m7-selftest

# SCAN SHIFT
SCAN_SHIFT = $(CHECK_PYTHON) checks/scan_shift.py --timeout $(CHECK_TIMEOUT) --simulator "$(SCAN_SIM)"

check-scan: $(CHECK_AFTER)
	@mkdir -p $(CHECK_OUT)/scan
	$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --out $(CHECK_OUT)/scan/run \
	  > $(CHECK_OUT)/scan/run.log; status=$$?; cat $(CHECK_OUT)/scan/run.log; exit $$status

# Two bad inputs. A copy of the list moves the last flop of chain 2 to the head of chain 3 and
# calls chain 6 core. A copy of the netlist feeds the hundredth flop of chain 4 from scan_in[4],
# which cuts the 99 flops before it out of the chain.
SCAN_CUT = $(shell awk '/^chain 4 / { inside = 1; next } /^chain/ { inside = 0 } inside && ++count == 100 { print $$1 }' \
  $(CHECK_CHAINS))

check-scan-selftest: $(CHECK_AFTER)
	@mkdir -p $(CHECK_OUT)/scan/selftest
	awk '/^chain/ { chain = $$2; if (chain == 2) $$6 -= 1; if (chain == 3) { $$6 += 1; print; print held; next } \
	  if (chain == 6) $$3 = "core" } chain == 2 && !/^chain/ { if (held != "") print held; held = $$0; next } \
	  { print }' $(CHECK_CHAINS) > $(CHECK_OUT)/scan/selftest/scan_chains.txt
	! $(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --chains $(CHECK_OUT)/scan/selftest/scan_chains.txt \
	  --out $(CHECK_OUT)/scan/selftest/list > $(CHECK_OUT)/scan/selftest/list.log
	grep -q "^FAIL chain 2 (core): .* listed 3... flops; it shifts as" $(CHECK_OUT)/scan/selftest/list.log
	grep -q "^FAIL chain 3 (core): .* listed 3... flops; it shifts as" $(CHECK_OUT)/scan/selftest/list.log
	grep -q "^FAIL chain 6 (core) has flops clocked from {'link'" $(CHECK_OUT)/scan/selftest/list.log
	test -n '$(SCAN_CUT)'
	awk -v flop='$(SCAN_CUT)' 'index($$0, "\\" flop " ") { inside = 1 } \
	  inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(scan_in[4])"); inside = 0; cut = 1 } { print } \
	  END { exit !cut }' $(CHECK_NETLIST) > $(CHECK_OUT)/scan/selftest/cut.v
	! $(SCAN_SHIFT) --netlist $(CHECK_OUT)/scan/selftest/cut.v --chains $(CHECK_CHAINS) \
	  --out $(CHECK_OUT)/scan/selftest/cut > $(CHECK_OUT)/scan/selftest/cut.log
	grep -q "^FAIL chain 4 (core): .* it shifts as [0-9]* stages" $(CHECK_OUT)/scan/selftest/cut.log
	@echo "scan shift self-test: the check failed on both bad inputs, as it must"

# FOUR-STATE RESET
# The bench runs on the RTL and on the flow's netlist, in each mode.
XSTATE_MODES := hr lr shift
XSTATE_RAMS = $(PLATFORM_DIR)/verilog/fakeram7_256x256.v $(PLATFORM_DIR)/verilog/fakeram_256x128.v

$(CHECK_OUT)/xstate/rtl.f: FORCE
	@mkdir -p $(@D)
	printf '%s\n' $(XSTATE_RAMS) tests/unit/models/asap7_cells.sv $(RTL_FILES) checks/reset_xstate_tb.sv > $@

$(CHECK_OUT)/xstate/netlist.f: $(CHECK_AFTER) FORCE
	@mkdir -p $(@D)/models
	$(CHECK_PYTHON) checks/scan_shift.py --netlist $(CHECK_NETLIST) --out $(@D)/models --models-only
	printf '%s\n' $(XSTATE_RAMS) $(@D)/models/cells.v $(@D)/models/clock_gates.v $(CHECK_NETLIST) \
	  checks/reset_xstate_tb.sv > $@

check-xstate: $(CHECK_OUT)/xstate/rtl.f $(CHECK_OUT)/xstate/netlist.f
	@failed=0; for design in rtl netlist; do for mode in $(XSTATE_MODES); do \
	  log=$(CHECK_OUT)/xstate/$$design-$$mode.log; \
	  extra=$$([ $$design = netlist ] && echo "-nospecify +stitched"); \
	  start=$$(date +%s); \
	  timeout $(CHECK_TIMEOUT) $(XSTATE_SIM) -f $(CHECK_OUT)/xstate/$$design.f $$extra \
	    +mode=$$mode > $$log 2>&1; \
	  status=$$?; \
	  echo "$$design $$mode: $$(grep '^XSTATE [a-z]*:' $$log | sed 's/^XSTATE [a-z]*: //' | paste -s -d ';' - | sed 's/;/; /g'), $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -qx 'XSTATE PASS' $$log; then \
	    grep '^XSTATE' $$log | head -n 10; echo "check-xstate: $$design $$mode failed (exit $$status)"; failed=1; \
	  fi; \
	done; done; exit $$failed

# With no reset ever asserted, the outputs must be seen unknown.
check-xstate-selftest: $(CHECK_OUT)/xstate/rtl.f
	! timeout $(CHECK_TIMEOUT) $(XSTATE_SIM) -f $< +mode=hr +skip=all > $(CHECK_OUT)/xstate/selftest.log 2>&1
	grep -q "^XSTATE out_valid unknown at" $(CHECK_OUT)/xstate/selftest.log
	grep -q "^XSTATE irq unknown at" $(CHECK_OUT)/xstate/selftest.log
	@echo "four-state reset self-test: the check failed as it must"

# SLVT SHARE
check-slvt: $(CHECK_AFTER)
	@test -n "$(CHECK_DEF)" || { echo "check-slvt: no DEF of the flow in $(FLOW_OUT)"; exit 1; }
	$(CHECK_PYTHON) checks/slvt_share.py $(CHECK_DEF)
	$(CHECK_PYTHON) checks/slvt_share.py $(CHECK_NETLIST)

# A copy of the netlist with every RVT cell renamed to its SLVT twin must fail.
check-slvt-selftest: $(CHECK_AFTER)
	@mkdir -p $(CHECK_OUT)/slvt
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_NETLIST) > $(CHECK_OUT)/slvt/all_slvt.v
	! $(CHECK_PYTHON) checks/slvt_share.py $(CHECK_OUT)/slvt/all_slvt.v > $(CHECK_OUT)/slvt/selftest.log
	grep -q "^SLVT SHARE FAIL: .* limit 28%" $(CHECK_OUT)/slvt/selftest.log
	@echo "SLVT share self-test: the check failed as it must"

# M7 RESERVATION
check-m7: $(CHECK_AFTER)
	@test -n "$(CHECK_DEF)" || { echo "check-m7: no DEF of the flow in $(FLOW_OUT)"; exit 1; }
	$(CHECK_PYTHON) checks/m7_reservation.py $(CHECK_DEF)

# A copy of the DEF with its first M7 supply strap moved east by half a band period (6.144 um at
# 1000 units a micron) must fail. The straps lie 2.048 um from a band, so the moved one ends up
# across a band's edge.
check-m7-selftest: $(CHECK_AFTER)
	@test -n "$(CHECK_DEF)" || { echo "check-m7-selftest: no DEF of the flow in $(FLOW_OUT)"; exit 1; }
	@mkdir -p $(CHECK_OUT)/m7
	awk '!moved && /(ROUTED|NEW) M7 [0-9]+ \+ SHAPE STRIPE/ { for (i = 1; i < NF; i++) if ($$i == "(") $$(i + 1) += 6144; \
	  moved = 1 } { print }' $(CHECK_DEF) > $(CHECK_OUT)/m7/strap_in_band.def
	! $(CHECK_PYTHON) checks/m7_reservation.py $(CHECK_OUT)/m7/strap_in_band.def > $(CHECK_OUT)/m7/selftest.log
	grep -q "^FAIL wire of [^ ]* at .* lies in a band" $(CHECK_OUT)/m7/selftest.log
	@echo "M7 reservation self-test: the check failed as it must"
