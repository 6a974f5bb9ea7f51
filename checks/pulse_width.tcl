set floor 600.0

set mode $::env(CHECK_MODE)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]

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
read_sdc $sdc

set failed 0
set period [get_property [get_clocks core_clk] period]

# SWITCH OUTPUT AND CK_OUT
# The timer judges pulse width only at register clock pins, so here each phase runs from the late
# arrival of its opening edge to the early arrival of its closing edge. Both edges take the same
# path, so the pessimism of the derates on it is removed as the timer does at a register, by the
# smaller of the two edges' spreads between late and early arrival.
set ck_out_net [get_nets ck_out]
set ck_out_driver [get_pins -of_objects $ck_out_net -filter "direction==output"]
foreach {name pin} [list "switch output" [get_pins u_clock_reset.u_switch.u_output/Y] \
                         "ck_out driver" $ck_out_driver] {
  if {[llength $pin] != 1} {
    puts "FAIL: $name: no single pin found"
    set failed 1
    continue
  }
  set rise_late [get_property $pin arrival_max_rise]
  set rise_early [get_property $pin arrival_min_rise]
  set fall_late [get_property $pin arrival_max_fall]
  set fall_early [get_property $pin arrival_min_fall]
  set common [expr {min($rise_late - $rise_early, $fall_late - $fall_early)}]
  set high [expr {$fall_early - $rise_late + $common}]
  set low [expr {$period + $rise_early - $fall_late + $common}]
  puts [format "pulse_width: %s %s %s (%s): high %.1f ps, low %.1f ps, %.1f ps of pessimism removed" \
    $mode $corner $name [get_full_name $pin] $high $low $common]
  if {$high < $floor || $low < $floor} {
    puts [format "FAIL: %s pulse under %.1f ps at the %s (%s, %s)" \
      [expr {$high < $low ? "high" : "low"}] $floor $name $mode $corner]
    set failed 1
  }
}

# CORE REGISTERS
# The worst check at a register clock pin must carry the constraints' floor. An empty report means
# that the floor was dropped, which fails too.
sta::redirect_string_begin
report_check_types -min_pulse_width
set report [sta::redirect_string_end]
set worst ""
foreach line [split $report "\n"] {
  if {[regexp {^(\S+) \((high|low)\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin phase required actual slack]} {
    set worst [list $pin $phase $required $actual $slack]
  }
}
if {$worst eq ""} {
  puts "FAIL: no pulse-width check at the core registers ($mode, $corner)"
  set failed 1
} else {
  lassign $worst pin phase required actual slack
  puts [format "pulse_width: %s %s worst register %s (%s): %.2f ps against %.2f, slack %.2f ps" \
    $mode $corner $pin $phase $actual $required $slack]
  if {$required < $floor} {
    puts "FAIL: the worst register check requires $required ps, not the floor of $floor ($mode, $corner)"
    set failed 1
  }
  if {$actual < $floor} {
    puts [format "FAIL: %s pulse of %.2f ps at %s, under %.1f ps (%s, %s)" $phase $actual $pin $floor \
      $mode $corner]
    set failed 1
  }
}
sta::redirect_string_begin
report_check_types -min_pulse_width -violators
set violators [sta::redirect_string_end]
set count [regexp -all -line {VIOLATED} $violators]
puts "pulse_width: $mode $corner $count register clock pins under the floor"

exit $failed
