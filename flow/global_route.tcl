source flow/corners.tcl
read_stage $::env(FLOW_OUT)/9_cts.odb 1

# GLOBAL ROUTE
# Signals use M2 to M7 outside the reserved M7 bands, which are routing blockages from the
# floorplan. Clock trunks stay on M5 and M6.
set_routing_layers -signal M2-M7 -clock M5-M6
global_route -congestion_report_file $::env(FLOW_OUT)/reports/congestion.rpt -verbose

# TIMING REPAIR ON ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

repair_static_inputs {estimate_parasitics -global_routing}
read_shift_mode {estimate_parasitics -global_routing}
repair_timing -hold -hold_margin 10
report_worst_slack -min
detailed_placement
global_route -end_incremental

write_db $::env(FLOW_OUT)/10_groute.odb
