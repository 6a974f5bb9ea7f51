# Unit testbenches: make -C tests/unit [BENCH ...] [SEEDS="1 2"] [ARGS=+verbose]
ROOT := $(abspath ../..)
OUT ?= $(ROOT)/build/unit
SEEDS ?= 1 2 3
KIT_RAMS := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog
RAMS := $(OUT)/rams/fakeram7_256x256.v $(OUT)/rams/fakeram_256x128.v
VERILATOR := verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

CELLS := $(ROOT)/tests/unit/models/asap7_cells.sv
COMMON := $(ROOT)/rtl/dsc_pkg.sv $(ROOT)/rtl/dsc_sync.sv $(ROOT)/rtl/dsc_reset_sync.sv $(CELLS) $(ROOT)/rtl/dsc_clock_gate.sv
SRAM := $(RAMS) $(ROOT)/rtl/dsc_sram_256x256.sv $(ROOT)/rtl/dsc_sram_256x128.sv

# BENCHES
# Each bench has a testbench top, sources, optional parameter overrides and test names.
TB_wrappers := dsc_wrappers_tb
SOURCES_wrappers := $(COMMON) $(SRAM)

TB_clock_reset := dsc_clock_reset_tb
SOURCES_clock_reset := $(COMMON) $(ROOT)/rtl/dsc_clock_switch.sv $(ROOT)/rtl/dsc_clock_reset.sv
SEEDS_clock_reset = 1 2 3 4 5 6

TB_fifo := dsc_fifo_tb
SOURCES_fifo := $(COMMON) $(ROOT)/rtl/dsc_ingress_fifo.sv
SEEDS_fifo = 1 2 3 4 5 6 7 8 9 10

TB_cbuf := dsc_cbuf_tb
SOURCES_cbuf := $(COMMON) $(SRAM) $(ROOT)/rtl/dsc_cbuf.sv
TB_cbuf4 := dsc_cbuf_tb
SOURCES_cbuf4 := $(SOURCES_cbuf)
GFLAGS_cbuf4 := -GLANES=4
TESTS_cbuf := default flush
TESTS_cbuf4 := default flush

TB_ingress := dsc_ingress_tb
SOURCES_ingress := $(SOURCES_cbuf) $(ROOT)/rtl/dsc_ingress_fifo.sv $(ROOT)/rtl/dsc_ingress.sv
TESTS_ingress := traffic ratio link_reset core_reset both_resets stall disable protocol

TB_regs := dsc_regs_tb
SOURCES_regs := $(COMMON) $(ROOT)/rtl/dsc_regs_core.sv $(ROOT)/rtl/dsc_regs.sv

# The register bench starts every flop at all ones, as a gate simulation may,
# because a zero start hides status that is unknown until the core clock runs.
GFLAGS_regs := --x-initial unique
RUNFLAGS_regs := +verilator+rand+reset+1

TB_linestore := dsc_linestore_tb
SOURCES_linestore := $(COMMON) $(SRAM) $(ROOT)/rtl/dsc_linestore.sv
TB_linestore4 := dsc_linestore_tb
SOURCES_linestore4 := $(SOURCES_linestore)
GFLAGS_linestore4 := -GNUM_LANES=4

TB_outrouter := dsc_outrouter_tb
SOURCES_outrouter := $(COMMON) $(ROOT)/rtl/dsc_outrouter.sv
TB_outrouter4 := dsc_outrouter_tb
SOURCES_outrouter4 := $(SOURCES_outrouter)
GFLAGS_outrouter4 := -GNUM_LANES=4

TB_sched := dsc_sched_tb
SOURCES_sched := $(COMMON) $(SRAM) $(ROOT)/rtl/dsc_sched_ctx.sv $(ROOT)/rtl/dsc_sched.sv

BENCHES := wrappers clock_reset fifo cbuf cbuf4 ingress regs linestore linestore4 outrouter outrouter4 sched

.PHONY: all $(BENCHES)
all: $(BENCHES)

# The kit's SRAM models OR each write into the old word. The benches use copies that write plainly.
$(OUT)/rams/%.v: $(KIT_RAMS)/%.v
	mkdir -p $(@D)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@
	grep -q '<= wd_in;' $@

.SECONDEXPANSION:
$(OUT)/%/sim: $$(ROOT)/tests/unit/$$(TB_$$*).sv $$(SOURCES_$$*)
	mkdir -p $(@D)
	$(VERILATOR) $(GFLAGS_$*) --top-module $(TB_$*) -Mdir $(@D) -o sim $(SOURCES_$*) $< > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

# A run passes when its last line that starts with PASS or FAIL starts with PASS.
$(BENCHES): %: $(OUT)/%/sim
	@for t in $(or $(TESTS_$*),default); do \
	  for s in $(or $(SEEDS_$*),$(SEEDS)); do \
	    log=$(OUT)/$*/$$t-$$s.log; \
	    $(OUT)/$*/sim +test=$$t +seed=$$s $(RUNFLAGS_$*) $(ARGS) > $$log 2>&1; \
	    last=$$(grep -E "^(PASS|FAIL)" $$log | tail -n 1); \
	    printf '%-12s %-12s seed %-3s %s\n' $* $$t $$s "$$last"; \
	    case "$$last" in PASS*) ;; *) exit 1 ;; esac; \
	  done; \
	done
