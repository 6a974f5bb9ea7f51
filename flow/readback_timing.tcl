set top $::env(FLOW_TOP)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set model $::env(READBACK_MODEL)
set work $::env(READBACK_WORK)
set label "$mode $corner"
set failures 0

proc fail {text} {
  global failures label
  puts "FAIL: $label: $text"
  incr failures
}

proc finish {} {
  global failures label
  puts "readback timing $label: [expr {$failures ? "FAIL" : "PASS"}]"
  exit [expr {$failures ? 1 : 0}]
}

# BUDGETS OF THE MODE
# Periods, uncertainties and port delays come from the block's own constraints. A delay given
# through at_mean_arrival counts from the register clock pin nearest the mean arrival.
set handle [open constraints/$mode.sdc]
set text [regsub -all {\\\n\s*} [read $handle] { }]
close $handle
set periods [dict create]
set clock_ports [dict create]
set references [dict create]
set delays {}
set held [dict create]
set setup_uncertainty ""
set hold_uncertainty ""
set core_port ""
set out_master ""
foreach line [split $text "\n"] {
  if {[regexp {^create_clock -name (\S+) -period ([\d.]+) \[get_ports (\w+)\]} $line -> name period port]} {
    dict set periods $name $period
    dict set clock_ports $name $port
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]} $line -> variable name]} {
    dict set references $variable $name
  }
  if {[regexp {^set_case_analysis ([01]) \[get_ports \{?([^\]\}]+)\}?\]} $line -> value patterns]} {
    foreach pattern $patterns {
      dict set held $pattern "at $value by case analysis"
    }
  }
  regexp {^set_clock_uncertainty -setup ([\d.]+)} $line -> setup_uncertainty
  regexp {^set_clock_uncertainty -hold ([\d.]+)} $line -> hold_uncertainty
  regexp {^create_generated_clock -name core_clk .*-source \[get_ports (\w+)\]} $line -> core_port
  regexp {^create_generated_clock -name ck_out .*-master_clock (\w+)} $line -> out_master
  if {![regexp {^(set_input_delay|set_output_delay) (.*)$} $line -> command rest]} continue
  if {![regexp -- {-(max|min) ([\d.]+)} $rest -> side value]} continue
  if {![regexp {\[get_ports \{([^\}]*)\}\]} $rest -> ports] && ![regexp {\[get_ports (\S+)\]} $rest -> ports]} {
    fail "constraints/$mode.sdc: no ports read from '$line'"
    continue
  }
  if {[regexp -- {-clock (\S+)} $rest -> clock]} {
    set origin pin
  } elseif {[regexp {\{\*\}\$(\w+)} $rest -> variable] && [dict exists $references $variable]} {
    set clock [dict get $references $variable]
    set origin mean
  } else {
    fail "constraints/$mode.sdc: no clock read from '$line'"
    continue
  }
  lappend delays [list $command $side $value $clock $origin $ports]
}

# In shift the test mux passes the tester clock straight to the core tree and ck_out.
if {$core_port eq "" && [dict exists $clock_ports $out_master]} {
  set core_port [dict get $clock_ports $out_master]
}
if {$setup_uncertainty eq "" || $hold_uncertainty eq "" || $core_port eq "" || ![llength $delays]} {
  fail "constraints/$mode.sdc: no uncertainty, core clock source or port delays read"
  finish
}
set core_clock ""
dict for {clock port} $clock_ports {
  if {$port eq $core_port} {
    set core_clock $clock
  }
}

# A clock input of another mode that this mode does not declare is held, because its test mux
# or the switch passes another clock in its place.
foreach file [lsort [glob constraints/*.sdc]] {
  set handle [open $file]
  foreach {match port} [regexp -all -inline -line {^create_clock .*\[get_ports (\w+)\]} [read $handle]] {
    if {$port ni [dict values $clock_ports] && ![dict exists $held $port]} {
      dict set held $port "with no clock declared"
    }
  }
  close $handle
}

proc budget {port direction side} {
  global delays
  foreach delay $delays {
    lassign $delay command delay_side value clock origin ports
    if {$delay_side ne $side || $command ne "set_${direction}_delay"} continue
    foreach pattern $ports {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
        return [list $value $clock $origin]
      }
    }
  }
  return {}
}

# WRAPPER
# A top with the hand-off netlist's ports that holds the block as one instance of the model.
set handle [open $::env(READBACK_NETLIST)]
set header [read $handle 20000]
close $handle
set ports {}
set declarations {}
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} $header] {
  lappend ports $name
  lappend declarations "  $direction $range $name;"
}
if {![llength $ports]} {
  fail "no port declarations in $::env(READBACK_NETLIST)"
  finish
}
set wrapper $work/wrapper_${mode}_$corner.v
set handle [open $wrapper w]
puts $handle "module ${top}_wrapper ([join $ports {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $top u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $handle "endmodule"
close $handle

# MODEL
if {[catch {read_liberty $model} message]} {
  fail "$model is not readable: $message"
  finish
}

# Each clock that budgets count from must be named in front of the library group with its
# reference register and that register's arrival. Without them no budget can be laid on the
# model, so the read-back stops there.
set handle [open $model]
set head [read $handle 8000]
close $handle
set arrivals [dict create]
set unnamed 0
foreach line [split [string range $head 0 [string first "library (" $head]] "\n"] {
  if {![string match "*budget reference*" $line]} continue
  if {![regexp {^/\* budget reference: (\w+) at (\S+), early (-?[\d.]+) late (-?[\d.]+) ps \*/$} $line \
      -> clock pin early late]} {
    fail "unreadable budget reference '$line'"
    incr unnamed
    continue
  }
  dict set arrivals $clock [list $pin $early $late]
}
foreach clock [lsort -unique [dict values $references]] {
  if {![dict exists $arrivals $clock]} {
    fail "the model names no budget reference for $clock"
    incr unnamed
  }
}
if {$unnamed} {
  finish
}

