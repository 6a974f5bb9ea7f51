source flow/load.tcl
read_stage $::env(FLOW_OUT)/4_grid.odb

set_routing_layers -signal M2-M7
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

write_db $::env(FLOW_OUT)/5_global.odb
