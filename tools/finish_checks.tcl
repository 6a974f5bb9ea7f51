# Router markers left on the finished layout, and opens or dead ends in its metal.
set report $out/reports/final_drc.rpt
file delete $report
detailed_route -check_only -output_drc $report
if {![file exists $report]} {
  lappend failures "no marker report from the router's check"
} else {
  set handle [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  if {$markers > 0} {
    lappend failures "$markers router markers in $report"
  }
}
set faults [check_wiring]
if {$faults > 0} {
  lappend failures "$faults wiring faults"
}
