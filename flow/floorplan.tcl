source flow/load.tcl
read_stage $::env(FLOW_OUT)/1_setup.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core is fixed from the first synthesis count (flow settings). Its origin sits 2.16 um
# inside the die, a common multiple of the 0.27 um rows and the 0.048 um M4 pitch, so that
# macros placed from the core keep their M4 pins on track.
set margin 2.16
set width $::env(CORE_WIDTH)
set height $::env(CORE_HEIGHT)
initialize_floorplan -site asap7sc7p5t -core_space $margin \
  -rows [expr {round($height / 0.27)}] -sites [expr {round($width / 0.054)}]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]

# MACROS
# Found by master and by the unit that holds them, and ordered by their index in that unit.
proc macros {master unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$unit.*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Coordinates are rounded to 0.432 um in x (8 sites, 9 M5 tracks) and to the 0.048 um M4 pitch
# in y, which keeps the macros' M4 pins on track.
proc put {name x y orientation} {
  global core_x core_y
  set x [expr {$core_x + 0.432 * round($x / 0.432)}]
  set y [expr {$core_y + 0.048 * round($y / 0.048)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

set buffer_macros [macros fakeram7_256x256 $::env(FLOW_CBUF)]
set line_macros [macros fakeram7_256x256 $::env(FLOW_LINESTORE)]
set context_macros [macros fakeram_256x128 $::env(FLOW_SCHED)]
if {[llength $buffer_macros] != 2 || [llength $line_macros] != 5 || [llength $context_macros] > 1} {
  error "expected 2 + 5 + 1 macros, found $buffer_macros / $line_macros / $context_macros"
}

set macro_width 33.25
set macro_height 84.0
set context_width 16.72

# The compressed buffer is a column from the north edge west of the lanes, pins east (MY). The
# link FIFO fills the strip between the column and the west pins, and its read port crosses in
# the gap between the two macros.
set fifo_strip $::env(FIFO_STRIP)
set buffer_gap $::env(CBUF_GAP)
put [lindex $buffer_macros 0] $fifo_strip [expr {$height - $macro_height}] MY
put [lindex $buffer_macros 1] $fifo_strip [expr {$height - 2 * $macro_height - $buffer_gap}] MY

# The line store is a row along the south edge, each macro with its pins (MY) facing a channel
# to its east that leads up to the lanes.
set row_start [expr {$fifo_strip + $macro_width + $::env(CBUF_CHANNEL)}]
set channel [expr {($width - $row_start) / 5.0 - $macro_width}]
if {$channel < 10.0} {
  error "line-store channels of [format %.2f $channel] um are under 10 um"
}
set index 0
foreach name $line_macros {
  put $name [expr {$row_start + $index * ($macro_width + $channel)}] 0 MY
  incr index
}

# The context store sits on the north edge west of the middle, pins (MY) facing the scheduler.
foreach name $context_macros {
  put $name [expr {0.5 * $width - $context_width - $::env(CONTEXT_OFFSET)}] [expr {$height - $macro_height}] MY
}

# Every macro must lie inside the core, turned N or MY, clear of the others.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    error "[$inst getName] is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $macro_boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "[$inst getName] overlaps another macro"
    }
  }
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# CLOCK SWITCH
# The switch, the core test mux and the core reset synchronizers are the root of the core tree.
# They are held in a 20 um box in the middle of the register area above the line store, so that
# the tree starts at the centre of its sinks.
set centre_x [expr {$core_x + 0.5 * ($row_start + $width)}]
set centre_y [expr {$core_y + 0.5 * ($macro_height + $height)}]
set region [odb::dbRegion_create $block clock_switch]
odb::dbBox_create $region [expr {round(($centre_x - 10) * $dbu)}] [expr {round(($centre_y - 10) * $dbu)}] \
  [expr {round(($centre_x + 10) * $dbu)}] [expr {round(($centre_y + 10) * $dbu)}]
set group [odb::dbGroup_create $region clock_switch]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "$::env(FLOW_CLOCK_RESET).u_switch.*" $name] || [string match "$::env(FLOW_CLOCK_RESET).u_core_*" $name]} {
    $group addInst $inst
  }
}

# HALOS AND CHANNELS
# Rows are cut back 2 um around every macro, and the macros get the same halo.
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

set halo_dbu [expr {round($halo * $dbu)}]
set placed_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    lappend placed_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A gap under 20 um between two macros, or between a macro and the core edge, gets a soft
# blockage, so that global placement leaves it to the buses and their buffers.
set wide [expr {round(20.0 * $dbu)}]
set edges [list [list [$core xMin] [$core yMin] [$core xMin] [$core yMax]] \
  [list [$core xMax] [$core yMin] [$core xMax] [$core yMax]] \
  [list [$core xMin] [$core yMin] [$core xMax] [$core yMin]] \
  [list [$core xMin] [$core yMax] [$core xMax] [$core yMax]]]
set channels {}
foreach a $placed_macros {
  lassign $a ax0 ay0 ax1 ay1
  foreach b [concat $placed_macros $edges] {
    lassign $b bx0 by0 bx1 by1
    set low_x [expr {max($ax0, $bx0)}]
    set high_x [expr {min($ax1, $bx1)}]
    set low_y [expr {max($ay0, $by0)}]
    set high_y [expr {min($ay1, $by1)}]
    if {$high_y > $low_y && $bx0 > $ax1 && $bx0 - $ax1 < $wide} {
      lappend channels [list $ax1 $low_y $bx0 $high_y]
    }
    if {$high_y > $low_y && $bx1 < $ax0 && $ax0 - $bx1 < $wide} {
      lappend channels [list $bx1 $low_y $ax0 $high_y]
    }
    if {$high_x > $low_x && $by0 > $ay1 && $by0 - $ay1 < $wide} {
      lappend channels [list $low_x $ay1 $high_x $by0]
    }
    if {$high_x > $low_x && $by1 < $ay0 && $ay0 - $by1 < $wide} {
      lappend channels [list $low_x $by1 $high_x $ay0]
    }
  }
}
foreach box [lsort -unique $channels] {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}

# M7 RESERVATION
# Bands of 64 tracks every 192 tracks, the first at the die's origin, are routing blockages on M7
# for the PHY buses above. Signal routes and supply straps stay out of them. Starting at the origin
# keeps the last band whole, so that at least a third of the tracks are reserved.
set m7 [[$block getTech] findLayer M7]
set die [$block getDieArea]
set period 12.288
set band_width 4.096
set period_dbu [expr {round($period * $dbu)}]
set band [expr {round($band_width * $dbu)}]
for {set start [$die xMin]} {$start < [$die xMax]} {incr start $period_dbu} {
  odb::dbObstruction_create $block $m7 $start [$die yMin] [expr {min($start + $band, [$die xMax])}] [$die yMax]
}

# PINS
# Ingress west, output east, AHB-Lite north and test south. The core clock pins enter on the
# north edge straight above the clock switch, whose box is centred 68 um below that edge and
# 152 um above the south one, so that a single buffer drives each feed. They take the gap between
# two M7 bands nearest the switch, and the AHB-Lite pins keep to the stretch east of that gap.
# Release 1.0 placed them so, and chip integration builds on its positions. Later netlists would
# move them, since the placer follows the cells, so each pin is placed where release 1.0 has it.
set table [open flow/pins_1_0.tsv]
set placed 0
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $table
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$placed != $signals} {
  error "flow/pins_1_0.tsv places $placed pins, the block has $signals signal pins"
}

write_db $::env(FLOW_OUT)/2_floorplan.odb
