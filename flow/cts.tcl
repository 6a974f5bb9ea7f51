source flow/corners.tcl
read_stage $::env(FLOW_OUT)/8_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_reset $::env(FLOW_CLOCK_RESET)
set core_mux [$block findInst $clock_reset.u_core_mux]

# CORE CLOCK SINKS
# Registers and macros behind the core test mux, found through clock gates, buffers and
# inverters.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(ICG|BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set core_net [[$core_mux findITerm Y] getNet]
set sum_x 0.0
set sum_y 0.0
set registers 0
foreach iterm [clock_sinks $core_net] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr registers
}
set centre_x [expr {$sum_x / $registers / $dbu}]
set centre_y [expr {$sum_y / $registers / $dbu}]
puts "cts: $registers core registers, centre at [format {%.1f %.1f} $centre_x $centre_y] um"

# SWITCH AT THE CENTRE
# The two clock gates, the joining gate and the test mux move together to the register
# centre, so that every branch of the tree starts from the middle of its sinks. They leave the
# floorplan's box for the switch, which was set before the registers were placed.
set index 0
foreach name {u_switch.u_gate_hr.u_icg u_switch.u_gate_lp.u_icg u_switch.u_output u_core_mux} {
  set inst [$block findInst $clock_reset.$name]
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  $inst setLocation [expr {round(($centre_x + 1.0 * $index) * $dbu)}] [expr {round($centre_y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr index
}
detailed_placement

# The tree builder moves the switch cells towards the sinks of one branch unless they are fixed,
# which took the root 25 um off the centre and cost 27 ps of insertion. Left to synthesis and
# repair they are RVT, which cost another 20 ps.
foreach {name master} {u_switch.u_gate_hr.u_icg ICGx1_ASAP7_75t_SL u_switch.u_gate_lp.u_icg ICGx1_ASAP7_75t_SL
                       u_switch.u_output OR2x2_ASAP7_75t_SL} {
  [$block findInst $clock_reset.$name] swapMaster [[ord::get_db] findMaster $master]
}
foreach name {u_switch.u_gate_hr.u_icg u_switch.u_gate_lp.u_icg u_switch.u_output u_core_mux} {
  [$block findInst $clock_reset.$name] setPlacementStatus FIRM
}

# FORWARDED CLOCK
# The ck_out port hangs on the tree root, straight or through its port buffer. It is taken off
# before the tree is built, because the builder would balance it as a single sink at the root,
# and it is hung back on afterwards at the level of the output registers. Without a port buffer
# it gets one at the port.
set port [$block findBTerm ck_out]
set port_net [$port getNet]
$core_net rename core_clk_root
if {$port_net eq $core_net} {
  $port disconnect
  lassign [$port getFirstPinLocation] placed port_x port_y
  set core [$block getCoreArea]
  set port_driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] ck_out_driver]
  set port_net [odb::dbNet_create $block ck_out]
  [$port_driver findITerm Y] connect $port_net
  $port connect $port_net
  $port_driver setLocation [expr {min($port_x, [$core xMax] - 2 * $dbu)}] $port_y
  $port_driver setPlacementStatus PLACED
} else {
  set port_driver [[$port_net getFirstOutput] getInst]
  [$port_driver findITerm A] disconnect
}

# TREE
# Trunks go on M5 and M6 at double spacing. CTS_TOOL_ARGS adds the tree builder's own options:
# a skew bound, no useful skew, and clock gates cloned to sit with their registers, which saves
# the buffer that one gate needs to drive a whole lane's history.
set_routing_layers -signal M2-M7 -clock M5-M6
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_size 16 -apply_ndr full {*}$::env(CTS_TOOL_ARGS)

# The builder puts the root buffer between its first branches, which left the test mux driving
# 28 um of wire to it. The buffer moves beside the mux and drives that wire itself.
lassign [$core_mux getLocation] mux_x mux_y
foreach iterm [$core_net getITerms] {
  if {[$iterm getInst] ne $core_mux && [$iterm isInputSignal]} {
    [$iterm getInst] setLocation [expr {$mux_x + round(1.5 * $dbu)}] $mux_y
    puts "cts: root buffer [[$iterm getInst] getName] moved beside the test mux"
  }
}

# CLOCK FEEDS
# Each switch gate is fed by one large buffer at its clock pin, which drives the 68 um down from
# the north edge to the switch's centre on the trunk layers at the tree's double spacing. A chain
# of buffers costs about 30 ps a stage however short its wire, and the builder sizes the ck_lp
# side for its few flops in hr, so both gates get equal feeds of their own. The switch flops stay
# on the builder's buffers. The scan clock reaches the core test mux the same way.
set gate_hr [$block findInst $clock_reset.u_switch.u_gate_hr.u_icg]
set gate_lp [$block findInst $clock_reset.u_switch.u_gate_lp.u_icg]
$gate_lp swapMaster [$gate_hr getMaster]
lassign [$gate_hr getLocation] x y
$gate_lp setPlacementStatus PLACED
$gate_lp setLocation $x [expr {$y + round(0.27 * $dbu)}]

proc port_behind {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set scan_input ""
foreach iterm [$core_mux getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [port_behind [$iterm getNet]] eq "scan_clk"} {
    set scan_input $iterm
  }
}
if {$scan_input eq ""} {
  error "no scan_clk input found on the core test mux"
}

set rule [$core_net getNonDefaultRule]
set core [$block getCoreArea]
set feeds {}
foreach {clock sink} [list ck_hr [$gate_hr findITerm CLK] ck_lp [$gate_lp findITerm CLK] scan_clk $scan_input] {
  set port [$block findBTerm $clock]
  lassign [$port getFirstPinLocation] placed port_x port_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] ${clock}_feed_buffer]
  $buffer setLocation $port_x [expr {[$core yMax] - round(0.54 * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block ${clock}_feed]
  $net setSigType CLOCK
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  [$buffer findITerm Y] connect $net

  # The buffer is the port's only load, so that both PLL ports see the same small net. The
  # builder's branch to the switch flops moves behind it.
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $net
    }
  }

  # The sink leaves its old branch, and buffers left driving nothing go with it.
  set old_net [$sink getNet]
  $sink disconnect
  $sink connect $net
  while {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [[$old_net getFirstOutput] getInst]
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input
  }
  lappend feeds $clock $sink
}

