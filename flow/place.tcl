source flow/load.tcl
read_stage $::env(FLOW_OUT)/7_legal.odb

# TIMING REPAIR
set_routing_layers -signal M2-M7
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
check_supplies

# REPORTS
estimate_parasitics -placement
set reports $::env(FLOW_OUT)/reports
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 > $reports/place_tns.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 40 -format end > $reports/place_ends.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/place_paths.rpt
report_design_area > $reports/place_area.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $::env(FLOW_OUT)/8_place.odb
write_def $::env(FLOW_OUT)/cerknica_dsc_place.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLOW_OUT)/cerknica_dsc_place.v
