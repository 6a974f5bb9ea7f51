set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# SPARE CLUSTERS
# Each cluster gets a 16 um square and its number at the mean place of its cells.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set clusters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^spare_c(\d+)_} [$inst getName] -> number]} continue
  lassign [$inst getLocation] x y
  dict lappend clusters $number $x $y
}
set centres {}
dict for {number places} $clusters {
  set sum_x 0
  set sum_y 0
  foreach {x y} $places {
    incr sum_x $x
    incr sum_y $y
  }
  set count [expr {[llength $places] / 2}]
  lappend centres $number [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]
}
puts "routed picture: [dict size $clusters] spare clusters"

# Rulers and labels are drawn only in the GUI's own view, so the picture is saved from there.
# Signal and clock wiring over the macros and the M7 bands, without the supply mesh.
gui::show {
  foreach {number x y} $centres {
    set x0 [expr {$x - 8}]
    set x1 [expr {$x + 8}]
    set y0 [expr {$y - 8}]
    set y1 [expr {$y + 8}]
    gui::add_ruler $x0 $y0 $x1 $y0 " " spare_${number}_south
    gui::add_ruler $x1 $y0 $x1 $y1 " " spare_${number}_east
    gui::add_ruler $x1 $y1 $x0 $y1 " " spare_${number}_north
    gui::add_ruler $x0 $y1 $x0 $y0 " " spare_${number}_west
    add_label -position [list $x $y] -anchor center -color white -size 60 c$number
  }
  save_image -resolution 0.12 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    $::env(PICTURE_PNG)
} false
