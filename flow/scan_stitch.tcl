source flow/load.tcl
read_stage $::env(FLOW_OUT)/5_global.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DOMAINS
# A flop belongs to the test mux at the root of its clock, found back through buffers,
# inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set net [[$inst findITerm $input] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

set roots [dict create \
  $::env(FLOW_CLOCK_RESET).u_core_mux core \
  $::env(FLOW_CLOCK_RESET).u_link_mux link \
  $::env(FLOW_CLOCK_RESET).u_bus_mux bus]
set flops [dict create core {} link {} bus {}]
# Spare flops stay out of the chains. A metal-only change that uses one rewires its D and SI,
# which would cut any chain through it.
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $roots $root]} {
    error "scan stitch: [$inst getName] is clocked from '$root', not from a test mux"
  }
  dict lappend flops [dict get $roots $root] $inst
}

# CHAIN ORDER
# A synchronizer's second stage follows its first, so no chain ends on a first stage and the
# first stage feeds nothing but its own second stage.
proc second_stage {inst} {
  set name [$inst getName]
  if {![string match *.stage1* $name]} {
    return ""
  }
  set twin [[ord::get_db_block] findInst [string map {.stage1 .stage2} $name]]
  if {$twin eq "NULL"} {
    error "scan stitch: no second stage for $name"
  }
  return $twin
}

# The D input of the flop is driven, through buffers and inverters at most, by a flop of another
# clock root.
proc fed_across {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^(SDF|DFF|ASYNC)} $master]} {
      return [expr {[clock_root [$source findITerm CLK]] ne [clock_root [$inst findITerm CLK]]}]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# Flops are split by x into columns of equal count, one chain each, and each column is walked
# in rows of 10 um, west to east and back, so that chain wires stay short.
proc order_chains {insts count} {
  set units {}
  foreach inst $insts {
    if {[string match *.stage2* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set twin [second_stage $inst]
    lappend units [list $x $y [expr {$twin eq "" ? [list $inst] : [list $inst $twin]}]]
  }
  set units [lsort -integer -index 0 $units]
  set size [expr {int(ceil([llength $units] / double($count)))}]
  set chains {}
  for {set first 0} {$first < [llength $units]} {incr first $size} {
    set column [lrange $units $first [expr {$first + $size - 1}]]
    set row_height [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach unit $column {
      lassign $unit x y members
      set row [expr {$y / $row_height}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
    }
    set walk [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    # A chain must not end on a flop fed straight from a flop of another clock, which acts as a
    # synchronizer's first stage, so the unit nearest the end that is not fed so becomes the last.
    set index [expr {[llength $walk] - 1}]
    while {$index >= 0 && [fed_across [lindex [lindex $walk $index] 2 end]]} {
      incr index -1
    }
    if {$index < 0} {
      error "scan stitch: every flop of a chain is fed from another clock"
    }
    set walk [concat [lreplace $walk $index $index] [list [lindex $walk $index]]]
    set chain {}
    foreach unit $walk {
      lappend chain {*}[lindex $unit 2]
    }
    lappend chains $chain
  }
  return $chains
}

set chains [concat [order_chains [dict get $flops core] 6] \
  [order_chains [dict get $flops link] 1] [order_chains [dict get $flops bus] 1]]
if {[llength $chains] != 8} {
  error "scan stitch: [llength $chains] chains instead of 8"
}

# STITCH
# scan_out is tied low in the RTL: its tie cell goes, and the port takes the last flop's QN.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set list [open $::env(FLOW_OUT)/scan_chains.txt w]
set domains {core core core core core core link bus}
for {set index 0} {$index < 8} {incr index} {
  set chain [lindex $chains $index]
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]

  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set tie_net [$output getNet]
  $output disconnect
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIELO* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  $output connect $previous

  puts $list "chain $index [lindex $domains $index] scan_in\[$index\] scan_out\[$index\] [llength $chain]"
  foreach inst $chain {
    puts $list "  [string map {\\ {}} [$inst getName]]"
  }
  puts "scan stitch: chain $index ([lindex $domains $index]) has [llength $chain] flops"
}
close $list

write_db $::env(FLOW_OUT)/6_stitch.odb
