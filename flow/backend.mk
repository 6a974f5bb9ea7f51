# BACK END
# Clock tree, global and detailed routing, the ECO round on the routed database and the finish.
# Each stage reads the database of the one before and is stamped like the front half.

-include tools/backend.mk

FLOW_SHIFT_SDC := constraints/environment.sdc constraints/shift.sdc
ECO_SCRIPTS := $(sort $(wildcard eco/*.tcl))
export FLOW_SHIFT_SDC ECO_SCRIPTS

FINAL_DEF := $(FLOW_OUT)/$(FLOW_TOP).def
FINAL_NETLIST := $(FLOW_OUT)/$(FLOW_TOP).v
FINAL_SPEF := $(FLOW_OUT)/$(FLOW_TOP).spef
FINAL_GDS := $(FLOW_OUT)/$(FLOW_TOP).gds
HANDOFF := $(BUILD)/handoff

.PHONY: cts global-route route final gds handoff backend-checks check-clock-tree check-clock-tree-selftest \
  check-clock-tree-bad check-tree-power check-tree-power-selftest check-rate-change check-rate-change-selftest \
  check-pulse-width check-pulse-width-selftest check-pulse-width-bad \
  routed-picture signoff

# STAGES
$(FLOW_OUT)/stamps/cts.sum: $(FLOW_OUT)/8_place.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/8_place.odb flow/cts.tcl flow/corners.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) \
	  -- $(CTS_TOOL_ARGS)

$(FLOW_OUT)/9_cts.odb: $(FLOW_OUT)/stamps/cts.sum
	@mkdir -p $(FLOW_OUT)/reports
	$(call run_stage,cts)

$(FLOW_OUT)/stamps/global_route.sum: $(FLOW_OUT)/9_cts.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/9_cts.odb flow/global_route.tcl flow/corners.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC)

$(FLOW_OUT)/10_groute.odb: $(FLOW_OUT)/stamps/global_route.sum
	$(call run_stage,global_route)

$(FLOW_OUT)/stamps/route.sum: $(FLOW_OUT)/10_groute.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/10_groute.odb flow/route.tcl flow/corners.tcl $(FLOW_SDC)

$(FLOW_OUT)/11_route.odb: $(FLOW_OUT)/stamps/route.sum
	$(call run_stage,route)

$(FLOW_OUT)/stamps/eco.sum: $(FLOW_OUT)/11_route.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/11_route.odb flow/eco.tcl flow/corners.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(ECO_SCRIPTS)

$(FLOW_OUT)/12_eco.odb: $(FLOW_OUT)/stamps/eco.sum
	$(call run_stage,eco)

$(FLOW_OUT)/stamps/finish.sum: $(FLOW_OUT)/12_eco.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/12_eco.odb flow/finish.tcl flow/corners.tcl $(FINISH_TOOL_CHECKS) $(FLOW_SDC)

$(FLOW_OUT)/13_final.odb: $(FLOW_OUT)/stamps/finish.sum
	$(call run_stage,finish)

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF): $(FLOW_OUT)/13_final.odb ;

# GDS
# The fakeram macros have no layout and stay black boxes.
GDS_TAGS := $(patsubst %VT,%,$(FLOW_VT))
GDS_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(GDS_TAGS:%=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_%_1x_220121a.lef) $(FLOW_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
GDS_CELLS := $(GDS_TAGS:%=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_%_220121a.gds)

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	$(FLOW_PYTHON) flow/gds.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEF) \
	  --gds $(GDS_CELLS) --top $(FLOW_TOP) --out $@ > $(FLOW_OUT)/logs/gds.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/logs/gds.log; exit 1; }
	tail -1 $(FLOW_OUT)/logs/gds.log

cts: $(FLOW_OUT)/9_cts.odb
global-route: $(FLOW_OUT)/10_groute.odb
route: $(FLOW_OUT)/11_route.odb
final: $(FLOW_OUT)/13_final.odb
gds: $(FINAL_GDS)

# HAND-OFF VIEWS
# One timing model for each mode and corner, scan shift included, each in a session of its own.
# The constraints of each mode are written by the timer that signs them off, and the SPEF of each
# corner is the finish stage's one extraction, because the kit has a single set of extraction
# rules.
include tools/handoff.mk

.PHONY: handoff-readback handoff-readback-selftest handoff-readback-bad rate-change rate-change-selftest

VIEW_MODES := hr lr shift
VIEW_CORNERS := ss tt ff
VIEW_MODE_MODELS = $(VIEW_CORNERS:%=$(HANDOFF)/$(FLOW_TOP)_$(1)_%.lib)
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(call VIEW_MODE_MODELS,$(mode)))
VIEW_SDC := $(addprefix $(HANDOFF)/$(FLOW_TOP)_,hr.sdc lr.sdc shift.sdc)
VIEW_SPEF := $(VIEW_CORNERS:%=$(HANDOFF)/$(FLOW_TOP)_%.spef)
VIEWS := $(VIEW_MODELS) $(VIEW_SDC) $(VIEW_SPEF) $(addprefix $(HANDOFF)/$(FLOW_TOP).,lef v gds)

$(call VIEW_MODE_MODELS,hr): constraints/hr.sdc
$(call VIEW_MODE_MODELS,lr): constraints/lr.sdc
$(call VIEW_MODE_MODELS,shift): constraints/shift.sdc

$(VIEW_MODELS): $(HANDOFF)/$(FLOW_TOP)_%.lib: $(FLOW_OUT)/13_final.odb $(FINAL_SPEF) flow/views.tcl \
  constraints/environment.sdc
	@mkdir -p $(HANDOFF) $(FLOW_OUT)/logs
	VIEW_KIND=timing VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_OUT=$(HANDOFF) \
	  FINAL_SPEF=$(FINAL_SPEF) $(PNR_RUN) flow/views.tcl > $(FLOW_OUT)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/logs/views_$*.log; exit 1; }

$(HANDOFF)/$(FLOW_TOP).lef: $(FLOW_OUT)/13_final.odb flow/views.tcl
	@mkdir -p $(HANDOFF) $(FLOW_OUT)/logs
	VIEW_KIND=abstract VIEW_OUT=$(HANDOFF) $(PNR_RUN) flow/views.tcl > $(FLOW_OUT)/logs/views_abstract.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/logs/views_abstract.log; exit 1; }
	grep "^views:" $(FLOW_OUT)/logs/views_abstract.log

$(VIEW_SDC): $(HANDOFF)/$(FLOW_TOP)_%.sdc: $(FINAL_NETLIST) $(FINAL_SPEF) flow/views_sdc.tcl constraints/environment.sdc \
  constraints/%.sdc
	@mkdir -p $(HANDOFF) $(FLOW_OUT)/logs
	VIEW_MODE=$* VIEW_CORNER=ss VIEW_OUT=$(HANDOFF) FINAL_NETLIST=$(FINAL_NETLIST) FINAL_SPEF=$(FINAL_SPEF) \
	  timeout 3600 sta -no_splash -exit flow/views_sdc.tcl > $(FLOW_OUT)/logs/views_$*_sdc.log 2>&1 \
	  || { grep -v "^Warning 1212" $(FLOW_OUT)/logs/views_$*_sdc.log | tail -20; rm -f $@; exit 1; }

$(VIEW_SPEF): $(FINAL_SPEF)
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(FLOW_TOP).%: $(FLOW_OUT)/$(FLOW_TOP).%
	@mkdir -p $(HANDOFF)
	cp $< $@

# Views of earlier layouts under other names are removed, so the folder holds one set.
handoff: $(VIEWS)
	@stale="$(filter-out $(VIEWS),$(wildcard $(HANDOFF)/*))"; \
	if [ -n "$$stale" ]; then echo "removed from $(HANDOFF): $$stale"; rm -f $$stale; fi

# HAND-OFF READ-BACK
# Every view is read back as the chip reads it: the abstract in a fresh layout session, the GDS
# in KLayout, each timing model in the timer under a wrapper that holds the block, and each
# mode's constraints on the hand-off netlist without the sign-off installation. The
# target builds nothing and fails on a missing view or any failed step.
READBACK_OUT := $(BUILD)/readback
READBACK_BANDS := 0 4.096 12.288 # first band, width and period, as the integration notes give them
READBACK_MACROS := 8
READBACK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_TOP=$(FLOW_TOP) READBACK_DIR=$(1)

define readback
	@rm -rf $(2); mkdir -p $(2)
	@failed=0; \
	for view in $(VIEWS:$(HANDOFF)/%=%); do \
	  [ -s $(1)/$$view ] || { echo "FAIL: view $(1)/$$view is missing"; failed=1; }; \
	done; \
	for corner in $(filter-out ss,$(VIEW_CORNERS)); do \
	  cmp -s $(1)/$(FLOW_TOP)_ss.spef $(1)/$(FLOW_TOP)_$$corner.spef \
	    || { echo "FAIL: the $$corner SPEF is not the extraction that the SS timing read"; failed=1; }; \
	done; \
	$(call READBACK_ENV,$(1)) READBACK_BANDS="$(READBACK_BANDS)" timeout 600 $(PNR_RUN) flow/readback.tcl \
	  > $(2)/abstract.log 2>&1 || failed=1; \
	grep -h "^readback\|^  \|^FAIL" $(2)/abstract.log; \
	timeout 900 $(FLOW_PYTHON) flow/readback_gds.py --gds $(1)/$(FLOW_TOP).gds --lef $(1)/$(FLOW_TOP).lef \
	  --top $(FLOW_TOP) --bands $(READBACK_BANDS) --macros $(READBACK_MACROS) > $(2)/gds.log 2>&1 || failed=1; \
	grep -h "^readback\|^FAIL\|Error" $(2)/gds.log; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  $(call READBACK_ENV,$(1)) READBACK_MODE=$$mode READBACK_CORNER=$$corner \
	    READBACK_MODEL=$(1)/$(FLOW_TOP)_$${mode}_$$corner.lib READBACK_NETLIST=$(1)/$(FLOW_TOP).v READBACK_WORK=$(2) \
	    timeout 600 sta -no_splash -exit flow/readback_timing.tcl > $(2)/timing_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -h "^readback\|^  \|^FAIL\|^Error" $(2)/timing_$${mode}_$$corner.log; \
	done; done; \
	for source in handoff constraints; do \
	  for mode in hr lr shift; do \
	    $(call READBACK_ENV,$(1)) FLOW_VT="$(FLOW_VT)" FLOW_MACROS="$(FLOW_MACROS)" READBACK_MODE=$$mode \
	      READBACK_SOURCE=$$source timeout 1800 sta -no_splash -exit flow/readback_sdc.tcl \
	      > $(2)/sdc_$${mode}_$$source.log 2>&1 & \
	  done; \
	  for mode in hr lr shift; do wait -n || failed=1; done; \
	done; \
	for mode in hr lr shift; do \
	  grep -h "^readback\|^FAIL\|^Error\|not found" $(2)/sdc_$${mode}_handoff.log $(2)/sdc_$${mode}_constraints.log; \
	  grep -q "^Error\|not found" $(2)/sdc_$${mode}_handoff.log && { echo "FAIL: sdc $$mode: the hand-off file names what the timer can't find"; failed=1; }; \
	  handoff=$$(sed -n "s/^readback sdc $$mode handoff: \(clocks .*\)/\1/p" $(2)/sdc_$${mode}_handoff.log); \
	  source=$$(sed -n "s/^readback sdc $$mode constraints: \(clocks .*\)/\1/p" $(2)/sdc_$${mode}_constraints.log); \
	  [ -n "$$handoff" ] && [ "$$handoff" = "$$source" ] \
	    || { echo "FAIL: sdc $$mode: the hand-off file and the block's constraints are timed differently"; failed=1; }; \
	done; \
	echo "HANDOFF READBACK $$([ $$failed = 0 ] && echo PASS || echo FAIL)"; \
	exit $$failed
endef

handoff-readback:
	$(call readback,$(HANDOFF),$(READBACK_OUT))

# A copy of the views in which the lr model at SS has lost every arc from ck_lp, the shift
# model at SS has an arc from lnk_clk, which shift holds, into in_ready, the shift model at FF
# has lost the arcs of scan_out, the shift model at TT names no budget reference, the hr model
# at TT has an unreadable one for hclk, and the shift constraints are missing. The read-back
# must fail on all six.
READBACK_BAD := $(READBACK_OUT)-selftest/views
READBACK_CHANGED := %_lr_ss.lib %_shift_ss.lib %_shift_ff.lib %_shift_tt.lib %_hr_tt.lib %_shift.sdc

handoff-readback-selftest:
	@rm -rf $(READBACK_BAD); mkdir -p $(READBACK_BAD)
	for view in $(filter-out $(READBACK_CHANGED),$(VIEWS:$(HANDOFF)/%=%)); do \
	  ln -s $(abspath $(HANDOFF))/$$view $(READBACK_BAD)/$$view; done
	awk '/^ *timing\(\) *\{/ && !depth { depth = 1; group = $$0 "\n"; drop = 0; next } \
	  depth { group = group $$0 "\n"; if ($$0 ~ /related_pin : "ck_lp"/) drop = 1; \
	    depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (!depth) { if (drop) removed++; else printf "%s", group } next } \
	  { print } END { exit !removed }' $(HANDOFF)/$(FLOW_TOP)_lr_ss.lib > $(READBACK_BAD)/$(FLOW_TOP)_lr_ss.lib
	awk '/^ *pin\("/ { pin = $$0 } \
	  /^ *timing\(\) *\{/ && !depth { depth = 1; group = $$0 "\n"; next } \
	  depth { group = group $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth) next; printf "%s", group; \
	    if (pin ~ /"in_ready"/ && sub(/related_pin : "lnk_rst_n"/, "related_pin : \"lnk_clk\"", group)) { printf "%s", group; added++ } \
	    next } \
	  { print } END { exit !added }' $(HANDOFF)/$(FLOW_TOP)_shift_ss.lib > $(READBACK_BAD)/$(FLOW_TOP)_shift_ss.lib
	awk '/^ *pin\("/ { pin = $$0 } \
	  /^ *timing\(\) *\{/ && !depth { depth = 1; group = $$0 "\n"; next } \
	  depth { group = group $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth) next; \
	    if (pin ~ /"scan_out\[/) removed++; else printf "%s", group; next } \
	  { print } END { exit !removed }' $(HANDOFF)/$(FLOW_TOP)_shift_ff.lib > $(READBACK_BAD)/$(FLOW_TOP)_shift_ff.lib
	awk '/^\/\* budget reference: / { removed++; next } { print } END { exit !removed }' \
	  $(HANDOFF)/$(FLOW_TOP)_shift_tt.lib > $(READBACK_BAD)/$(FLOW_TOP)_shift_tt.lib
	awk '/^\/\* budget reference: hclk / { changed += sub(/ late [0-9.]+ ps/, " late ps") } { print } END { exit !changed }' \
	  $(HANDOFF)/$(FLOW_TOP)_hr_tt.lib > $(READBACK_BAD)/$(FLOW_TOP)_hr_tt.lib
	! $(MAKE) --no-print-directory handoff-readback-bad > $(READBACK_OUT)-selftest/readback.log 2>&1
	grep -q "^FAIL: view .*_shift.sdc is missing" $(READBACK_OUT)-selftest/readback.log
	grep -q "^FAIL: lr ss: out_pixel\[0\] has no timing arc in the model" $(READBACK_OUT)-selftest/readback.log
	grep -q "^FAIL: shift ss: lnk_clk is held with no clock declared, but the model has [0-9]* timing arcs" \
	  $(READBACK_OUT)-selftest/readback.log
	grep -q "^FAIL: shift ff: scan_out\[0\] has no timing arc in the model" $(READBACK_OUT)-selftest/readback.log
	grep -q "^FAIL: shift tt: the model names no budget reference for scan_clk" $(READBACK_OUT)-selftest/readback.log
	grep -q "^FAIL: hr tt: unreadable budget reference '/\* budget reference: hclk at .* late ps \*/'" \
	  $(READBACK_OUT)-selftest/readback.log
	grep -q "^HANDOFF READBACK FAIL" $(READBACK_OUT)-selftest/readback.log
	@echo "hand-off read-back self-test: it failed on the lr model without ck_lp arcs, the shift models with an arc from a held port, without scan_out arcs and without a budget reference, the hr model with an unreadable budget reference, and the missing shift constraints, as it must"

handoff-readback-bad:
	$(call readback,$(READBACK_BAD),$(READBACK_OUT)-selftest/run)

# PICTURE
routed-picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(FLOW_OUT)/routed_full.png \
	  openroad -exit flow/routed_picture.tcl > $(FLOW_OUT)/logs/routed_picture.log 2>&1
	convert $(FLOW_OUT)/routed_full.png -resize 800x -colors 64 runs/cerknica_dsc_routed.png

# OWN CHECKS OF THE LAYOUT
BACKEND_CHECKS := $(BUILD)/checks/backend
CLOCK_TREE_RUNS := hr-slow hr-fast lr-slow lr-fast

# The four mode and corner sessions run side by side, one thread each.
define clock_tree_check
	@mkdir -p $(BACKEND_CHECKS)
	@failed=0; for run in $(CLOCK_TREE_RUNS); do \
	  CHECK_MODE=$${run%-*} CHECK_CORNER=$${run#*-} CHECK_NETLIST=$(1) CHECK_SPEF=$(FINAL_SPEF) \
	    timeout 1800 sta -no_splash -exit checks/clock_tree.tcl > $(BACKEND_CHECKS)/$(2)_$$run.log 2>&1 & \
	done; \
	for run in $(CLOCK_TREE_RUNS); do wait -n || failed=1; done; \
	grep -h -A4 "^clock_tree:" $(BACKEND_CHECKS)/$(2)_*.log | grep -v "^--"; \
	grep -h "^FAIL\|^Error" $(BACKEND_CHECKS)/$(2)_*.log; \
	exit $$failed
endef

check-clock-tree: $(FINAL_NETLIST) $(FINAL_SPEF)
	$(call clock_tree_check,$(FINAL_NETLIST),clock_tree)

# A copy of the netlist clocks one lane register straight from the tree root, ahead of every
# buffer, so its clock arrives early and the skew must fail.
check-clock-tree-selftest: $(FINAL_NETLIST) $(FINAL_SPEF)
	@mkdir -p $(BACKEND_CHECKS)
	awk '!moved && /^ *SDFH[^ ]* \\g_lane\[0\]\.u_lane\.u_recon\.s5_prediction\[0\]/ { inside = 1 } \
	  inside && /\.CLK\(/ { sub(/\.CLK\([^)]*\)/, ".CLK(core_clk_root)"); inside = 0; moved = 1 } { print } \
	  END { exit !moved }' $(FINAL_NETLIST) > $(BACKEND_CHECKS)/early_register.v
	! $(MAKE) --no-print-directory check-clock-tree-bad > $(BACKEND_CHECKS)/clock_tree_selftest.log 2>&1
	grep -q "^FAIL: skew .* at the core registers is over 80.0 ps (hr, slow)" $(BACKEND_CHECKS)/clock_tree_selftest.log
	grep -q "earliest sink .* at g_lane\[0\]\.u_lane\.u_recon\.s5_prediction\[0\]" $(BACKEND_CHECKS)/clock_tree_selftest.log
	@echo "clock tree self-test: the check failed on the early register, as it must"

check-clock-tree-bad:
	$(call clock_tree_check,$(BACKEND_CHECKS)/early_register.v,clock_tree_bad)

# PULSE WIDTH
# The 600 ps floor at the switch output, ck_out and the core registers, in hr and lr at both corners,
# one session each, side by side.
define pulse_width_check
	@mkdir -p $(BACKEND_CHECKS)
	@failed=0; for run in $(CLOCK_TREE_RUNS); do \
	  CHECK_MODE=$${run%-*} CHECK_CORNER=$${run#*-} CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF=$(FINAL_SPEF) $(1) \
	    timeout 1800 sta -no_splash -exit checks/pulse_width.tcl > $(BACKEND_CHECKS)/$(2)_$$run.log 2>&1 & \
	done; \
	for run in $(CLOCK_TREE_RUNS); do wait -n || failed=1; done; \
	for run in $(CLOCK_TREE_RUNS); do grep -h "^pulse_width:\|^FAIL\|^Error" $(BACKEND_CHECKS)/$(2)_$$run.log; done; \
	exit $$failed
endef

check-pulse-width: $(FINAL_NETLIST) $(FINAL_SPEF)
	$(call pulse_width_check,,pulse_width)

# ck_hr with a low phase of 590 ps must fail at the switch output and at the registers.
check-pulse-width-selftest: $(FINAL_NETLIST) $(FINAL_SPEF)
	@mkdir -p $(BACKEND_CHECKS)/pulse_width_bad
	sed 's/^create_clock -name ck_hr -period 1250 \[get_ports ck_hr\]$$/create_clock -name ck_hr -period 1250 -waveform {0 660} [get_ports ck_hr]/' \
	  constraints/hr.sdc > $(BACKEND_CHECKS)/pulse_width_bad/hr.sdc
	grep -q "waveform {0 660}" $(BACKEND_CHECKS)/pulse_width_bad/hr.sdc
	! $(MAKE) --no-print-directory check-pulse-width-bad CLOCK_TREE_RUNS=hr-slow > $(BACKEND_CHECKS)/pulse_width_selftest.log 2>&1
	grep -q "^FAIL: low pulse under 600.0 ps at the switch output (hr, slow)" $(BACKEND_CHECKS)/pulse_width_selftest.log
	grep -q "^FAIL: low pulse of .* ps at .*, under 600.0 ps (hr, slow)" $(BACKEND_CHECKS)/pulse_width_selftest.log
	@echo "pulse-width self-test: the check failed on a ck_hr with a 590 ps low phase, as it must"

check-pulse-width-bad:
	$(call pulse_width_check,CHECK_SDC=$(BACKEND_CHECKS)/pulse_width_bad/hr.sdc,pulse_width_bad)

# TREE POWER
# The core tree's power at TT in hr and lr, judged with the activity of the testbench's workload
# and workload_lr runs on the final netlist, from a quarter of each run's pixels to its end. The
# RTL runs give the start of that window first. The figure with propagated activity is printed
# beside it.
TREE_POWER = $(FLOW_PYTHON) checks/tree_power.py --simulator "$(POWER_SIM)" --dump-options "$(POWER_SIM_DUMP)"

define tree_power_files
	@mkdir -p $(2)/models
	$(FLOW_PYTHON) checks/scan_shift.py --netlist $(1) --out $(2)/models --models-only
	printf '%s\n' $(TB_RAMS) $(TB_CELLS) $(TB_FILES) checks/tree_power_window.sv > $(2)/rtl.f
	printf '%s\n' $(TB_RAMS) $(2)/models/cells.v $(2)/models/clock_gates.v $(1) $(RATE_BENCH) \
	  checks/tree_power_window.sv > $(2)/netlist.f
endef

check-tree-power: $(FINAL_NETLIST) $(FINAL_SPEF) $(TB_RAMS)
	$(call tree_power_files,$(FINAL_NETLIST),$(BACKEND_CHECKS)/power)
	$(TREE_POWER) --netlist $(FINAL_NETLIST) --spef $(FINAL_SPEF) --out $(BACKEND_CHECKS)/power \
	  --rtl-files $(BACKEND_CHECKS)/power/rtl.f --netlist-files $(BACKEND_CHECKS)/power/netlist.f

# The lr figure takes the activity of the hr workload run, so the tree runs at the ck_hr rate in
# both modes and the check must fail.
check-tree-power-selftest: $(FINAL_NETLIST) $(FINAL_SPEF) $(TB_RAMS)
	$(call tree_power_files,$(FINAL_NETLIST),$(BACKEND_CHECKS)/power_selftest)
	! $(TREE_POWER) --netlist $(FINAL_NETLIST) --spef $(FINAL_SPEF) --out $(BACKEND_CHECKS)/power_selftest \
	  --rtl-files $(BACKEND_CHECKS)/power_selftest/rtl.f --netlist-files $(BACKEND_CHECKS)/power_selftest/netlist.f \
	  --lr-run workload > $(BACKEND_CHECKS)/power_selftest/run.log 2>&1
	cat $(BACKEND_CHECKS)/power_selftest/run.log
	grep -q "^FAIL: tree power in lr: the dump clocks the tree at 800.0 MHz, core_clk is 400.0 MHz" \
	  $(BACKEND_CHECKS)/power_selftest/run.log
	grep -q "^FAIL: tree power in lr is [0-9.]* of hr, over 0.5" $(BACKEND_CHECKS)/power_selftest/run.log
	@echo "tree power self-test: the check failed on lr with the hr run's activity, as it must"

# RATE CHANGE
# The testbench's rate_change run under traffic, on the RTL in the testbench's own build and on
# the final netlist with cell models from the kit's Liberty. The netlist run takes about three
# minutes.
RATE_OUT := $(BUILD)/rate_change
RATE_NETLIST = $(FINAL_NETLIST)
RATE_BENCH := $(shell $(FLOW_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
RATE_RAMS = $(TB_RAMS)

define rate_change_netlist
	@mkdir -p $(2)/models
	$(FLOW_PYTHON) checks/scan_shift.py --netlist $(1) --out $(2)/models --models-only
	printf '%s\n' $(RATE_RAMS) $(2)/models/cells.v $(2)/models/clock_gates.v $(1) $(RATE_BENCH) > $(2)/netlist.f
	timeout 1800 $(RATE_SIM) -f $(2)/netlist.f +test=rate_change +period_ns=1.25 > $(2)/netlist.log 2>&1 || true
endef

rate-change: $(TB_SIM) $(RATE_RAMS) $(RATE_NETLIST)
	@mkdir -p $(RATE_OUT)
	timeout 900 $(TB_SIM) +test=rate_change +period_ns=1.25 > $(RATE_OUT)/rtl.log 2>&1 || true
	$(call rate_change_netlist,$(RATE_NETLIST),$(RATE_OUT))
	$(FLOW_PYTHON) checks/rate_change.py $(RATE_OUT)/rtl.log $(RATE_OUT)/netlist.log

check-rate-change: rate-change

# A copy of the netlist whose ck_hr gate in the switch has its test enable tied high, so ck_hr
# keeps reaching the switch output after a change to lr.
rate-change-selftest: $(RATE_RAMS) $(RATE_NETLIST)
	@mkdir -p $(RATE_OUT)/selftest
	awk '!tied && index($$0, "\\u_clock_reset.u_switch.u_gate_hr.u_icg ") { inside = 1 } \
	  inside && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b1)"); inside = 0; tied = 1 } { print } \
	  END { exit !tied }' $(RATE_NETLIST) > $(RATE_OUT)/selftest/gate_open.v
	$(call rate_change_netlist,$(RATE_OUT)/selftest/gate_open.v,$(RATE_OUT)/selftest)
	! $(FLOW_PYTHON) checks/rate_change.py $(RATE_OUT)/selftest/netlist.log > $(RATE_OUT)/selftest/check.log
	cat $(RATE_OUT)/selftest/check.log
	grep -q "^FAIL: netlist: the testbench did not pass" $(RATE_OUT)/selftest/check.log
	@echo "rate change self-test: the check failed on the netlist with the ck_hr gate held open, as it must"

check-rate-change-selftest:
	@mkdir -p $(BACKEND_CHECKS)
	printf '%s\n' "0.000 ns case tests/cases/workload/: streams 0011, 2880 beats, 30720 pixels" \
	  "900.000 ns rate change to lr: 31.250 ns, 12.50 ck_lp cycles" \
	  "950.000 ns rate change to hr: 16.000 ns, 6.40 ck_lp cycles" \
	  "FIGURE rate_change_ns 31.250" \
	  "1000 run rate_change: 30719 pixels checked, 0 mismatched, 9 AHB transfers, shortest ck_out pulse 0.580 ns" \
	  "BENCH PASS" > $(BACKEND_CHECKS)/rate_change_bad.log
	! $(FLOW_PYTHON) checks/rate_change.py $(BACKEND_CHECKS)/rate_change_bad.log > $(BACKEND_CHECKS)/rate_change_selftest.log
	grep -q "^FAIL: rate_change_bad: rate change took 31.250 ns" $(BACKEND_CHECKS)/rate_change_selftest.log
	grep -q "^FAIL: rate_change_bad: shortest ck_out pulse 0.580 ns" $(BACKEND_CHECKS)/rate_change_selftest.log
	grep -q "^FAIL: rate_change_bad: 1 pixels lost, repeated or changed" $(BACKEND_CHECKS)/rate_change_selftest.log
	@echo "rate change self-test: the check failed on the slow change, the short pulse and the lost pixel, as it must"

backend-checks: check-clock-tree check-tree-power check-rate-change check-pulse-width

# SIGN-OFF
# The whole layout is rebuilt from the checkout, then the sign-off command, the read-back of the
# hand-off views and every own check run, each to its end, and the target fails if any of them
# failed. The command has a line of its own, so that make -n prints it and runs nothing. A
# release passes SIGNOFF_FLAGS=--release, under which the command runs every check and applies
# its release bars, where an open item fails.
SIGNOFF_FAILED := $(BUILD)/signoff.failed
SIGNOFF_FLAGS ?=

# Six cores, as in every recorded whole run of this layout, so that the parallel checks stay
# within the machine's memory.
SIGNOFF_CORES := 6

signoff: $(FINAL_GDS) handoff
	@rm -f $(SIGNOFF_FAILED)
	signoff run signoff/cerknica_dsc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -k handoff-readback || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -k backend-checks || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -k checks CHECK_AFTER=$(FLOW_OUT)/13_final.odb CHECK_NETLIST=$(FINAL_NETLIST) \
	  CHECK_DEF=$(FINAL_DEF) || touch $(SIGNOFF_FAILED)
	@test ! -e $(SIGNOFF_FAILED)
