# Spare cell clusters, between global placement and the scan stitch

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan_clocks.tcl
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

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "library cell $name is not loaded"
  }
  return $master
}

# Cluster contents
# Each entry is a cell name suffix and its master. Liberty limits every
# output to a fanout of 8, tie cells included, and a cluster has 26 tied
# inputs, so it carries two tie cells of each kind.
set cluster_cells {
  flop0     sg13g2_sdfrbpq_1
  flop1     sg13g2_sdfrbpq_1
  nand2     sg13g2_nand2_1
  nor2      sg13g2_nor2_1
  and2      sg13g2_and2_1
  or2       sg13g2_or2_1
  aoi21     sg13g2_a21oi_1
  oai21     sg13g2_o21ai_1
  xor2      sg13g2_xor2_1
  mux2      sg13g2_mux2_1
  inv1      sg13g2_inv_1
  inv4      sg13g2_inv_4
  buf1      sg13g2_buf_1
  buf4      sg13g2_buf_4
  delay     sg13g2_dlygate4sd3_1
  diode0    sg13g2_antennanp
  diode1    sg13g2_antennanp
  tielo0    sg13g2_tielo
  tielo1    sg13g2_tielo
  tiehi0    sg13g2_tiehi
  tiehi1    sg13g2_tiehi
}
set tie_names {tielo0 tiehi0 tielo1 tiehi1}
set cluster_width 34.0

# Nets the spare flops join
# cclk_rst_n is the chip reset after its CCLK synchronizer, which rst_n
# drives directly in test mode, as it does for every other CCLK register.
set clock_net [scan_pad_net cclk]
set scan_enable [scan_pad_net scan_en]
set reset_net [$block findNet u_core.cclk_rst_n]
if {$reset_net eq "NULL"} {
  error "no chip reset net u_core.cclk_rst_n"
}

# Channels between the macro bands
# A channel is a stretch of core height that no macro halo crosses, with a
# macro band above and below it. The margins at the top and bottom of the
# core hold only the pad registers, so they get no cluster.
set halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lappend halos [list \
    [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box yMin]) / $dbu - $macro_halo}] \
    [expr {double([$box xMax]) / $dbu + $macro_halo}] [expr {double([$box yMax]) / $dbu + $macro_halo}]]
}
set halos [lsort -real -index 1 $halos]
set channels {}
set covered_top [lindex $halos 0 3]
foreach halo [lrange $halos 1 end] {
  lassign $halo x0 bottom x1 top
  if {$bottom > $covered_top} {
    lappend channels [list $covered_top $bottom]
  }
  set covered_top [expr {max($covered_top, $top)}]
}

# Grid
# Four columns across the core, and rows in each channel at most 210 um
# apart: one row in each copy channel and four in the centre channel. A
# macro narrower than the core (the maps) leaves a strip of cells on each
# side, which gets one cluster at its middle. That makes 28 clusters of 21
# cells, 2% of the frozen chip's 28,935 cells, and puts every cell between
# the bands within about 216 um (x plus y) of a cluster.
set columns 4
set row_pitch_limit 210.0
set column_pitch [expr {($core_x1 - $core_x0) / $columns}]
set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft_blockages [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
set sites {}
foreach channel $channels {
  lassign $channel bottom top
  set rows [expr {int(ceil(($top - $bottom) / $row_pitch_limit))}]
  set pitch [expr {($top - $bottom) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$core_x0 + ($column + 0.5) * $column_pitch}]
      set y [expr {$bottom + ($row + 0.5) * $pitch}]
      # The ECO keep-out stays free for the force-AIS change, so a site that
      # falls in it moves out past the nearer of its edges.
      foreach keep_out $soft_blockages {
        lassign $keep_out kx0 ky0 kx1 ky1
        if {$x > $kx0 - $cluster_width / 2 && $x < $kx1 + $cluster_width / 2 && $y > $ky0 - 3 * $row_height && $y < $ky1 + 3 * $row_height} {
          set y [expr {$y - $ky0 < $ky1 - $y ? $ky0 - 3 * $row_height : $ky1 + 3 * $row_height}]
        }
      }
      lappend sites [list $x $y $pitch]
    }
  }
}

# Side strips
# A strip runs from the macro's halo to the core edge or to the next halo in
# the same band, over the height of the halo less any other halo that
# covers part of it.
foreach halo $halos {
  lassign $halo hx0 hy0 hx1 hy1
  set band_y [expr {($hy0 + $hy1) / 2}]
  foreach side {west east} {
    set strip_x0 [expr {$side eq "west" ? $core_x0 : $hx1}]
    set strip_x1 [expr {$side eq "west" ? $hx0 : $core_x1}]
    foreach other $halos {
      lassign $other ox0 oy0 ox1 oy1
      if {$other eq $halo || $oy0 > $band_y || $oy1 < $band_y} {
        continue
      }
      if {$side eq "west" && $ox1 <= $hx0} {
        set strip_x0 [expr {max($strip_x0, $ox1)}]
      } elseif {$side eq "east" && $ox0 >= $hx1} {
        set strip_x1 [expr {min($strip_x1, $ox0)}]
      }
    }
    if {$strip_x1 - $strip_x0 < $cluster_width + 2 * $site_width} {
      continue
    }
    set strip_y0 $hy0
    set strip_y1 $hy1
    foreach other $halos {
      lassign $other ox0 oy0 ox1 oy1
      if {$other eq $halo || $ox1 <= $strip_x0 || $ox0 >= $strip_x1 || $oy1 <= $strip_y0 || $oy0 >= $strip_y1} {
        continue
      }
      if {$oy0 <= $strip_y0} {
        set strip_y0 $oy1
      } else {
        set strip_y1 $oy0
      }
    }
    lappend sites [list [expr {($strip_x0 + $strip_x1) / 2}] [expr {($strip_y0 + $strip_y1) / 2}] [expr {$strip_y1 - $strip_y0}]]
  }
}

