source flow/corners.tcl
read_stage $::env(FLOW_OUT)/12_eco.odb 1

set out $::env(FLOW_OUT)
set top $::env(FLOW_TOP)
set failures {}

# FILL
# Plain fillers of each threshold flavour, so that every gap matches its neighbours' implant.
# Decap cells carry M1 shapes that can break spacing to routed wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose -report_file_name $out/reports/final_placement.rpt

# FINAL CHECKS
# FINISH_TOOL_CHECKS adds the router's own rule and wiring checks to the failures.
set antennas [check_antennas -report_file $out/reports/final_antenna.rpt]
if {$antennas > 0} {
  lappend failures "$antennas antenna violations"
}
source $::env(FINISH_TOOL_CHECKS)

check_spares finish

# RESULTS
# The database and DEF are written before extraction, which drops the router's patches from
# the database.
write_db $out/13_final.odb
write_def $out/$top.def
write_verilog -remove_cells {TAPCELL* FILLER*} $out/$top.v

# TIMING ON EXTRACTED WIRES
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
write_spef $out/$top.spef
read_spef $out/$top.spef
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

foreach failure $failures {
  puts "FLOW FAIL finish: $failure"
}
