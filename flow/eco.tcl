source flow/corners.tcl
read_stage $::env(FLOW_OUT)/11_route.odb 1

set out $::env(FLOW_OUT)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M6
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# A round edits the routed design, legalizes the new and resized cells while the others stay
# locked, and routes again what changed.
proc eco_round {edits} {
  global block out
  set before {}
  foreach inst [$block getInsts] {
    lappend before $inst [$inst getMaster]
  }

  global_route -start_incremental
  uplevel #0 $edits

  set locked {}
  foreach {inst master} $before {
    if {[$inst getMaster] eq $master && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $out/reports/eco_drc.rpt -verbose 1
  extract_parasitics -for_timing
}

# FUNCTIONAL MODE
# Each script in ECO_SCRIPTS edits the routed netlist. A repair round follows when the routed
# design misses setup or hold.
extract_parasitics -for_timing
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "eco: routed hr setup slack [format %.1f $setup] ps, hold slack [format %.1f $hold] ps"

set edits [expr {[info exists ::env(ECO_SCRIPTS)] ? $::env(ECO_SCRIPTS) : ""}]
if {[llength $edits] || $setup < 0 || $hold < 0} {
  eco_round {
    foreach script $edits {
      puts "eco: $script"
      source $script
    }
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 5
  }
  puts "eco: after the round hr setup slack [format %.1f [sta::worst_slack -max]] ps,\
 hold slack [format %.1f [sta::worst_slack -min]] ps"
}

# SHIFT MODE
read_shift_mode {extract_parasitics -for_timing}
set hold [sta::worst_slack -min]
puts "eco: routed shift hold slack [format %.1f $hold] ps"
if {$hold < 0} {
  eco_round {
    repair_timing -hold -hold_margin 5
  }
  puts "eco: after the round shift hold slack [format %.1f [sta::worst_slack -min]] ps"
}

check_spares eco
write_db $out/12_eco.odb
