source flow/load.tcl
read_stage $::env(FLOW_OUT)/4_grid.odb

set_routing_layers -signal M2-M7
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# SPARE CELLS
# Clusters of spare gates for metal-only changes sit where the registers are. Register places
# are counted in 5 um bins, and the cluster centres are fitted to them by weighted k-means from
# an even grid, so that clusters lie closer where the logic is denser. Plain k-means left
# registers at the edge of sparse areas 28 um from a cluster, so from the twentieth pass on a
# bin farther than SPARE_PULL from its centre gains weight in proportion to that distance.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The placer leaves some registers on a macro's halo, and legalization moves them off it, by up
# to 20 um near the line store. Each one is counted at the nearest edge of the halo that lies
# 5 um or more inside the core, since the strips between a halo and the core edge hold no rows.
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}

set margin [expr {5 * $dbu}]
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set edges {}
    foreach {distance edge_x edge_y} [list [expr {$x - $x0}] $x0 $y [expr {$x1 - $x}] $x1 $y] {
      if {$edge_x - [$core xMin] >= $margin && [$core xMax] - $edge_x >= $margin} {
        lappend edges [list $distance $edge_x $edge_y]
      }
    }
    foreach {distance edge_x edge_y} [list [expr {$y - $y0}] $x $y0 [expr {$y1 - $y}] $x $y1] {
      if {$edge_y - [$core yMin] >= $margin && [$core yMax] - $edge_y >= $margin} {
        lappend edges [list $distance $edge_x $edge_y]
      }
    }
    if {[llength $edges]} {
      lassign [lindex [lsort -integer -index 0 $edges] 0] -> x y
    }
  }
  lappend registers $x $y
}

set bin [expr {5.0 * $dbu}]
set counts [dict create]
foreach {x y} $registers {
  dict incr counts [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]]
}
set points {}
dict for {key count} $counts {
  lassign $key i j
  lappend points [expr {($i + 0.5) * $bin}] [expr {($j + 0.5) * $bin}] $count
}

