# WORKLOAD ACTIVITY
# Runs in the session of checks/tree_power.tcl once the dump is written. The dump replaces the
# rate set there on the switch output. A pin keeps the clock's own rate, whatever the dump says,
# where the engine reaches it only from a clock source, so the origin of each tree pin is read
# back rather than the reader's count.
read_saif -scope $::env(CHECK_DUMP_SCOPE) $::env(CHECK_DUMP)
set pins [get_pins -of_objects $tree -filter "direction != internal"]
set annotated 0
foreach pin $pins {
  set origin [lindex [get_property $pin activity] 2]
  if {$origin == "saif"} {
    incr annotated
  } else {
    puts "UNANNOTATED $mode [get_full_name $pin] $origin"
  }
}
puts "TREE_PINS $mode $annotated [llength $pins]"

# DUMP CLOCK RATE
# The switch output must toggle at the rate of the mode's core_clk. A dump from the other mode's
# run does not.
set density [lindex [get_property $mux_output activity] 0]
set dump_mhz [expr {$density / 2.0 / 1e6}]
set clock_mhz [expr {1.0 / [sta::time_ui_sta $period] / 1e6}]
puts "TREE_CLOCK $mode [format %.3f $dump_mhz] [format %.3f $clock_mhz]"
report_tree_power $mode workload $tree
