set platform $::env(PLATFORM_DIR)
set top $::env(FLOW_TOP)
set out $::env(VIEW_OUT)
set kind $::env(VIEW_KIND)
if {$kind ni {timing abstract}} {
  error "views: VIEW_KIND is timing or abstract, not $kind"
}

# TIMING MODEL OF ONE MODE AT ONE CORNER
# Each model is written in a session of its own, because with several corners loaded a model
# takes the slow clock-to-output at the fast corner too, and a mode's case analysis decides
# which clock reaches the core.
if {$kind eq "timing"} {
  set mode $::env(VIEW_MODE)
  set corner $::env(VIEW_CORNER)
  set tag [string toupper $corner]
  foreach vt $::env(FLOW_VT) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
      read_liberty [lindex $files 0]
    }
  }
  foreach macro $::env(FLOW_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  set_thread_count $::env(FLOW_THREADS)
  read_db $::env(FLOW_OUT)/13_final.odb
  read_spef $::env(FINAL_SPEF)

  # The driving cells of the block's own constraints stay out of the model, because the model
  # would count their delay into every arc and the top level drives the ports itself.
  set ::clock_tree_built 1
  set environment [open constraints/environment.sdc]
  set text [regsub -all -line {^set_driving_cell .*$} [read $environment] {}]
  close $environment
  set undriven_file $::env(FLOW_OUT)/logs/views_${mode}_${corner}_environment.sdc
  set undriven [open $undriven_file w]
  puts $undriven $text
  close $undriven
  read_sdc $undriven_file
  read_sdc constraints/$mode.sdc

  # BUDGET REFERENCES
  # A budget given through at_mean_arrival counts from the register that the constraints chose
  # near the mean arrival. The model names that register and its arrival at this corner, because
  # the model's own insertion range spans every tree that the clock reaches.
  set references {}
  set handle [open constraints/$mode.sdc]
  set text [read $handle]
  close $handle
  foreach {match variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]} $text] {
    set words [set ::$variable]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "views: at_mean_arrival chose no register for $clock in constraints/$mode.sdc"
    }
    set pin [lindex $words $at+1]
    with_output_to_variable arrival [list report_arrival $pin]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $arrival -> early late]} {
      error "views: no rising arrival of $clock at [get_full_name $pin]: $arrival"
    }
    lappend references [format "/* budget reference: %s at %s, early %.1f late %.1f ps */" \
      $clock [get_full_name $pin] $early $late]
    puts "views: [lindex $references end]"
  }

  set model $out/${top}_${mode}_${corner}.lib
  write_timing_model -library_name ${top}_${mode}_${corner} $model

  # The references go in front of the library group, where the read-back looks for them.
  set handle [open $model]
  set text [read $handle]
  close $handle
  set at [string first "library (" $text]
  if {$at < 0} {
    error "views: $model has no library group"
  }
  set handle [open $model w]
  puts -nonewline $handle [string range $text 0 $at-1]
  foreach reference $references {
    puts $handle $reference
  }
  puts -nonewline $handle [string range $text $at end]
  close $handle
  puts "views: timing model of $mode at $tag in $model"
}

# LAYOUT ABSTRACT
# The reserved M7 bands are routing blockages inside the block, and an abstract would turn them
# into obstructions that close the bands to the buses above. They are taken out of the session
# before the abstract is written, and the abstract is then read back to see that no M7
# obstruction enters a band.
if {$kind eq "abstract"} {
  read_db $::env(FLOW_OUT)/13_final.odb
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
  if {![llength $bands]} {
    error "views: the layout has no M7 band blockages"
  }
  write_abstract_lef $out/$top.lef

  set handle [open $out/$top.lef]
  set text [read $handle]
  close $handle
  set layer ""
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
  puts "views: [llength $bands] M7 bands left open in $out/$top.lef"
}
