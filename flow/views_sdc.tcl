set platform $::env(PLATFORM_DIR)
set top $::env(FLOW_TOP)
set mode $::env(VIEW_MODE)
set sdc_file $::env(VIEW_OUT)/${top}_$mode.sdc

# LIBRARIES OF ONE CORNER
# Port delays count from the register nearest the mean clock arrival. The make file picks it at
# the slow corner, where the specification's targets stand.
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
read_verilog $::env(FINAL_NETLIST)
link_design $top
read_spef $::env(FINAL_SPEF)

# CONSTRAINTS AS SIGN-OFF READS THEM
# The reference pins are chosen in this timer rather than in the router's. The router's pick in
# shift was a register behind a clock gate whose test enable is held high, which this timer
# leaves unclocked, so the tester's input delays were lost on the ingress FIFO.
set ::clock_tree_built 1
read_sdc constraints/environment.sdc
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $sdc_file

# STANDING ALONE
# The written file must name no other file and no procedure of the sign-off installation.
set handle [open $sdc_file]
set text [regsub -all -line {^#.*$} [read $handle] {}]
close $handle
foreach pattern {{^[ \t]*source[ \t]} {at_mean_arrival} {mean_clock_arrival} {::clock_tree_built} {/opt/} {/work/}} {
  if {[regexp -line -- "^.*(?:$pattern).*$" $text line]} {
    error "views: $sdc_file does not stand alone: $line"
  }
}
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
puts "views: $mode constraints in $sdc_file, [llength $references] reference pins"
foreach reference $references {
  puts "  $reference"
}
