set skew_limit 80.0
set insertion_limit 350.0

set mode $::env(CHECK_MODE)
set source [dict get {hr ck_hr lr ck_lp} $mode]

# LIBRARIES AND LAYOUT
# One corner a session, as sign-off times them.
set corner $::env(CHECK_CORNER)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach vt $::env(FLOW_VT) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set files [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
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
read_sdc constraints/environment.sdc
read_sdc constraints/$mode.sdc
report_worst_slack -max

# CLOCK ARRIVAL AT THE CORE REGISTERS
# Arrivals are the late ones, from the PLL port through the switch, so skew is the spread of
# the tree alone and insertion carries the late derate.
set registers 0
set earliest ""
set latest ""
set earliest_sink ""
set latest_sink ""
set macro_late 0.0
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$earliest_sink eq "" || $arrival < [lindex $earliest_sink 0]} {
    set earliest_sink [list $arrival $pin]
  }
  if {$latest_sink eq "" || $arrival > [lindex $latest_sink 0]} {
    set latest_sink [list $arrival $pin]
  }
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set macro_late [expr {max($macro_late, $arrival)}]
    continue
  }
  incr registers
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
}
if {$registers < 1000} {
  puts "FAIL: only $registers core registers found"
  exit 1
}

set early [lindex $earliest 0]
set late [lindex $latest 0]
set skew [expr {$late - $early}]
puts "clock_tree: mode $mode, corner $corner, $registers core registers on core_clk from $source"
puts "  earliest [format %.1f $early] ps at [lindex $earliest 1]"
puts "  latest [format %.1f $late] ps at [lindex $latest 1]"
puts "  skew [format %.1f $skew] ps, latest macro clock pin [format %.1f $macro_late] ps"

# FEED, SWITCH AND TREE
# The late arrival at the switch gate's clock pin is the feed, the test mux output closes the
# switch, and the rest is the tree below it. The test mux inverts, and the upper tree turns the
# clock back, so at its output the PLL's rising edge is a falling one. Of the two edges there, the
# one that the rising edge launched is the earlier, since the other comes half a period later.
set gate [dict get {hr u_gate_hr lr u_gate_lp} $mode]
set gate_pin [get_pins -quiet u_clock_reset.u_switch.$gate.u_icg/CLK]
set mux_pin [get_pins -quiet u_clock_reset.u_core_mux/Y]
if {[llength $gate_pin] != 1 || [llength $mux_pin] != 1} {
  puts "FAIL: the switch gate or the core test mux is missing from the netlist"
  exit 1
}
set feed [get_property $gate_pin arrival_max_rise]
set switched [expr {min([get_property $mux_pin arrival_max_rise], [get_property $mux_pin arrival_max_fall])}]
puts "  feed [format %.1f $feed] ps to $gate, switch and test mux [format %.1f [expr {$switched - $feed}]] ps,\
 tree [format %.1f [expr {$late - $switched}]] ps"

# EARLIEST AND LATEST SINKS
# The timer's path to a sink starts at the generated clock on the switch output, so the trace
# steps back through that gate's latest input to the clock port.
proc clock_path {sink} {
  set rise [sta::parse_rise_fall_arg rise]
  set pins {}
  set pin $sink
  for {set hop 0} {$hop < 4} {incr hop} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rise max]
    if {$path eq "NULL"} {
      return {}
    }
    set pins [concat [lreverse [$path pins]] $pins]
    set start [lindex $pins 0]
    if {[$start is_top_level_port]} {
      return $pins
    }

    set pin ""
    set latest ""
    foreach input [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
      set arrival [get_property $input arrival_max_rise]
      if {[string is double -strict $arrival] && ($latest eq "" || $arrival > $latest)} {
        set pin $input
        set latest $arrival
      }
    }
    if {$pin eq ""} {
      return {}
    }
  }
  return {}
}

# A clock gate is a cell that passes the clock on from an input that its library marks as a
# clock pin. In this library those are the ICG cells.
proc clock_gates {pins} {
  set gates {}
  foreach pin [lrange $pins 0 end-1] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_clock]} {
      set cell [get_cells -of_objects $pin]
      lappend gates "[get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
  return $gates
}

# The make target prints four lines after each clock_tree line, so the sinks get a block of
# their own.
set failed 0
puts "clock_tree: mode $mode, corner $corner, sinks of core_clk among registers and macros"
foreach {label sink} [list latest $latest_sink earliest $earliest_sink] {
  set pin [lindex $sink 1]
  set name [get_full_name $pin]
  set pins [clock_path $pin]
  set names [lmap step $pins {get_full_name $step}]
  if {[lindex $names 0] ne $source || [get_full_name $gate_pin] ni $names} {
    puts "FAIL: the clock path of the $label sink $name was not traced from $source through $gate"
    set failed 1
    continue
  }
  set gates [clock_gates $pins]
  puts "  $label sink [format %.1f [lindex $sink 0]] ps at $name, cell [get_property [get_cells -of_objects $pin] ref_name]"
  puts "  $label sink clock gates [join $gates {, }]"
}

if {$skew > $skew_limit} {
  puts "FAIL: skew [format %.1f $skew] ps at the core registers is over $skew_limit ps ($mode, $corner)"
  set failed 1
}
if {$late > $insertion_limit} {
  puts "FAIL: insertion delay [format %.1f $late] ps from $source is over $insertion_limit ps ($mode, $corner)"
  set failed 1
}
exit $failed
