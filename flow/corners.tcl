# LIBRARIES BY CORNER
# Setup is repaired at the slow corner and hold at both. The macros have a typical view only,
# which both corners read. Their 10% derate stands in the constraints.
set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt $::env(FLOW_VT) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      # The FF RVT SIMPLE library comes in two releases. The first by name is read, as for
      # every other group.
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  foreach macro $::env(FLOW_MACROS) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

set_thread_count $::env(FLOW_THREADS)

# CELLS KEPT OUT
# The thinnest cells have poor pin access, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# Behind the tree the constraints propagate the clocks and take port delays from the mean
# register arrival, so every later stage reads them with the tree flagged as built.
proc read_stage {odb {tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_db $odb
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The platform's clock wire is an average of the lower layers. The tree runs on M5 and M6.
  set_wire_rc -clock -layer M5
}

# SHIFT MODE
# Shift times scan_in against the mean arrival of all three scan trees, while the first flop of
# a core chain sits in the latest of them, so its hold is repaired in a pass of its own. The
# shift constraints then replace the functional ones in the session.
proc read_shift_mode {parasitics} {
  set ::clock_tree_built 1
  foreach sdc $::env(FLOW_SHIFT_SDC) {
    read_sdc -mode shift $sdc
  }
  uplevel #0 $parasitics
}

# STATIC TEST INPUTS
# Case analysis holds scan_mode, scan_en and scan_in, which hides their nets from the repair,
# while sign-off still limits their slew. These nets cross the die to the test muxes, the
# moved switch and the SE pins of cloned clock gates, so they are repaired with the case
# analysis lifted. The caller reads the constraints again before timing.
proc repair_static_inputs {parasitics} {
  unset_case_analysis [get_ports {scan_mode scan_en scan_in*}]
  uplevel #0 $parasitics
  repair_design
}

# SPARE CELLS
# Every spare and its tie nets are held from repair. A stage fails if one lost that hold or if
# an input other than a flop's clock left its tie net.
proc check_spares {stage} {
  set cells 0
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr cells
    if {![$inst isDoNotTouch]} {
      puts "FLOW FAIL $stage: spare [$inst getName] is not held"
      incr faults
    }
    foreach iterm [$inst getITerms] {
      set pin [$iterm getMTerm]
      if {[$pin getName] eq "CLK" || [$pin getSigType] in {POWER GROUND} || [$pin getIoType] ne "INPUT"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_c*_tie_* [$net getName]] || ![$net isDoNotTouch]} {
        puts "FLOW FAIL $stage: [$inst getName]/[$pin getName] is off its held tie net"
        incr faults
      }
    }
  }
  if {$cells == 0} {
    puts "FLOW FAIL $stage: no spare cells"
  }
  puts "spares: $cells cells after $stage, $faults faults"
}
