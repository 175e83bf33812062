# SRAM placement in nine bands, halos, blockages and the ECO keep-out

# Macro slots
# Each pattern picks one macro by its instance path. A slot names its band and
# its column (west or east half, or the centre for the maps).
set macro_slots {
  {*copy0*bank0*} A      west
  {*copy1*bank0*} A      east
  {*copy0*bank1*} B      west
  {*copy1*bank1*} B      east
  {*map0*}        M0     centre
  {*map1*}        M1     centre
  {*copy2*bank0*} A'     west
  {*copy3*bank0*} A'     east
  {*copy2*bank1*} B'     west
  {*copy3*bank1*} B'     east
}

# Bands from the top of the core down
# R0 has the pins at the bottom edge and MX at the top, so each bank faces
# its copy channel and each map faces the centre channel. A gap entry is
# space between bands, in um.
set bands {
  {A   R0}
  {CT  100.0}
  {B   MX}
  {back 20.0}
  {M0  R0}
  {centre 860.0}
  {M1  MX}
  {back 20.0}
  {A'  R0}
  {CB  100.0}
  {B'  MX}
}

source [file dirname [info script]]/setup.tcl
load_stage_db

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Macros by query
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set slot_of [dict create]
foreach {pattern band column} $macro_slots {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  if {[dict exists $slot_of $inst]} {
    error "macro [$inst getName] matches two slots"
  }
  dict set slot_of $inst [list $band $column]
}
if {[dict size $slot_of] != [llength $macros]} {
  error "[llength $macros] macros in the design, [dict size $slot_of] placed by the slot table"
}

# Band heights
# The bands are stacked from the top and the stack is centred in the core,
# so the north and south margins hold the SPI and clock pad logic.
set stack_height 0.0
foreach entry $bands {
  lassign $entry name value
  if {[string is double -strict $value]} {
    set stack_height [expr {$stack_height + $value}]
    continue
  }
  set height 0.0
  dict for {inst slot} $slot_of {
    if {[lindex $slot 0] eq $name} {
      set height [expr {max($height, double([[$inst getMaster] getHeight]) / $dbu)}]
    }
  }
  set band_height($name) $height
  set stack_height [expr {$stack_height + $height}]
}
set margin [expr {($core_y1 - $core_y0 - $stack_height) / 2}]
if {$margin < $macro_halo} {
  error [format "macro bands need %.1f um, the core is %.1f um tall" $stack_height [expr {$core_y1 - $core_y0}]]
}

# Each band's bottom edge is snapped down to a row, so no gap comes out
# smaller than its entry.
set top [expr {$core_y1 - $margin}]
foreach entry $bands {
  lassign $entry name value
  if {[string is double -strict $value]} {
    set top [expr {$top - $value}]
    continue
  }
  set bottom [expr {$core_y0 + floor(($top - $band_height($name) - $core_y0) / $row_height) * $row_height}]
  set band_bottom($name) $bottom
  set band_orient($name) $value
  set top $bottom
}

# Placement
foreach {inst slot} $slot_of {
  lassign $slot band column
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  switch $column {
    west { set x [expr {$core_x0 + $routing_strip}] }
    east { set x [expr {$core_x1 - $routing_strip - $width}] }
    centre { set x [expr {$core_x0 + ($core_x1 - $core_x0 - $width) / 2}] }
  }
  set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
  set y $band_bottom($band)
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $band_orient($band)
  $inst setPlacementStatus LOCKED
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Legality
set grid [[$db getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  foreach coordinate [list [$box xMin] [$box yMin]] {
    if {$coordinate % $grid != 0} {
      error "macro [$inst getName] is off the manufacturing grid"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  puts [format "macros: %-50s %-4s %9.2f %9.2f %s" [$inst getName] \
    [lindex [dict get $slot_of $inst] 0] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# Rows and blockages under the macros and their halos
# The halos also get hard blockages, so that global placement keeps out of
# them too, as legalization will.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $macros {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box yMin]) / $dbu - $macro_halo}] \
    [expr {double([$box xMax]) / $dbu + $macro_halo}] [expr {double([$box yMax]) / $dbu + $macro_halo}]]
}

# ECO keep-out
# The force-AIS change lands in the read scheduler's delay line and the lane
# merge, beside the map capture banks. A soft blockage in the middle of the
# centre channel keeps global placement out, so the ECO finds free sites there.
set eco_width 240.0
set eco_height 60.0
set centre_top $band_bottom(M0)
set centre_bottom [expr {$band_bottom(M1) + $band_height(M1)}]
set eco_x0 [expr {$core_x0 + [snap [expr {($core_x1 - $core_x0 - $eco_width) / 2}] $site_width]}]
set eco_y0 [expr {$core_y0 + [snap [expr {($centre_top + $centre_bottom - $eco_height) / 2 - $core_y0}] $row_height]}]
create_blockage -soft -region [list $eco_x0 $eco_y0 [expr {$eco_x0 + $eco_width}] [expr {$eco_y0 + $eco_height}]]
puts [format "macros: ECO keep-out at (%.2f %.2f) size %.0f x %.0f um" $eco_x0 $eco_y0 $eco_width $eco_height]

# Egress delay lines
# Each out_* pad is driven through a chain of delay cells that the RTL
# instantiates, the only buffers marked do-not-touch. The chains are traced
# back from the pads and fixed as one block at the east end of the centre
# channel, beside the launch bank, one row for each chain in the order of its
# pad from south to north. The wires from there to the pads are then plain
# buffered spokes.
set chains {}
foreach pad [$block getInsts] {
  if {![string match sg13g2_IOPadOut* [[$pad getMaster] getName]]} {
    continue
  }
  set chain {}
  set net [[$pad findITerm c2p] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![[$driver getInst] isDoNotTouch]} {
      break
    }
    set cell [$driver getInst]
    set chain [linsert $chain 0 $cell]
    set net "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {[llength $chain] > 0} {
    lappend chains [list [[$pad getBBox] yMin] $chain]
  }
}
set chains [lsort -integer -index 0 $chains]

set chain_width 0.0
foreach entry $chains {
  set width 0.0
  foreach cell [lindex $entry 1] {
    set width [expr {$width + double([[$cell getMaster] getWidth]) / $dbu}]
  }
  set chain_width [expr {max($chain_width, $width)}]
}
set delay_x0 [expr {$core_x0 + floor(($core_x1 - $routing_strip - $chain_width - $core_x0) / $site_width) * $site_width}]
set delay_height [expr {[llength $chains] * $row_height}]
set delay_y0 [expr {$core_y0 + [snap [expr {($centre_top + $centre_bottom - $delay_height) / 2 - $core_y0}] $row_height]}]

set delay_y $delay_y0
foreach entry $chains {
  set x $delay_x0
  set y_dbu [expr {round($delay_y * $dbu)}]
  set orient R0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y_dbu && [$box xMin] <= round($x * $dbu) && [$box xMax] >= round(($x + $chain_width) * $dbu)} {
      set orient [$row getOrient]
    }
  }
  foreach cell [lindex $entry 1] {
    $cell setOrient $orient
    $cell setLocation [expr {round($x * $dbu)}] $y_dbu
    $cell setPlacementStatus FIRM
    set x [expr {$x + double([[$cell getMaster] getWidth]) / $dbu}]
  }
  set delay_y [expr {$delay_y + $row_height}]
}
puts [format "macros: %d delay chains fixed at (%.2f %.2f), %.1f x %.1f um" [llength $chains] \
  $delay_x0 $delay_y0 $chain_width $delay_height]

write_db $::env(FLOW_OUTPUT)
