source flow/load.tcl
read_db $::env(FLOW_OUT)/2_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# SCAN FLOPS
# Every plain rising-edge flop becomes the SDFH of its drive and threshold. Flops with an
# asynchronous reset have no scan twin and stay. So does every flop of the clock and reset
# unit, because the reset synchronizers and the switch's own flops stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} continue
  if {[string match "$::env(FLOW_CLOCK_RESET).*" [$inst getName]]} continue

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

write_db $::env(FLOW_OUT)/3_scan.odb
