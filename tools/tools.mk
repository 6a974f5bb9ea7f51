# TOOL COMMANDS
# flow/flow.mk calls only these variables, so another tool set changes this file alone.

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export PLATFORM_DIR

# SYNTHESIS
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_REF = $(SYNTH) ref --threads $(FLOW_THREADS)

# PLACE AND ROUTE
PNR := laypnr
PNR_RUN = $(PNR) -exit

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_RUN = tools/equiv.sh
EQUIV_RELEASE = tools/equiv_release.sh

# SIMULATION
-include tools/sim.mk
