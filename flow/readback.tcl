set top $::env(FLOW_TOP)
set views $::env(READBACK_DIR)
set failures 0

proc fail {text} {
  global failures
  puts "FAIL: abstract: $text"
  incr failures
}

# FRESH SESSION WITH THE ABSTRACT
# Only the technology and the block's own LEF are read, as at the top level.
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef -library $views/$top.lef} message]} {
  puts "FAIL: abstract: $views/$top.lef is not readable: $message"
  puts "readback abstract: FAIL"
  exit 1
}
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "FAIL: abstract: no macro $top in $views/$top.lef"
  puts "readback abstract: FAIL"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "readback abstract: %s, %.3f x %.3f um, class %s" $top $width $height [$master getType]]

# PORTS OF THE NETLIST
set handle [open $views/$top.v]
set header [read $handle 20000]
close $handle
set expected {}
foreach {match range name} [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[(\d+):0\])?\s*(\w+);} $header] {
  if {$range eq ""} {
    lappend expected $name
  } else {
    for {set bit 0} {$bit <= $range} {incr bit} {
      lappend expected "$name\[$bit\]"
    }
  }
}
if {![llength $expected]} {
  fail "no port declarations in $views/$top.v"
}

# PINS AND THEIR EDGES
# A pin is on an edge when one of its shapes touches the boundary there.
set sides [dict create west {} east {} north {} south {}]
set signal_pins {}
set layers {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  lappend signal_pins $name
  set edges {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
      if {[$box xMin] == 0} { lappend edges west }
      if {[$box xMax] == [$master getWidth]} { lappend edges east }
      if {[$box yMin] == 0} { lappend edges south }
      if {[$box yMax] == [$master getHeight]} { lappend edges north }
    }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1} {
    fail "pin $name lies on [expr {[llength $edges] ? [join $edges { and }] : {no edge}}]"
    continue
  }
  dict lappend sides [lindex $edges 0] $name
}

set missing {}
foreach name $expected {
  if {$name ni $signal_pins} {
    lappend missing $name
  }
}
set extra {}
foreach name $signal_pins {
  if {$name ni $expected} {
    lappend extra $name
  }
}
puts "readback abstract: [llength $signal_pins] signal pins on [join [lsort $layers] {, }], [llength $expected] ports in the netlist"
if {[llength $missing]} {
  fail "[llength $missing] ports of the netlist have no pin: [lrange $missing 0 9]"
}
if {[llength $extra]} {
  fail "[llength $extra] pins are no port of the netlist: [lrange $extra 0 9]"
}

foreach side {west east north south} {
  set groups [dict create]
  foreach name [dict get $sides $side] {
    dict incr groups [regsub {\[\d+\]$} $name {}]
  }
  set text [lmap {group count} [lsort -stride 2 $groups] { expr {$count > 1 ? "$group\[$count\]" : $group} }]
  puts [format "  %-5s %4d pins: %s" $side [llength [dict get $sides $side]] [join $text { }]]
}

# Ingress west, output and ck_out east, AHB-Lite north, as the specification places them.
set rules {
  west {in_valid in_ready in_data* in_stream* in_sof}
  east {ck_out out_*}
  north {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready hreadyout hrdata* hresp}
}
dict for {side patterns} $rules {
  foreach name $signal_pins {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $name ni [dict get $sides $side]} {
        fail "pin $name is not on the $side edge"
      }
    }
  }
}

# RESERVED M7 BANDS
# The bands of the integration notes, from the block's origin. No M7 obstruction may enter one,
# and every M7 supply strap must lie between two of them.
lassign $::env(READBACK_BANDS) first band_width period
set bands {}
for {set left $first} {$left < $width} {set left [expr {$left + $period}]} {
  lappend bands [list $left [expr {min($left + $band_width, $width)}]]
}

proc in_band {x0 x1} {
  global bands
  foreach band $bands {
    lassign $band left right
    if {$x0 < $right - 1e-6 && $x1 > $left + 1e-6} {
      return [format "%.3f to %.3f um" $left $right]
    }
  }
  return ""
}

set m7_obstructions 0
set entered 0
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] ne "M7"} continue
  incr m7_obstructions
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set band [in_band $x0 $x1]
  if {$band ne ""} {
    incr entered
    fail [format "an M7 obstruction from %.3f to %.3f um enters the band %s" $x0 $x1 $band]
  }
}

set straps 0
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} continue
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set x0 [expr {[$box xMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      if {$layer eq "M7"} {
        incr straps
      }
      set band [in_band $x0 $x1]
      if {$layer eq "M7" && $band ne ""} {
        incr entered
        fail [format "%s strap from %.3f to %.3f um enters the band %s" [$term getName] $x0 $x1 $band]
      }
    }
  }
}
if {!$straps} {
  fail "no M7 supply pins"
}
puts [format "readback abstract: %d M7 bands of %.3f um every %.3f um from x = %.3f um; %d M7 obstructions and %d M7 supply straps, %d of them in a band" \
  [llength $bands] $band_width $period $first $m7_obstructions $straps $entered]

puts "readback abstract: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
