# SETTINGS
FLOW_OUT := $(BUILD)/flow
FLOW_TOP := cerknica_dsc
FLOW_THREADS := 6
FLOW_PYTHON ?= python3
FLOW_VT := RVT LVT SLVT
FLOW_MACROS := fakeram7_256x256 fakeram_256x128
STAMP = $(FLOW_PYTHON) flow/stamp.py
export FLOW_OUT FLOW_TOP FLOW_THREADS FLOW_VT FLOW_MACROS

# UNITS FOUND BY NAME
FLOW_CLOCK_RESET := u_clock_reset
FLOW_CBUF := u_cbuf
FLOW_LINESTORE := u_linestore
FLOW_SCHED := u_sched
export FLOW_CLOCK_RESET FLOW_CBUF FLOW_LINESTORE FLOW_SCHED

# SYNTHESIS
NUM_LANES ?= 3
RTL_FILES := rtl/dsc_pkg.sv $(filter-out rtl/dsc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC := constraints/environment.sdc constraints/hr.sdc
SYNTH_DIR := $(FLOW_OUT)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(FLOW_TOP).v
export FLOW_SDC

# FLOORPLAN
# Outline from the first complete synthesis count at 53% and 1.4:1 (runs/03_outline.rst). The
# height is a multiple of 2.16 um (rows and M4 pitch), so that the north macros sit flush.
CORE_WIDTH := 308.45
CORE_HEIGHT := 220.32
FIFO_STRIP := 21
CBUF_GAP := 12
CBUF_CHANNEL := 12
CONTEXT_OFFSET := 20
export CORE_WIDTH CORE_HEIGHT FIFO_STRIP CBUF_GAP CBUF_CHANNEL CONTEXT_OFFSET

# PLACEMENT
PLACE_DENSITY := 0.60
PLACE_SEED := 1
export PLACE_DENSITY PLACE_SEED

# SPARE CELLS
# 63 clusters of 24 cells start from a 9 by 7 grid. Every register must lie within
# SPARE_DISTANCE of a cluster. At global placement the clusters are fitted to 18 um, because
# 5 um bins and legalization near the macros add up to 7 um. Neither Liberty nor the constraints
# limit fanout, so a tie net takes at most half of a cluster's 48 tied inputs.
SPARE_COLUMNS := 9
SPARE_ROWS := 7
SPARE_PULL := 12
SPARE_REACH := 18
SPARE_TIE_FANOUT := 24
SPARE_DISTANCE := 25
export SPARE_COLUMNS SPARE_ROWS SPARE_PULL SPARE_REACH SPARE_TIE_FANOUT SPARE_DISTANCE

FLOOR_SETTINGS = $(CORE_WIDTH) $(CORE_HEIGHT) $(FIFO_STRIP) $(CBUF_GAP) $(CBUF_CHANNEL) $(CONTEXT_OFFSET) \
  $(FLOW_CBUF) $(FLOW_LINESTORE) $(FLOW_SCHED)
PLACE_SETTINGS = $(PLACE_DENSITY) $(PLACE_SEED) $(SPARE_COLUMNS) $(SPARE_ROWS) $(SPARE_PULL) $(SPARE_REACH) \
  $(SPARE_TIE_FANOUT)

.PHONY: synth floorplan flow-ci place equivalence early floorplan-check picture FORCE
FORCE:

define run_stage
	@mkdir -p $(FLOW_OUT)/logs
	$(PNR_RUN) flow/$(1).tcl > $(FLOW_OUT)/logs/$(1).log 2>&1 || { tail -40 $(FLOW_OUT)/logs/$(1).log; exit 1; }
	$(FLOW_PYTHON) flow/check_log.py $(FLOW_OUT)/logs/$(1).log
endef

# STAGES
# Each stage reads the database of the one before. Its stamp keeps its date unless the hash of
# its scripts, inputs and settings moves, so a stage runs again only when their content changes.
$(FLOW_OUT)/stamps/synth.sum: FORCE
	@$(STAMP) $@ $(RTL_FILES) tools/synth.tcl $(FLOW_SDC) -- $(NUM_LANES) $(FLOW_VT) $(FLOW_MACROS) $(RTL_FILES)

$(SYNTH_NETLIST): $(FLOW_OUT)/stamps/synth.sum
	@mkdir -p $(FLOW_OUT)/logs
	SYNTH_TOP=$(FLOW_TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_VT="$(FLOW_VT)" SYNTH_MACROS="$(FLOW_MACROS)" \
	  SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC="$(FLOW_SDC)" SYNTH_PARAMS="NUM_LANES=$(NUM_LANES)" \
	  $(SYNTH_RUN) > $(FLOW_OUT)/logs/synth.log 2>&1 || { tail -40 $(FLOW_OUT)/logs/synth.log; exit 1; }
	$(FLOW_PYTHON) flow/cell_share.py $(SYNTH_NETLIST)

$(FLOW_OUT)/stamps/setup.sum: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) flow/setup.tcl flow/load.tcl $(FLOW_SDC)

$(FLOW_OUT)/1_setup.odb: export FLOW_NETLIST = $(SYNTH_NETLIST)
$(FLOW_OUT)/1_setup.odb: $(FLOW_OUT)/stamps/setup.sum
	$(call run_stage,setup)

$(FLOW_OUT)/stamps/floorplan.sum: $(FLOW_OUT)/1_setup.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/1_setup.odb flow/floorplan.tcl flow/load.tcl flow/pins_1_0.tsv -- $(FLOOR_SETTINGS)

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/stamps/floorplan.sum
	$(call run_stage,floorplan)

$(FLOW_OUT)/stamps/scan_swap.sum: $(FLOW_OUT)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/2_floorplan.odb flow/scan_swap.tcl flow/load.tcl -- $(FLOW_CLOCK_RESET)

$(FLOW_OUT)/3_scan.odb: $(FLOW_OUT)/stamps/scan_swap.sum
	$(call run_stage,scan_swap)

$(FLOW_OUT)/stamps/grid.sum: $(FLOW_OUT)/3_scan.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/3_scan.odb flow/grid.tcl flow/load.tcl

$(FLOW_OUT)/4_grid.odb: $(FLOW_OUT)/stamps/grid.sum
	$(call run_stage,grid)

$(FLOW_OUT)/stamps/global_place.sum: $(FLOW_OUT)/4_grid.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/4_grid.odb flow/global_place.tcl flow/load.tcl $(FLOW_SDC) -- $(PLACE_SETTINGS)

$(FLOW_OUT)/5_global.odb: $(FLOW_OUT)/stamps/global_place.sum
	$(call run_stage,global_place)

$(FLOW_OUT)/stamps/scan_stitch.sum: $(FLOW_OUT)/5_global.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/5_global.odb flow/scan_stitch.tcl flow/load.tcl -- $(FLOW_CLOCK_RESET)

$(FLOW_OUT)/6_stitch.odb: $(FLOW_OUT)/stamps/scan_stitch.sum
	$(call run_stage,scan_stitch)

$(FLOW_OUT)/stamps/legalize.sum: $(FLOW_OUT)/6_stitch.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/6_stitch.odb flow/legalize.tcl flow/load.tcl $(FLOW_SDC)

$(FLOW_OUT)/7_legal.odb: $(FLOW_OUT)/stamps/legalize.sum
	$(call run_stage,legalize)

$(FLOW_OUT)/stamps/place.sum: $(FLOW_OUT)/7_legal.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/7_legal.odb flow/place.tcl flow/load.tcl $(FLOW_SDC)

$(FLOW_OUT)/8_place.odb: $(FLOW_OUT)/stamps/place.sum
	$(call run_stage,place)
	$(FLOW_PYTHON) flow/cell_share.py $(FLOW_OUT)/cerknica_dsc_place.v

# TARGETS
synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_OUT)/2_floorplan.odb
flow-ci: $(FLOW_OUT)/7_legal.odb
place: $(FLOW_OUT)/8_place.odb

