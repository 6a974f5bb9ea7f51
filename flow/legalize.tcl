source flow/load.tcl
read_stage $::env(FLOW_OUT)/6_stitch.odb

# PORT BUFFERS
# Every port that switches gets a buffer of its own. buffer_ports leaves out the inputs that
# case analysis holds in the functional modes, so the chain inputs, which shift toggles, get
# theirs by insert_buffer.
set_routing_layers -signal M2-M7
buffer_ports -inputs -outputs
foreach port [get_ports scan_in*] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_in_buffer \
    -net_name scan_in_buffered
}

# REPAIR AND LEGAL PLACES
# scan_en sits under case analysis in functional modes, so its tree needs -case_ports.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

# The chains are stitched now, so the scan ports must be constrained too.
check_constraints
check_supplies

write_db $::env(FLOW_OUT)/7_legal.odb
write_def $::env(FLOW_OUT)/cerknica_dsc_legal.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLOW_OUT)/cerknica_dsc_legal.v
