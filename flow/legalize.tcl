source flow/load.tcl
read_stage $::env(FLOW_OUT)/6_stitch.odb

# BUFFERS AND LEGAL PLACES
# scan_en sits under case analysis in functional modes, so its tree needs -case_ports.
set_routing_layers -signal M2-M7
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

# The chains are stitched now, so the scan ports must be constrained too.
check_constraints

write_db $::env(FLOW_OUT)/7_legal.odb
write_def $::env(FLOW_OUT)/cerknica_dsc_legal.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLOW_OUT)/cerknica_dsc_legal.v