# CHECKS
PLACED_DEF := $(FLOW_OUT)/cerknica_dsc_legal.def
PLACED_NETLIST := $(FLOW_OUT)/cerknica_dsc_legal.v

equivalence: $(FLOW_OUT)/7_legal.odb
	$(EQUIV_RUN) $(FLOW_OUT)/equivalence $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(FLOW_TOP) "NUM_LANES=$(NUM_LANES)" \
	  $(RTL_FILES)

early: $(FLOW_OUT)/7_legal.odb
	signoff run signoff/cerknica_dsc.toml --early $(PLACED_DEF) --out $(FLOW_OUT)/signoff-early

# The check must also fail on a layout with a turned macro, on one without spares, and on one
# without the cluster whose registers lie farthest from any other.
floorplan-check: $(FLOW_OUT)/7_legal.odb
	$(FLOW_PYTHON) flow/check_floorplan.py $(PLACED_DEF) --chains $(FLOW_OUT)/scan_chains.txt
	$(FLOW_PYTHON) flow/rotate_macro.py $(PLACED_DEF) $(FLOW_OUT)/rotated.def
	! $(FLOW_PYTHON) flow/check_floorplan.py $(FLOW_OUT)/rotated.def --chains $(FLOW_OUT)/scan_chains.txt \
	  > $(FLOW_OUT)/logs/rotated_check.log
	grep -q "has orientation E, not N or MY" $(FLOW_OUT)/logs/rotated_check.log
	$(FLOW_PYTHON) flow/remove_spares.py $(PLACED_DEF) $(FLOW_OUT)/no_spares.def
	! $(FLOW_PYTHON) flow/check_floorplan.py $(FLOW_OUT)/no_spares.def --chains $(FLOW_OUT)/scan_chains.txt \
	  > $(FLOW_OUT)/logs/no_spares_check.log
	grep "^FAIL the layout has no spare cells" $(FLOW_OUT)/logs/no_spares_check.log
	$(FLOW_PYTHON) flow/remove_spares.py $(PLACED_DEF) $(FLOW_OUT)/lost_cluster.def --cluster widest
	! $(FLOW_PYTHON) flow/check_floorplan.py $(FLOW_OUT)/lost_cluster.def --chains $(FLOW_OUT)/scan_chains.txt \
	  > $(FLOW_OUT)/logs/lost_cluster_check.log
	grep "^FAIL farthest register .* (at most $(SPARE_DISTANCE) um)" $(FLOW_OUT)/logs/lost_cluster_check.log

