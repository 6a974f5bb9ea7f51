set platform $::env(PLATFORM_DIR)
set top $::env(FLOW_TOP)
set mode $::env(READBACK_MODE)
set source $::env(READBACK_SOURCE)

# NETLIST AND LIBRARIES
# The hand-off netlist at the slow corner. Parasitics are read for the hand-off file alone; the
# comparison of what is constrained needs none.
foreach vt $::env(FLOW_VT) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
foreach macro $::env(FLOW_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(READBACK_DIR)/$top.v
link_design $top
if {$source eq "handoff" && [catch {read_spef $::env(READBACK_DIR)/${top}_ss.spef} message]} {
  puts "FAIL: sdc $mode: the SS parasitics are not readable: $message"
  exit 1
}

# CONSTRAINTS
# The hand-off file is read alone. The block's own constraints are read as before the tree, with
# ideal clocks and no reference pins, which is quick and constrains the same endpoints.
if {$source eq "handoff"} {
  set files [list $::env(READBACK_DIR)/${top}_$mode.sdc]
} else {
  set ::clock_tree_built 0
  set files [list constraints/environment.sdc constraints/$mode.sdc]
}
foreach file $files {
  if {[catch {read_sdc $file} message]} {
    puts "FAIL: sdc $mode: $file is not readable: $message"
    exit 1
  }
}

# WHAT THE TIMER SEES
with_output_to_variable report {check_setup -verbose}
set counts {}
foreach {pattern name} {
  {There (?:are|is) (\d+) input ports? missing set_input_delay} "inputs without delay"
  {There (?:are|is) (\d+) output ports? missing set_output_delay} "outputs without delay"
  {There (?:are|is) (\d+) unconstrained endpoints?} "unconstrained endpoints"
  {There (?:are|is) (\d+) register/latch pins? with no clock} "unclocked register pins"
  {There (?:are|is) (\d+) register/latch pins? with multiple clocks} "register pins with several clocks"
  {There (?:are|is) (\d+) generated clocks? that (?:are|is) not connected} "unconnected generated clocks"
} {
  set count 0
  regexp $pattern $report -> count
  lappend counts "$name $count"
}
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
puts "readback sdc $mode $source: clocks [join $clocks {, }]; [join $counts {; }]"
if {$source eq "handoff"} {
  puts [format "readback sdc %s %s: worst setup %.1f ps, worst hold %.1f ps at SS with the hand-off SPEF" $mode $source \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