# Clusters
# Cells are packed into three rows about 34 um wide around the site, and the
# detailed placement that follows legalizes them.
proc place_cell {inst x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

set cluster_area 0.0
set index 0
foreach site_entry $sites {
  lassign $site_entry site_x site_y
  set prefix [format "spare_%02d" $index]
  array unset cell_of
  foreach {suffix master_name} $cluster_cells {
    set inst [odb::dbInst_create $block [find_master $master_name] ${prefix}_$suffix]
    if {$inst eq "NULL"} {
      error "could not create ${prefix}_$suffix"
    }
    set cell_of($suffix) $inst
  }

  set rows {{}}
  set row_width 0.0
  foreach {suffix master_name} $cluster_cells {
    set width [expr {double([[$cell_of($suffix) getMaster] getWidth]) / $dbu}]
    if {$row_width + $width > $cluster_width && $row_width > 0} {
      lappend rows {}
      set row_width 0.0
    }
    lset rows end [concat [lindex $rows end] $suffix]
    set row_width [expr {$row_width + $width}]
  }
  set y [expr {$core_y0 + round(($site_y - $core_y0) / $row_height - [llength $rows] / 2.0) * $row_height}]
  foreach row $rows {
    set x [expr {$core_x0 + round(($site_x - $cluster_width / 2 - $core_x0) / $site_width) * $site_width}]
    foreach suffix $row {
      place_cell $cell_of($suffix) $x $y
      set master [$cell_of($suffix) getMaster]
      set x [expr {$x + double([$master getWidth]) / $dbu}]
      set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set y [expr {$y + $row_height}]
  }

  # Tie nets
  # A net takes its own name (spare_00_low0 from spare_00_tielo0), since
  # Verilog keeps instances and nets in one name space. The flops' D pins
  # come first, so each takes a tie-low cell, and the gate inputs are dealt
  # out over the four tie cells in turn.
  foreach tie $tie_names {
    set net_of($tie) [odb::dbNet_create $block ${prefix}_[string map {tielo low tiehi high} $tie]]
    [$cell_of($tie) findITerm [expr {[string match tielo* $tie] ? "L_LO" : "L_HI"}]] connect $net_of($tie)
  }
  set tied {}
  foreach flop {flop0 flop1} {
    lappend tied [$cell_of($flop) findITerm D]
  }
  foreach {suffix master_name} $cluster_cells {
    if {[string match flop* $suffix] || [string match diode* $suffix] || [lsearch -exact $tie_names $suffix] >= 0} {
      continue
    }
    foreach iterm [$cell_of($suffix) getITerms] {
      if {[$iterm isInputSignal]} {
        lappend tied $iterm
      }
    }
  }
  set count 0
  foreach iterm $tied {
    if {$count < 2} {
      set tie [lindex {tielo0 tielo1} $count]
    } else {
      set tie [lindex $tie_names [expr {$count % 4}]]
    }
    $iterm connect $net_of($tie)
    incr count
  }

  # Spare flops
  # They stay free of dont_touch, since the clock tree builder stops on a
  # marked register. SCD and Q are left to the stitch.
  foreach flop {flop0 flop1} {
    [$cell_of($flop) findITerm CLK] connect $clock_net
    [$cell_of($flop) findITerm RESET_B] connect $reset_net
    [$cell_of($flop) findITerm SCE] connect $scan_enable
  }

  foreach {suffix master_name} $cluster_cells {
    if {![string match flop* $suffix]} {
      $cell_of($suffix) setDoNotTouch 1
    }
  }
  foreach tie $tie_names {
    $net_of($tie) setDoNotTouch 1
  }
  incr index
}

connect_supplies

# Reach
# Distance along x plus y from every logic cell to the nearest cluster
set farthest 0.0
set farthest_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest 1e9
  foreach site_entry $sites {
    lassign $site_entry site_x site_y
    set nearest [expr {min($nearest, abs($x - $site_x) + abs($y - $site_y))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [format "%s at (%.1f %.1f)" [$inst getName] $x $y]
  }
}

set report [open $::env(FLOW_REPORTS)/4_1_spares.txt w]
puts $report [format "%d clusters of %d cells, %d cells, %.0f um2" [llength $sites] [expr {[llength $cluster_cells] / 2}] \
  [expr {[llength $sites] * [llength $cluster_cells] / 2}] $cluster_area]
puts $report [format "column pitch %.1f um, farthest logic cell %.1f um from a cluster: %s" \
  $column_pitch $farthest $farthest_cell]
puts $report [format "%-9s %9s %9s %9s" cluster x_um y_um span_um]
set index 0
foreach site_entry $sites {
  lassign $site_entry site_x site_y pitch
  puts $report [format "spare_%02d %9.1f %9.1f %9.1f" $index $site_x $site_y $pitch]
  incr index
}
close $report
puts "spares: [llength $sites] clusters, farthest logic cell [format %.1f $farthest] um from a cluster"

write_db $::env(FLOW_OUTPUT)