# PICTURE
# Cells only show at a fine resolution, so the image is drawn large and then scaled down.
picture: $(FLOW_OUT)/8_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_OUT)/cerknica_dsc_place.def PICTURE_PNG=$(FLOW_OUT)/place_full.png \
	  openroad -exit flow/picture.tcl > $(FLOW_OUT)/logs/picture.log 2>&1
	convert $(FLOW_OUT)/place_full.png -resize 800x -colors 64 runs/cerknica_dsc_place.png

# RELEASE EQUIVALENCE
# The RTL of the tree against release 1.1, with clock gates taken as enables and scan_en held low.
# The lane and the scheduler, which hold every change, are each compared as their own top, and
# the top is then compared with both as boxes, so their input pins are compared and their outputs
# are free. That proof holds whatever the boxes contain, so together with the unit proofs it
# covers the whole design.
#
# Release 1.2 removed fields that no port sees and writes them as 0. The 1.1 side is taken with
# exactly those fields forced to 0 where they leave their unit, so the check passes only if every
# output and register is otherwise unchanged. The self-test shows that the unforced 1.1 differs.
# Both sides come from their release commits, so that later RTL leaves the check as it was.
RELEASE_BASE := 084c896
RELEASE_TREE := 0ffd230
RELEASE_OUT := $(FLOW_OUT)/release
RELEASE_THREADS := 6
RELEASE_UNITS := dsc_lane dsc_sched
RELEASE_PARAMETERS_dsc_sched := NUM_LANES=$(NUM_LANES)
RELEASE_PARAMETERS_$(FLOW_TOP) := NUM_LANES=$(NUM_LANES)
RELEASE_CLOCKS := ck_hr ck_lp lnk_clk hclk scan_clk
READ_PATH_CELLS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)

