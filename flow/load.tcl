# LIBRARIES
# Timing is read at the slow corner. The first file sets the units (ps, fF).
set platform $::env(PLATFORM_DIR)
foreach vt $::env(FLOW_VT) {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
foreach macro $::env(FLOW_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

set_thread_count $::env(FLOW_THREADS)

# The platform bars the thinnest cells for routing, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

proc read_stage {odb} {
  read_db $odb
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# check_setup also lists endpoints that only a maximum delay from an asynchronous port bounds,
# and the forwarded clock's port. Those count as constrained here; every other one fails.
proc check_constraints {} {
  check_setup -verbose -no_clock -generated_clocks -loops
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  set open 0
  foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {$name eq "ck_out"} continue
    set object [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    set slack [get_property $object slack_max]
    if {$slack eq "INF" || abs($slack) > 1e20} {
      puts "FLOW FAIL unconstrained endpoint $name"
      incr open
    }
  }
  puts "constraints: [llength [split [string trim $report] \n]] lines from check_setup, $open endpoints unconstrained"
}

# Every supply pin must sit on the net of its kind, including cells that repairs have added.
proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        puts "FLOW FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        incr open
      }
    }
  }
  puts "supplies: $open supply pins off their nets"
}
