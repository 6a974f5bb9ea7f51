set mode $::env(CHECK_MODE)

# LIBRARIES AND LAYOUT
# Power is read at the typical corner.
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(FLOW_VT) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set files [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
foreach macro $::env(FLOW_MACROS) {
  read_liberty $library_dir/$macro.lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(FLOW_TOP)
read_spef $::env(CHECK_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}

# CORE TREE
# The test mux at the switch output and every buffer, inverter and clock gate behind it.
set tree [get_cells $::env(FLOW_CLOCK_RESET).u_core_mux]
set nets [get_nets -of_objects [get_pins $::env(FLOW_CLOCK_RESET).u_core_mux/Y]]
while {[llength $nets]} {
  set next {}
  foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(BUF|INV|HB|ICG)} [get_property $cell ref_name]]} continue
    lappend tree $cell
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      lappend next [get_nets -of_objects $output]
    }
  }
  set nets $next
}

# Sums the report's rows over the tree and prints the total and leakage in mW.
proc report_tree_power {mode activity tree} {
  sta::redirect_string_begin
  report_power -instances $tree -digits 6
  set text [sta::redirect_string_end]
  set total 0.0
  set leakage_total 0.0
  set cells 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+(\S+)\s*$} $line -> \
          internal switching leakage power name]} {
      set total [expr {$total + $power}]
      set leakage_total [expr {$leakage_total + $leakage}]
      incr cells
    }
  }
  if {$cells != [llength $tree]} {
    puts "FAIL: read the power of $cells of [llength $tree] tree cells\n$text"
    exit 1
  }
  puts "TREE_POWER $mode $activity $cells [format %.6f [expr {$total * 1e3}]] [format %.6f [expr {$leakage_total * 1e3}]]"
}

# PROPAGATED ACTIVITY
# The power engine passes data activity through the switch's gate and ignores its case
# analysis, which gives the tree the same rate in both modes. The switch output is given the
# selected clock instead, two edges a period at half duty. Activity counts per period of the
# fastest clock, which is ck_hr in both modes, so the rate is scaled to it.
set mux_output [get_pins $::env(FLOW_CLOCK_RESET).u_core_mux/Y]
set period [get_property [get_clocks core_clk] period]
set fastest $period
foreach clock [all_clocks] {
  set fastest [expr {min($fastest, [get_property $clock period])}]
}
set_power_activity -pins $mux_output -activity [expr {2.0 * $fastest / $period}] -duty 0.5
report_tree_power $mode propagated $tree