# INVERTED UPPER TREE
# Each gate and buffer from the PLL pin to a register delays a falling edge 2 to 6 ps more than a
# rising one, most of all the test mux, the root buffer and the second level, whose inputs come
# over the long trunks with slow edges. The low phase of ck_hr thus reached the latest registers
# up to 27 ps short of its 625 ps, under the 600 ps floor. So the test mux inverts (AOI22, one
# stage, on the same inputs) and the buffers two levels below the root become inverters: the
# upper tree carries the inverted clock, in which the PLL's low phase is the high phase, and
# there the same unevenness widens it. Every sink sees the clock through two inversions. A
# buffer above the second level that drives a sink inverts too, and its branch stays upright.
# Repair holds the mux at its size, since a single-strength AO22 gave the root a 35 ps edge.
set inverter_for {BUFx12f_ASAP7_75t_SL INVx11_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL INVx13_ASAP7_75t_SL
                  BUFx24_ASAP7_75t_SL INVx13_ASAP7_75t_SL}
proc tree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  return $buffers
}
proc drives_sink {inst} {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}
set root_buffers [tree_buffers $core_net]
if {[llength $root_buffers] != 1 || [llength [$core_net getITerms]] != 2} {
  error "the test mux must drive the tree's root buffer alone"
}
if {[drives_sink [lindex $root_buffers 0]]} {
  error "the tree's root buffer drives a sink"
}
set inverted {}
set level [list [list [lindex $root_buffers 0] 1]]
for {set depth 1} {[llength $level]} {incr depth} {
  set next {}
  foreach item $level {
    lassign $item parent upside_down
    foreach inst [tree_buffers [[$parent findITerm Y] getNet]] {
      set turn [expr {$upside_down && ($depth >= 2 || [drives_sink $inst])}]
      if {$turn} {
        set master [[$inst getMaster] getName]
        if {![dict exists $inverter_for $master]} {
          error "no inverter for the tree buffer [$inst getName] ($master)"
        }
        $inst swapMaster [[ord::get_db] findMaster [dict get $inverter_for $master]]
        lappend inverted [$inst getName]
      }
      lappend next [list $inst [expr {$upside_down && !$turn}]]
    }
  }
  set level $next
}
$core_mux swapMaster [[ord::get_db] findMaster AOI22x1_ASAP7_75t_SL]
puts "cts: test mux inverts, [llength $inverted] tree buffers below it are inverters"