set library [get_full_name [get_libs *]]
if {$library ne "${top}_${mode}_$corner"} {
  fail "library name $library, expected ${top}_${mode}_$corner"
}
if {[catch {read_verilog $wrapper; link_design ${top}_wrapper} message]} {
  fail "the wrapper does not link to the model: $message"
  finish
}
set model_pins [llength [get_pins u_block/*]]
set netlist_pins [llength [get_ports *]]
if {$model_pins != $netlist_pins} {
  fail "the model has $model_pins pins and the netlist $netlist_pins ports"
}

# CLOCKS
# The mode's clocks at the wrapper's ports, and ck_out generated from the core clock's source
# through the model's own arc. The model's internal latency stands for the tree.
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
create_generated_clock -name ck_out -source [get_ports $core_port] -divide_by 1 [get_ports ck_out]
set_propagated_clock [all_clocks]

set model_clocks {}
foreach pin [get_lib_pins $library/$top/*] {
  if {[get_property $pin is_clock]} {
    lappend model_clocks [get_name $pin]
  }
}
puts "readback timing $label: model $library, $model_pins pins, clock pins [join [lsort $model_clocks] {, }]"

# Only the other PLL clock may lack an insertion, since in a mode it clocks no more than the
# switch's own flops and no budget counts from it.
set needed [list $core_clock]
foreach delay $delays {
  lassign $delay command side value clock origin
  if {$origin eq "mean" && $clock ni $needed} {
    lappend needed $clock
  }
}
set insertion [dict create]
dict for {clock period} $periods {
  if {$clock ni $model_clocks} {
    fail "$clock is no clock pin of the model"
    continue
  }
  with_output_to_variable report [list report_clock_latency -include_internal_latency -clock $clock]
  if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+) internal clock latency} $report -> early late]} {
    if {$clock in $needed} {
      fail "the model gives $clock no internal latency"
    } else {
      puts [format "  clock %-8s period %7.1f ps, no internal latency reported, none needed" $clock $period]
    }
    continue
  }
  dict set insertion $clock [list $early $late]
  puts [format "  clock %-8s period %7.1f ps, insertion %6.1f to %6.1f ps" $clock $period $early $late]
}
puts [format "  clock %-8s generated at the ck_out pin from %s" ck_out $core_port]
dict for {clock arrival} $arrivals {
  puts [format "  reference %s at %s, arrival %.1f to %.1f ps" $clock {*}$arrival]
}

# HELD PORTS
# A port that the mode holds constant may start no arc of the model, and no check of the model
# may end at it.
set held_ports {}
dict for {pattern reason} $held {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    fail "$pattern is held $reason, but the netlist has no such port"
    continue
  }
  set arcs 0
  foreach port $ports {
    set name [get_name $port]
    lappend held_ports $name
    incr arcs [llength [get_timing_edges -from [get_pins u_block/$name]]]
    foreach edge [get_timing_edges -to [get_pins u_block/$name]] {
      if {[string match u_block/* [get_full_name [get_property $edge from_pin]]]} {
        incr arcs
      }
    }
  }
  set count [expr {[llength $ports] > 1 ? ", [llength $ports] ports" : ""}]
  set result [expr {$arcs ? "$arcs timing arcs in the model" : "no timing arc in the model"}]
  set late [budget [get_name [lindex $ports 0]] input max]
  set early [budget [get_name [lindex $ports 0]] input min]
  set untimed [expr {[llength $late] && [llength $early] ?
    [format "; its budget %.0f / %.0f ps is not timed" [lindex $late 0] [lindex $early 0]] : ""}]
  puts [format "  %-13s held   %s%s; %s%s" $pattern $reason $count $result $untimed]
  if {$arcs} {
    fail "$pattern is held $reason, but the model has $arcs timing arcs from or into it"
  }
}

# PORTS AGAINST THE BUDGETS
# Each port is timed alone with no port delay and no uncertainty, which gives the model's own
# arc: setup and hold at an input, the settling window at an output. The budget is then laid
# on it, with the early or late arrival at the reference register where the budget counts from
# it. A budget on core_clk is timed at the core clock's port, since the model hides the switch.
proc worst_slack {port side direction} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $option [get_ports $port] -path_delay $side]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set clock [get_property $end [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
  return [list [get_property $end slack] [get_name $clock]]
}

proc port_margins {port direction} {
  global periods arrivals core_clock setup_uncertainty hold_uncertainty
  lassign [budget $port $direction max] late_value clock origin
  lassign [budget $port $direction min] early_value
  set reference $clock
  if {$clock eq "core_clk"} {
    set clock $core_clock
  }
  set launch [expr {$clock eq "ck_out" ? $core_clock : $clock}]
  if {$direction eq "input"} {
    set_input_delay -clock $clock 0 [get_ports $port]
  } else {
    set_output_delay -clock $clock 0 [get_ports $port]
  }
  set max [worst_slack $port max $direction]
  set min [worst_slack $port min $direction]
  if {![llength $max] || ![llength $min]} {
    return {}
  }
  lassign $max max_slack max_clock
  lassign $min min_slack min_clock
  if {$max_clock ne $launch || $min_clock ne $launch} {
    fail "$port is timed from $max_clock and $min_clock, not $launch"
  }
  set period [dict get $periods $launch]
  if {$origin eq "mean"} {
    lassign [dict get $arrivals $reference] pin first last
  } else {
    set first 0.0
    set last 0.0
  }

  if {$direction eq "input"} {
    set setup [expr {$period - $max_slack}]
    set hold [expr {-$min_slack}]
    set setup_margin [expr {$max_slack - $last - $late_value - $setup_uncertainty}]
    set hold_margin [expr {$min_slack + $first + $early_value - $hold_uncertainty}]
    set arc [format "setup %6.1f, hold %6.1f ps at %s" $setup $hold $clock]
  } elseif {$origin eq "mean"} {
    set settle [expr {$period - $max_slack}]
    set change $min_slack
    set setup_margin [expr {$max_slack + $first - $late_value - $setup_uncertainty}]
    set hold_margin [expr {$min_slack - $last + $early_value - $hold_uncertainty}]
    set arc [format "changes %6.1f, settles %6.1f ps after %s" $change $settle $clock]
  } else {
    set settle [expr {$period - $max_slack}]
    set change $min_slack
    set setup_margin [expr {$max_slack - $late_value - $setup_uncertainty}]
    set hold_margin [expr {$min_slack + $early_value - $hold_uncertainty}]
    set arc [format "changes %6.1f, settles %6.1f ps after the ck_out pin" $change $settle]
  }
  set from [expr {$origin eq "mean" ? "the reference register" : "the $clock pin"}]
  set text [format "%s; budget %s %.0f / %.0f ps from %s; margin setup %7.1f, hold %7.1f ps" $arc \
    [expr {$direction eq "input" ? "arrival" : "required"}] $late_value $early_value $from $setup_margin $hold_margin]
  if {$setup_margin < 0 || $hold_margin < 0} {
    fail "$port misses its budget in the model (setup [format %.1f $setup_margin], hold [format %.1f $hold_margin] ps)"
  }
  return [list $text $setup_margin $hold_margin]
}

# One port of each interface, and every scan port that the mode times, is reported on its own
# and must have an arc.
set reported [list in_data\[0\] hwdata\[0\] hrdata\[0\] out_pixel\[0\]]
foreach port [get_ports {scan_in* scan_out*}] {
  set name [get_name $port]
  if {$name ni $held_ports && [llength [budget $name [get_property $port direction] max]]} {
    lappend reported $name
  }
}
foreach port $reported {
  set direction [get_property [get_ports $port] direction]
  if {![llength [budget $port $direction max]] || ![llength [budget $port $direction min]]} {
    fail "constraints/$mode.sdc gives $port no max and min delay"
    continue
  }
  set result [port_margins $port $direction]
  if {![llength $result]} {
    fail "$port has no timing arc in the model"
    continue
  }
  puts [format "  %-13s %-6s %s" $port $direction [lindex $result 0]]
}

# The other ports with a budget. An unread input or a constant output has no arc.
set timed 0
set least_setup {}
set least_hold {}
set without {}
foreach port [get_ports *] {
  set name [get_name $port]
  set direction [get_property $port direction]
  if {$name in $reported || $name in $held_ports} continue
  if {![llength [budget $name $direction max]] || ![llength [budget $name $direction min]]} continue
  set result [port_margins $name $direction]
  if {![llength $result]} {
    lappend without $name
    continue
  }
  incr timed
  lassign $result text setup_margin hold_margin
  if {![llength $least_setup] || $setup_margin < [lindex $least_setup 0]} {
    set least_setup [list $setup_margin $name]
  }
  if {![llength $least_hold] || $hold_margin < [lindex $least_hold 0]} {
    set least_hold [list $hold_margin $name]
  }
}
if {$timed} {
  puts [format "  %d more ports against their budgets, least margin setup %.1f ps at %s, hold %.1f ps at %s" \
    $timed {*}$least_setup {*}$least_hold]
}
if {[llength $without]} {
  puts "  [llength $without] ports with a budget have no arc, being unread or constant: [join $without {, }]"
}

finish
