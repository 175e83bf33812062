# Routing demand per global-route cell, from the guides in a routed database

read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "no global-route cell grid in $::env(CONGESTION_DB)"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set pitch_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
set pitch_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
set x0 [lindex $xs 0]
set y0 [lindex $ys 0]
set columns [llength $xs]
set rows [llength $ys]

# Capacity
# All tracks of each signal layer in a cell, before the share that global
# routing keeps back for pin access. Metal2 to Metal4 have no capacity over
# a macro, which blocks them.
set layers {Metal2 Metal3 Metal4 Metal5}
set dbu [$block getDefUnits]
foreach layer $layers {
  set tech_layer [$tech findLayer $layer]
  set step [expr {[$tech_layer getDirection] eq "VERTICAL" ? $pitch_x : $pitch_y}]
  set tracks($layer) [expr {double($step) / [$tech_layer getPitch]}]
  set direction($layer) [$tech_layer getDirection]
}

set blocked [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  for {set i [expr {([$box xMin] - $x0 + $pitch_x - 1) / $pitch_x}]} {($i + 1) * $pitch_x + $x0 <= [$box xMax]} {incr i} {
    for {set j [expr {([$box yMin] - $y0 + $pitch_y - 1) / $pitch_y}]} {($j + 1) * $pitch_y + $y0 <= [$box yMax]} {incr j} {
      dict set blocked "$i,$j" 1
    }
  }
}

# Demand
# A net takes one track on a layer in every cell that its guides cover on
# that layer, however many of its guide boxes overlap there.
set guides 0
set demand [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set covered [dict create]
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers} {
      continue
    }
    incr guides
    set box [$guide getBox]
    set i0 [expr {([$box xMin] - $x0) / $pitch_x}]
    set i1 [expr {([$box xMax] - $x0 - 1) / $pitch_x}]
    set j0 [expr {([$box yMin] - $y0) / $pitch_y}]
    set j1 [expr {([$box yMax] - $y0 - 1) / $pitch_y}]
    set kind [expr {$direction($layer) eq "VERTICAL" ? "v" : "h"}]
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        dict set covered "$layer,$kind,$i,$j" 1
      }
    }
  }
  foreach key [dict keys $covered] {
    dict incr demand [join [lrange [split $key ,] 1 end] ,]
  }
}
if {$guides == 0} {
  error "no routing guides in $::env(CONGESTION_DB)"
}

set out [open $::env(CONGESTION_CSV) w]
puts $out "x0_um,y0_um,x1_um,y1_um,vertical_demand,vertical_capacity,horizontal_demand,horizontal_capacity"
set over 0
set cells 0
set vertical_sum 0.0
set horizontal_sum 0.0
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set vertical_capacity 0.0
    set horizontal_capacity 0.0
    foreach layer $layers {
      if {[dict exists $blocked "$i,$j"] && $layer ne "Metal5"} {
        continue
      }
      if {$direction($layer) eq "VERTICAL"} {
        set vertical_capacity [expr {$vertical_capacity + $tracks($layer)}]
      } else {
        set horizontal_capacity [expr {$horizontal_capacity + $tracks($layer)}]
      }
    }
    set vertical [expr {[dict exists $demand "v,$i,$j"] ? [dict get $demand "v,$i,$j"] : 0}]
    set horizontal [expr {[dict exists $demand "h,$i,$j"] ? [dict get $demand "h,$i,$j"] : 0}]
    if {$vertical == 0 && $horizontal == 0} {
      continue
    }
    if {$vertical > $vertical_capacity || $horizontal > $horizontal_capacity} {
      incr over
    }
    if {$vertical_capacity > 0 && $horizontal_capacity > 0} {
      incr cells
      set vertical_sum [expr {$vertical_sum + $vertical / $vertical_capacity}]
      set horizontal_sum [expr {$horizontal_sum + $horizontal / $horizontal_capacity}]
    }
    puts $out [format "%.2f,%.2f,%.2f,%.2f,%d,%.1f,%d,%.1f" \
      [expr {double($x0 + $i * $pitch_x) / $dbu}] [expr {double($y0 + $j * $pitch_y) / $dbu}] \
      [expr {double($x0 + ($i + 1) * $pitch_x) / $dbu}] [expr {double($y0 + ($j + 1) * $pitch_y) / $dbu}] \
      $vertical $vertical_capacity $horizontal $horizontal_capacity]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $out [format "macro,%.2f,%.2f,%.2f,%.2f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
set die [$block getDieArea]
puts $out [format "die,%.2f,%.2f,%.2f,%.2f" 0.0 0.0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
close $out
puts [format "congestion: %d guides, %d cells with demand over all tracks, mean demand %.1f%% vertical and %.1f%% horizontal in cells with demand" \
  $guides $over [expr {100.0 * $vertical_sum / max(1, $cells)}] [expr {100.0 * $horizontal_sum / max(1, $cells)}]]
