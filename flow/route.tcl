source flow/corners.tcl
read_stage $::env(FLOW_OUT)/10_groute.odb 1

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M5-M6
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(FLOW_OUT)/reports/route_drc.rpt -verbose 1

check_antennas
write_db $::env(FLOW_OUT)/11_route.odb