# Timing repair sizes a swapped cell back unless it is held. Repair also took the ck_lp gate back
# to RVT, which cost 27 ps in lr, so the switch cells are held too.
global_connect
detailed_placement
$gate_lp setPlacementStatus FIRM
set_dont_touch [get_cells [list [$core_mux getName] [$gate_hr getName] [$gate_lp getName] $clock_reset.u_switch.u_output \
  ck_hr_feed_buffer ck_lp_feed_buffer scan_clk_feed_buffer]]
puts "cts: ck_hr, ck_lp and scan_clk each feed the switch by one buffer at the pin"

set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
estimate_parasitics -placement

# FORWARDED CLOCK PIN
# The port's buffer hangs on the net above the leaves of the output and credit registers, and
# takes the size that brings the pin nearest to their mean arrival.
set port_registers {}
set outputs [get_ports {out_valid* out_pixel* out_tag* out_credit_ready}]
set inputs [get_ports {out_ready* out_credit[*]}]
foreach pin [concat [get_fanin -to $outputs -startpoints_only] [get_fanout -from $inputs -endpoints_only]] {
  if {[get_property $pin is_port]} continue
  set inst [get_property $pin instance]
  if {[get_pins -quiet [get_name $inst]/CLK] ne ""} {
    lappend port_registers [get_full_name $inst]
  }
}
set port_registers [lsort -unique $port_registers]

proc mean_arrival {registers} {
  set sum 0.0
  foreach name $registers {
    set sum [expr {$sum + [get_property [get_pins $name/CLK] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $registers]}]
}

set parents {}
foreach name $port_registers {
  set leaf [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
  dict incr parents [[[[$leaf getInst] findITerm A] getNet] getName]
}
set parent [lindex [lsort -integer -decreasing -stride 2 -index 1 $parents] 0]
set parent_net [$block findNet $parent]

[$port_driver findITerm A] connect $parent_net

# The port takes the clock upright: the net holds an even number of inversions from the test mux
# on, the mux's own included.
set inversions 0
set net $parent_net
while {$net ne $core_net} {
  set driver [[$net getFirstOutput] getInst]
  if {[string match INV* [[$driver getMaster] getName]]} {
    incr inversions
  }
  set net [[$driver findITerm A] getNet]
}
if {$inversions % 2 == 0} {
  error "ck_out would hang on the inverted clock at $parent"
}
global_connect
detailed_placement

set best ""
foreach size {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} {
  replace_cell [$port_driver getName] $size
  estimate_parasitics -placement
  set error [expr {abs([get_property [get_ports ck_out] arrival_max_rise] - [mean_arrival $port_registers])}]
  if {$best eq "" || $error < [lindex $best 1]} {
    set best [list $size $error]
  }
}
replace_cell [$port_driver getName] [lindex $best 0]
estimate_parasitics -placement
puts "cts: ck_out from $parent by [$port_driver getName], [lindex $best 0], pin at [format %.1f [get_property [get_ports ck_out] arrival_max_rise]] ps,\
 [llength $port_registers] port registers at a mean of [format %.1f [mean_arrival $port_registers]] ps"

foreach {clock sink} $feeds {
  set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
  puts "cts: feed $clock to [get_full_name $pin] [format %.1f [get_property $pin arrival_max_rise]] ps"
}
report_clock_latency -corner slow
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
write_db $::env(FLOW_OUT)/9_tree.odb

# TIMING REPAIR
# Setup at the slow corner, hold at both. The hold margin covers the step from estimated to
# extracted wires.
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 15
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

repair_static_inputs {estimate_parasitics -placement}
read_shift_mode {estimate_parasitics -placement}
repair_timing -hold -hold_margin 15
report_worst_slack -min
detailed_placement
check_placement

check_spares cts
write_db $::env(FLOW_OUT)/9_cts.odb
