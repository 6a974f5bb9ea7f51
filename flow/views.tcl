set platform $::env(PLATFORM_DIR)
set top $::env(FLOW_TOP)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)

# LIBRARIES OF ONE CORNER
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt $::env(FLOW_VT) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
foreach macro $::env(FLOW_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(FLOW_OUT)/13_final.odb
read_spef $::env(FINAL_SPEF)

# TIMING VIEW
# The driving cells of the block's own constraints stay out of the view, because the model
# would count their delay into every arc and the top level drives the ports itself.
set ::clock_tree_built 1
set environment [open constraints/environment.sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $environment] {}]
close $environment
set undriven [open $out/environment_${corner}.sdc w]
puts $undriven $text
close $undriven
read_sdc $out/environment_${corner}.sdc
read_sdc constraints/hr.sdc
file delete $out/environment_${corner}.sdc
write_timing_model -library_name ${top}_${corner} $out/${top}_${corner}.lib

# LAYOUT VIEW AND CONSTRAINTS
# Written once, from the typical session. The reserved M7 bands are routing blockages inside
# the block, and an abstract would turn them into obstructions that close the bands to the
# buses above. They are taken out of the session before the abstract is written, and the
# abstract is then read back to see that no M7 obstruction enters a band. Each mode's
# constraints are written as the timer read them, with every port delay resolved against this
# layout's clock arrivals.
proc write_abstract_lef_open {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend bands [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $file

  set handle [open $file]
  set text [read $handle]
  close $handle
  set layer ""
  set inside 0
  foreach line [split [string range $text [string first "\n  OBS" $text] end] "\n"] {
    if {[regexp {^\s*LAYER (\S+)} $line -> layer]} continue
    if {$layer ne "M7" || ![regexp {^\s*RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)} $line -> x0 x1]} continue
    foreach band $bands {
      lassign $band left right
      if {$x0 < $right && $x1 > $left} {
        error "views: an M7 obstruction of the abstract ($x0 to $x1 um) enters the band $left to $right um"
      }
    }
  }
  puts "views: [llength $bands] M7 bands left open in the abstract"
}

if {$corner eq "typical"} {
  write_abstract_lef_open $out/$top.lef
  foreach mode {hr lr shift} {
    read_sdc -mode $mode constraints/environment.sdc
    read_sdc -mode $mode constraints/$mode.sdc
    write_sdc -mode $mode $out/${top}_$mode.sdc
  }
}
