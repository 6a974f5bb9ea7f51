source flow/load.tcl

# LAYOUT VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
  read_lef $platform/lef/$macro.lef
}

# NETLIST AND CONSTRAINTS
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}

# Every register must be clocked and every port constrained before layout starts.
check_constraints

write_db $::env(FLOW_OUT)/1_setup.odb
