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

# PLL FEEDS
# The builder sizes the ck_hr feed to balance the switch's own flops against the core, so the
# way to the ck_hr gate carries their branches. In hr the ck_lp side ends at a gate input held
# low, so its feed is sized for its few flops alone. Each gate therefore gets a chain of its own,
# a copy of the builder's ck_hr buffers cell for cell and beside them, and both gates take the
# size and place of the ck_hr one. The switch flops stay on the builder's buffers, behind the
# first cell of the chain.
set gate_hr [$block findInst $clock_reset.u_switch.u_gate_hr.u_icg]
set gate_lp [$block findInst $clock_reset.u_switch.u_gate_lp.u_icg]
set feed {}
set iterm [$gate_hr findITerm CLK]
while {[set driver [[$iterm getNet] getFirstOutput]] ne "NULL"} {
  set feed [linsert $feed 0 [$driver getInst]]
  set iterm [[$driver getInst] findITerm A]
}
$gate_lp swapMaster [$gate_hr getMaster]
lassign [$gate_hr getLocation] x y
$gate_lp setLocation $x [expr {$y + round(0.27 * $dbu)}]

foreach {clock gate row} [list ck_hr $gate_hr -1 ck_lp $gate_lp 1] {
  set port_net [[$block findBTerm $clock] getNet]
  set others [$port_net getITerms]
  set net $port_net
  set index 0
  foreach buffer $feed {
    set copy [odb::dbInst_create $block [$buffer getMaster] ${clock}_feed_buffer_$index]
    lassign [$buffer getLocation] x y
    $copy setLocation $x [expr {$y + $row * round(0.27 * $dbu)}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $net
    set net [odb::dbNet_create $block ${clock}_feed_$index]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    set rule [[[$buffer findITerm Y] getNet] getNonDefaultRule]
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
    if {$index == 0} {
      foreach iterm $others {
        $iterm disconnect
        $iterm connect $net
      }
    }
    incr index
  }

  # The gate leaves its old branch, and buffers left driving nothing go with it.
  set old_net [[$gate findITerm CLK] getNet]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $net
  while {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [[$old_net getFirstOutput] getInst]
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input
  }
}
global_connect
detailed_placement
puts "cts: each switch gate fed by a copy of the [llength $feed] ck_hr feed buffers"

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

write_db $::env(FLOW_OUT)/9_cts.odb
