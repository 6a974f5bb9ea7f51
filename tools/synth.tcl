set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# LIBRARIES
# The first file sets the units (ps, fF). The macros' files, in ns and pF, come last.
foreach vt $::env(SYNTH_VT) {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, and the scan stitch swaps every other plain flop.
# The platform bars the thinnest cells for routing, and clock gates come only from the RTL.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
# Each constant output gets its own tie cell, which the chain stitch replaces at scan_out.
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Registers keep their names and are never joined, so that the check against the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set_thread_count $::env(FLOW_THREADS)
set parameters {}
foreach parameter $::env(SYNTH_PARAMS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $top -unit_per_file {*}$parameters {*}$::env(SYNTH_RTL)
link_design $top

# CONSTRAINTS
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

synthesize -stages $out/stages

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate > $out/estimate.rpt
write_register_record $out/registers.tsv