# REMOVED FIELDS
# File, line in release 1.1 and the same line with the field at 0.
RELEASE_ZERO_1 := rtl/dsc_lane.sv
RELEASE_FROM_1 := ^  assign save_image = {{(16\*CTX_WORD - SAVE_BITS){1'b0}}, save_buffer};$$
RELEASE_TO_1 := \ \ assign save_image = {{(16*CTX_WORD - SAVE_BITS + 12){1'b0}}, save_buffer[SAVE_BITS-13:0]};
RELEASE_ZERO_2 := rtl/dsc_sched_ctx.sv
RELEASE_FROM_2 := ^        pw_data\[28:17\] = height\[pw_stream\];$$
RELEASE_TO_2 := \ \ \ \ \ \ \ \ pw_data[28:17] = 12'd0;
RELEASE_ZERO_3 := rtl/dsc_sched_ctx.sv
RELEASE_FROM_3 := ^        pw_data\[42:39\] = pw_slot;$$
RELEASE_TO_3 := \ \ \ \ \ \ \ \ pw_data[42:39] = 4'd0;
RELEASE_FIELDS := 1 2 3

.PHONY: release-sources equivalence-release equivalence-release-selftest

# Unit $(3) of the sources in $(2) against the 1.1 sources in $(1), checked in $(2)_check/$(3),
# with boxes $(4) and clocks $(5). Only the summary line of each unit is shown.
define release_unit
	FLOW_THREADS=$(RELEASE_THREADS) $(EQUIV_RELEASE) $(2)_check/$(3) $(1) $(2) $(3) \
	  "$(RELEASE_PARAMETERS_$(3))" "$(4)" "$(5)" $(RTL_FILES) > $(2)_$(3).log 2>&1 \
	  || { tail -n 3 $(2)_$(3).log; grep "^release equivalence of" $(2)_$(3).log; exit 1; }
	grep "^release equivalence of $(3): equal in" $(2)_$(3).log

endef

define zero_field
	test "$$(grep -c "$(RELEASE_FROM_$(1))" $(RELEASE_OUT)/base/$(RELEASE_ZERO_$(1)))" = 1 \
	  || { echo "$(RELEASE_ZERO_$(1)): removed field $(1) not found once in release 1.1"; exit 1; }
	sed -i "s/$(RELEASE_FROM_$(1))/$(RELEASE_TO_$(1))/" $(RELEASE_OUT)/base/$(RELEASE_ZERO_$(1))

endef

READ_PATH = READ_PATH_CELLS=$(READ_PATH_CELLS) READ_PATH_FILES=$(RELEASE_OUT)/rtl.f sby -f -j 3 flow/read_path.sby

release-sources:
	@git cat-file -e $(RELEASE_BASE)^{commit} 2> /dev/null \
	  || { echo "release 1.1 ($(RELEASE_BASE)) is not in this clone"; exit 1; }
	@git cat-file -e $(RELEASE_TREE)^{commit} 2> /dev/null \
	  || { echo "release 1.2 ($(RELEASE_TREE)) is not in this clone"; exit 1; }
	rm -rf $(RELEASE_OUT)/plain $(RELEASE_OUT)/base
	mkdir -p $(RELEASE_OUT)/plain
	git archive $(RELEASE_BASE) rtl design.json | tar -x -C $(RELEASE_OUT)/plain
	cp -r $(RELEASE_OUT)/plain $(RELEASE_OUT)/base
	$(foreach field,$(RELEASE_FIELDS),$(call zero_field,$(field)))
	rm -rf $(RELEASE_OUT)/tree
	mkdir -p $(RELEASE_OUT)/tree
	git archive $(RELEASE_TREE) rtl | tar -x -C $(RELEASE_OUT)/tree
	echo $(RTL_FILES) | tr ' ' '\n' > $(RELEASE_OUT)/rtl.f
	git diff --stat $(RELEASE_BASE) $(RELEASE_TREE) -- rtl

equivalence-release: release-sources
	$(foreach unit,$(RELEASE_UNITS),$(call release_unit,$(RELEASE_OUT)/base,$(RELEASE_OUT)/tree,$(unit),,clk))
	$(call release_unit,$(RELEASE_OUT)/base,$(RELEASE_OUT)/tree,$(FLOW_TOP),$(RELEASE_UNITS),$(RELEASE_CLOCKS))
	READ_PATH_RTL=$(RELEASE_OUT)/tree/rtl $(READ_PATH) --prefix $(RELEASE_OUT)/read_path > $(RELEASE_OUT)/read_path.log 2>&1 \
	  || { grep "summary\|DONE" $(RELEASE_OUT)/read_path.log; exit 1; }
	grep -c "DONE (PASS, rc=0)" $(RELEASE_OUT)/read_path.log | grep -qx 3

# Four wrong inputs must fail. Release 1.1 without its removed fields forced to 0 must differ
# from the tree's lane at the saved context, at the 12 bits of the removed line field and nowhere
# else that the checker finds. A lane output slot gated on the other slot's load
# must differ in the lane at that slot's gate. A lane that feeds 1 to its scan_en must fail
# the top at that box pin, which shows that the box pins are compared. A read gate open in the
# cycle of the read, one cycle early, must fail the read path check. No answer, a refusal or a
# crash of the checker fails this test.
equivalence-release-selftest: release-sources
	! FLOW_THREADS=$(RELEASE_THREADS) $(EQUIV_RELEASE) $(RELEASE_OUT)/plain_check/dsc_lane \
	  $(RELEASE_OUT)/plain $(RELEASE_OUT)/tree dsc_lane "" "" clk $(RTL_FILES) > $(RELEASE_OUT)/plain.log 2>&1
	grep -E "^release equivalence of dsc_lane: differs at save_data\[(89|9[0-9]|100)\] in cycle" $(RELEASE_OUT)/plain.log
	grep -x "release equivalence of dsc_lane: 12 points found to differ: save_data\[100\] $(foreach bit,89 90 91 92 93 94 95 96 97 98 99,save_data\[$(bit)\])" \
	  $(RELEASE_OUT)/plain.log
	rm -rf $(RELEASE_OUT)/wrong_slot
	mkdir -p $(RELEASE_OUT)/wrong_slot
	cp -r $(RELEASE_OUT)/tree/rtl $(RELEASE_OUT)/wrong_slot/
	test "$$(grep -c 'write_slot == s\[0\]' $(RELEASE_OUT)/wrong_slot/rtl/dsc_lane_output.sv)" = 1
	sed -i 's/write_slot == s\[0\]/write_slot != s[0]/' $(RELEASE_OUT)/wrong_slot/rtl/dsc_lane_output.sv
	! FLOW_THREADS=$(RELEASE_THREADS) $(EQUIV_RELEASE) $(RELEASE_OUT)/wrong_slot_check/dsc_lane \
	  $(RELEASE_OUT)/base $(RELEASE_OUT)/wrong_slot dsc_lane "" "" clk $(RTL_FILES) \
	  > $(RELEASE_OUT)/wrong_slot.log 2>&1
	grep -E "^release equivalence of dsc_lane: differs at .* in cycle [0-9]+, (complete|partial) counterexample" \
	  $(RELEASE_OUT)/wrong_slot.log
	grep -E "^release equivalence of dsc_lane: [0-9]+ points found to differ: .*u_output\.g_slot\[[01]\]\.u_gate" \
	  $(RELEASE_OUT)/wrong_slot.log
	rm -rf $(RELEASE_OUT)/scan_pin
	mkdir -p $(RELEASE_OUT)/scan_pin
	cp -r $(RELEASE_OUT)/tree/rtl $(RELEASE_OUT)/scan_pin/
	test "$$(grep -c '^      \.scan_en          (scan_en),$$' $(RELEASE_OUT)/scan_pin/rtl/$(FLOW_TOP).sv)" = 1
	sed -i "s/^      \.scan_en          (scan_en),$$/      .scan_en          (1'b1),/" $(RELEASE_OUT)/scan_pin/rtl/$(FLOW_TOP).sv
	! FLOW_THREADS=$(RELEASE_THREADS) $(EQUIV_RELEASE) $(RELEASE_OUT)/scan_pin_check/$(FLOW_TOP) \
	  $(RELEASE_OUT)/base $(RELEASE_OUT)/scan_pin $(FLOW_TOP) "NUM_LANES=$(NUM_LANES)" "$(RELEASE_UNITS)" \
	  "$(RELEASE_CLOCKS)" $(RTL_FILES) > $(RELEASE_OUT)/scan_pin.log 2>&1
	grep -E "^release equivalence of $(FLOW_TOP): differs at g_lane\[[0-9]\]\.u_lane\.scan_en " \
	  $(RELEASE_OUT)/scan_pin.log
	rm -rf $(RELEASE_OUT)/early_read
	mkdir -p $(RELEASE_OUT)/early_read
	cp -r $(RELEASE_OUT)/tree/rtl $(RELEASE_OUT)/early_read/
	for wrapper in rtl/dsc_sram_256x256.sv rtl/dsc_sram_256x128.sv; do \
	  test "$$(grep -c '^    \.enable      (read_done),$$' $(RELEASE_OUT)/early_read/$$wrapper)" = 1 || exit 1; \
	  sed -i 's/^    \.enable      (read_done),$$/    .enable      (ce \&\& !we),/' $(RELEASE_OUT)/early_read/$$wrapper; \
	done
	! READ_PATH_RTL=$(RELEASE_OUT)/early_read/rtl $(READ_PATH) --prefix $(RELEASE_OUT)/early_read_check \
	  > $(RELEASE_OUT)/early_read.log 2>&1
	grep -c "DONE (FAIL, rc=2)" $(RELEASE_OUT)/early_read.log | grep -qx 3

# LATER STAGES
-include flow/backend.mk