proc nearest {x y centres} {
  set best 0
  set best_distance Inf
  set index 0
  foreach {cx cy} $centres {
    set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set centres {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend centres [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}] \
      [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
  }
}

set pull [expr {$::env(SPARE_PULL) * $dbu}]
set boost [lrepeat [expr {[llength $points] / 3}] 1.0]
for {set pass 0} {$pass < 40} {incr pass} {
  set sums [lrepeat [expr {[llength $centres] / 2}] {0.0 0.0 0.0}]
  foreach {x y count} $points gain $boost {
    set weight [expr {$count * $gain}]
    set index [lindex [nearest $x $y $centres] 0]
    lassign [lindex $sums $index] sum_x sum_y sum_weight
    lset sums $index [list [expr {$sum_x + $weight * $x}] [expr {$sum_y + $weight * $y}] [expr {$sum_weight + $weight}]]
  }
  set moved {}
  foreach {cx cy} $centres sum $sums {
    lassign $sum sum_x sum_y sum_weight
    if {$sum_weight > 0} {
      lappend moved [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]
    } else {
      lappend moved $cx $cy
    }
  }
  set centres $moved

  if {$pass < 20} continue
  set gained {}
  foreach {x y count} $points gain $boost {
    set distance [expr {sqrt([lindex [nearest $x $y $centres] 1])}]
    lappend gained [expr {$distance > $pull ? $gain * $distance / $pull : $gain}]
  }
  set boost $gained
}

# A centre between two groups of registers can fall on a macro or its halo, so each one moves
# onto its nearest register.
proc onto_register {x y registers} {
  set index [lindex [nearest $x $y $registers] 0]
  return [lrange $registers [expr {2 * $index}] [expr {2 * $index + 1}]]
}

proc farthest_bin {points centres} {
  set far ""
  set far_distance -1
  foreach {x y count} $points {
    lassign [nearest $x $y $centres] index distance
    if {$distance > $far_distance} {
      set far [list $x $y $index $distance]
      set far_distance $distance
    }
  }
  return $far
}

# A centre that snaps within 4 um of one already placed goes to the register nearest the bin
# farthest from every other centre instead. Two centres had met on one register at the foot of
# the compressed buffer.
set placed {}
foreach {cx cy} $centres {
  lassign [onto_register $cx $cy $registers] x y
  if {[llength $placed] && [lindex [nearest $x $y $placed] 1] < (4 * $dbu) ** 2} {
    lassign [farthest_bin $points $placed] far_x far_y
    lassign [onto_register $far_x $far_y $registers] x y
  }
  lappend placed $x $y
}

# Snapping still left a register at the rim of the compressed buffer 27 um from its cluster.
# The centre nearest to the farthest bin therefore steps towards it, for at most 60 steps or
# until every bin lies within SPARE_REACH.
set target [expr {$::env(SPARE_REACH) * $dbu}]
for {set step 0} {$step < 60} {incr step} {
  lassign [farthest_bin $points $placed] x y index far_distance
  set far_distance [expr {sqrt($far_distance)}]
  if {$far_distance <= $target} break
  lassign [lrange $placed [expr {2 * $index}] [expr {2 * $index + 1}]] cx cy
  set share [expr {($far_distance - $target) / $far_distance}]
  lassign [onto_register [expr {$cx + $share * ($x - $cx)}] [expr {$cy + $share * ($y - $cy)}] $registers] cx cy
  set others [lreplace $placed [expr {2 * $index}] [expr {2 * $index + 1}]]
  if {[lindex [nearest $cx $cy $others] 1] < (4 * $dbu) ** 2} break
  lset placed [expr {2 * $index}] $cx
  lset placed [expr {2 * $index + 1}] $cy
}

set pairs {}
foreach {cx cy} $placed {
  lappend pairs [list $cx $cy]
}
set placed [lsort -real -index 1 [lsort -real -index 0 $pairs]]

set worst 0.0
foreach {x y} $registers {
  set worst [expr {max($worst, [lindex [nearest $x $y [concat {*}$placed]] 1])}]
}
puts "spares: [llength $placed] cluster centres, farthest register [format %.1f [expr {sqrt($worst) / $dbu}]] um from one"

# CLUSTERS
# Every input is tied low and every output is left open. No tie net carries more than
# SPARE_TIE_FANOUT inputs. The spare flops hang on the core clock net, so the tree builder
# takes them as sinks of their nearest leaf. A tied clock pin would be an unclocked register
# for the timer.
set mix {NAND2x1 4 NOR2x1 4 INVx1 4 AOI22x1 2 OAI22x1 2 XOR2x1 2 BUFx2 2 SDFHx1 2}
set kinds {NAND2x1 nand2 NOR2x1 nor2 INVx1 inv AOI22x1 aoi22 OAI22x1 oai22 XOR2x1 xor2 BUFx2 buf SDFHx1 sdfh}
set tie_limit $::env(SPARE_TIE_FANOUT)
set core_clock [[[$block findInst $::env(FLOW_CLOCK_RESET).u_core_mux] findITerm Y] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set cluster 0
set spares 0
foreach centre $placed {
  lassign $centre cx cy
  set cells {}
  foreach {base count} $mix {
    for {set index 0} {$index < $count} {incr index} {
      set master [$db findMaster ${base}_ASAP7_75t_R]
      set inst [odb::dbInst_create $block $master spare_c${cluster}_[dict get $kinds $base]_$index]
      lappend cells $inst
    }
  }

  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set pin [$iterm getMTerm]
      if {[$pin getName] eq "CLK"} {
        $iterm connect $core_clock
      } elseif {[$pin getSigType] ni {POWER GROUND} && [$pin getIoType] eq "INPUT"} {
        lappend inputs $iterm
      }
    }
  }
  set ties [expr {int(ceil([llength $inputs] / double($tie_limit)))}]
  set share [expr {int(ceil([llength $inputs] / double($ties)))}]
  for {set index 0} {$index < $ties} {incr index} {
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_c${cluster}_tielo_$index]
    set net [odb::dbNet_create $block spare_c${cluster}_tie_$index]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$index * $share}] [expr {($index + 1) * $share - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend cells $tie
  }

  # Three rows around the centre, left for legalization to settle.
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 3}]
  set x [expr {round($cx - $row_width / 2)}]
  set y [expr {round($cy - 1.5 * $row_height)}]
  set start $x
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr x [[$inst getMaster] getWidth]
    if {$x - $start >= $row_width} {
      set x $start
      incr y $row_height
    }
  }
  incr spares [llength $cells]
  incr cluster
}
global_connect
puts "spares: $spares cells in $cluster clusters"

write_db $::env(FLOW_OUT)/5_global.odb
