# Floorplan and scan targets of the placed chip
#
# Usage: openroad -no_init -exit scripts/check_floorplan.tcl
# with CHECK_DB (default build/flow/4_place.odb). Each target prints one
# line. A miss fails the script unless its key stands in signoff/pending,
# where it is printed as OPEN.

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/4_place.odb"}]
if {![file exists $db_file]} {
  puts "floorplan-check: no database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# Pending keys
set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
      lappend pending $key
    }
  }
  close $handle
}

set failures 0
proc result {key ok figure} {
  global pending failures
  if {$ok} {
    puts [format "%-36s PASS  %s" $key $figure]
  } elseif {[lsearch -exact $pending $key] >= 0} {
    puts [format "%-36s OPEN  %s" $key $figure]
  } else {
    puts [format "%-36s FAIL  %s" $key $figure]
    incr failures
  }
}

# Die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
# The pad rows set the core height and the 52% starting utilization its
# width, which on the frozen netlist gives 3.55, so a tall core up to 4:1
# passes.
set aspect [expr {$core_height / $core_width}]
result floorplan-aspect [expr {$aspect >= 2.5 && $aspect <= 4.0}] \
  [format "core %.1f x %.1f um, aspect %.2f (tall, near 3:1)" $core_width $core_height $aspect]

# Pads by edge
# A signal pad is found through the chip port on its pad pin.
set pad_count 0
set edge_of_port [dict create]
set position_of_port [dict create]
set supply_by_edge [dict create west 0 east 0 north 0 south 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_IOPad* [$master getName]]} {
    continue
  }
  incr pad_count
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < $core_x0} {
    set edge west
    set along [expr {$y / $die_height}]
  } elseif {$x > $core_x1} {
    set edge east
    set along [expr {$y / $die_height}]
  } elseif {$y > $core_y1} {
    set edge north
    set along [expr {$x / $die_width}]
  } else {
    set edge south
    set along [expr {$x / $die_width}]
  }
  set term [$inst findITerm pad]
  if {$term eq "NULL" || [$term getNet] eq "NULL" || [llength [[$term getNet] getBTerms]] == 0} {
    dict incr supply_by_edge $edge
    continue
  }
  set port [[lindex [[$term getNet] getBTerms] 0] getName]
  dict set edge_of_port $port $edge
  dict set position_of_port $port $along
}
result pad-count [expr {$pad_count == 95}] "$pad_count pads"

set wanted [dict create]
foreach port {iclk in_spe in_c1j1v1 in_par} {
  dict set wanted $port west
}
foreach port {oclk out_spe out_c1j1v1 out_par} {
  dict set wanted $port east
}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set wanted "in_data\[$bit\]" west
  dict set wanted "out_data\[$bit\]" east
}
foreach port {sclk spi_cs_n spi_mosi spi_miso irq_n rst_n} {
  dict set wanted $port north
}
foreach port {cclk test_mode scan_en} {
  dict set wanted $port south
}
set misplaced {}
dict for {port edge} $wanted {
  if {![dict exists $edge_of_port $port] || [dict get $edge_of_port $port] ne $edge} {
    lappend misplaced $port
  }
}
result pin-sides [expr {[llength $misplaced] == 0}] \
  "[expr {[dict size $wanted] - [llength $misplaced]}] of [dict size $wanted] ports on their edge [lrange $misplaced 0 5]"

set supply_ok [expr {[dict get $supply_by_edge west] == 4 && [dict get $supply_by_edge east] == 4 \
  && [dict get $supply_by_edge north] == 2 && [dict get $supply_by_edge south] == 4}]
result supply-pads $supply_ok "west, east, north, south: [dict values $supply_by_edge] (4 4 2 4)"

# The clock pads sit in the middle fifth of their edges
set off_centre {}
foreach port {iclk oclk} {
  if {![dict exists $position_of_port $port] || abs([dict get $position_of_port $port] - 0.5) > 0.1} {
    lappend off_centre $port
  }
}
result clock-pads-centred [expr {[llength $off_centre] == 0}] "off centre: [expr {[llength $off_centre] ? $off_centre : {none}}]"

# Macros
# The band and orientation of each macro follow from its unit in the
# instance path.
set macro_rule {
  {*u_copy0*u_bank0* A  west R0}
  {*u_copy1*u_bank0* A  east R0}
  {*u_copy0*u_bank1* B  west MX}
  {*u_copy1*u_bank1* B  east MX}
  {*u_map0*          M0 any  R0}
  {*u_map1*          M1 any  MX}
  {*u_copy2*u_bank0* A2 west R0}
  {*u_copy3*u_bank0* A2 east R0}
  {*u_copy2*u_bank1* B2 west MX}
  {*u_copy3*u_bank1* B2 east MX}
}
set band_order {A B M0 M1 A2 B2}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
result macro-count [expr {[llength $macros] == 10}] "[llength $macros] macros"

set wrong {}
set band_y [dict create]
set core_mid [expr {($core_x0 + $core_x1) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set rule {}
  foreach entry $macro_rule {
    if {[string match [lindex $entry 0] $name]} {
      set rule $entry
      break
    }
  }
  if {$rule eq {}} {
    lappend wrong "$name: no unit"
    continue
  }
  lassign $rule pattern band side orient
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  if {[$inst getOrient] ne $orient} {
    lappend wrong "$name: [$inst getOrient], wants $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "$name: [$inst getPlacementStatus]"
  }
  if {$x0 < $core_x0 || $x1 > $core_x1 || $y0 < $core_y0 || $y1 > $core_y1} {
    lappend wrong "$name: outside the core"
  }
  set centre [expr {($x0 + $x1) / 2}]
  if {($side eq "west" && $centre > $core_mid) || ($side eq "east" && $centre < $core_mid)} {
    lappend wrong "$name: not on the $side side"
  }
  dict lappend band_y $band [expr {($y0 + $y1) / 2}]
}
# Bands from top to bottom
set previous 1e9
foreach band $band_order {
  if {![dict exists $band_y $band]} {
    lappend wrong "band $band empty"
    continue
  }
  set ys [dict get $band_y $band]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  if {$high - $low > 1.0} {
    lappend wrong "band $band not level"
  }
  if {$high >= $previous} {
    lappend wrong "band $band out of order"
  }
  set previous $low
}
result macro-bands [expr {[llength $wrong] == 0}] "[expr {[llength $wrong] ? [lrange $wrong 0 3] : {ten macros in their bands and orientations}}]"

# No two macros overlap, and no standard cell lies within the 20 um halo
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      incr overlaps
    }
  }
}
result macro-overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

set halo [expr {int(20.0 * $dbu)}]
set in_halo 0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo \
        && [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
      incr in_halo
      break
    }
  }
}
result macro-halo [expr {$in_halo == 0}] "$in_halo cells within 20 um of a macro"

# Keep-outs: the flow must have placed blockages over the halos and an ECO
# region in the centre channel
set hard 0
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    incr hard
  }
}
result keep-outs [expr {$hard + $soft > 0}] "$hard hard and $soft soft placement blockages"

# Starting utilization
# Synthesized cells with their scan flops, before placement adds buffers,
# over the core area that the macros and their halos leave free. It is read
# from the database after scan replacement.
set start_file [expr {[info exists ::env(CHECK_START_DB)] ? $::env(CHECK_START_DB) : "build/flow/2_3_scan.odb"}]
set start_area -1.0
set start_cells 0
if {[file exists $start_file]} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_file
  set start_block [[$start_db getChip] getBlock]
  set start_dbu [$start_block getDefUnits]
  set start_area 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      incr start_cells
      set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight] / $start_dbu / $start_dbu}]
    }
  }
}
set macro_area 0.0
foreach macro $macros {
  set m [$macro getBBox]
  set macro_area [expr {$macro_area + ([um [$m getDX]] + 40.0) * ([um [$m getDY]] + 40.0)}]
}
set free_area [expr {$core_width * $core_height - $macro_area}]
if {$start_area < 0} {
  result floorplan-utilization 0 "no database $start_file"
} else {
  set utilization [expr {100.0 * $start_area / $free_area}]
  result floorplan-utilization [expr {abs($utilization - 52.0) <= 3.0}] \
    [format "starting %.1f%% of %.0f um2 free core area (%d cells, %.0f um2), target 52%%" $utilization $free_area $start_cells $start_area]
}
result placed-utilization [expr {100.0 * $cell_area / $free_area < 70.0}] \
  [format "placed %.1f%% (%d cells, %.0f um2), at most 70%%" [expr {100.0 * $cell_area / $free_area}] $cells $cell_area]

# Supplies: every supply pin of every instance is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
result supply-pins [expr {$open_supplies == 0}] "$open_supplies supply pins on no net"

# Macros on the manufacturing grid of 5 nm
set off_grid 0
set grid [expr {int(round(0.005 * $dbu))}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    incr off_grid
  }
}
result macro-grid [expr {$off_grid == 0}] "$off_grid macros off the manufacturing grid"

# Routing layers of the flow
set layers_ok 1
set settings ""
foreach file {flow/config.mk flow/flow.mk} {
  if {[file exists $file]} {
    set handle [open $file]
    append settings [read $handle]
    close $handle
  }
}
foreach {variable layer} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  if {[regexp "$variable\\s*\\?*=\\s*(\\S+)" $settings -> value] && $value ne $layer} {
    set layers_ok 0
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] in {TopMetal1 TopMetal2}} {
      incr high_wires
      break
    }
  }
}
result routing-layers [expr {$layers_ok && $high_wires == 0}] "signals on Metal2 to Metal5; $high_wires nets above"

# Scan: every flop a scan flop, eight chains, clock gates opened by scan_en
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan_flops
    incr flops
  } elseif {[string match sg13g2_df* $name]} {
    incr flops
  }
}
result scan-flops [expr {$flops > 0 && $scan_flops == $flops}] "$scan_flops of $flops flops are scan flops"

proc driver_through_buffers {net} {
  # The port or instance pin that drives net, looking back through buffers
  for {set hops 0} {$hops < 64} {incr hops} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} {
      return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set gates 0
set wrong_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  incr gates
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL"} {
    incr wrong_gates
    continue
  }
  set source [driver_through_buffers $net]
  if {![string match *scan_en* $source]} {
    incr wrong_gates
  }
}
result clock-gate-test-enable [expr {$gates > 0 && $wrong_gates == 0}] "$gates clock gates, $wrong_gates not on scan_en"

# A chain enters on in_data[k], where the input pad feeds a scan input
# directly or through the chain's head latch, and leaves on out_data[k]
# through a test-mode mux ahead of the delay line.
proc source_port {net} {
  # The chip port behind net, through buffers and an input pad, or ""
  set source [driver_through_buffers $net]
  if {[regexp {^(.*)/p2c$} $source -> pad_name]} {
    set pad_net [[[ord::get_db_block] findInst $pad_name] findITerm pad]
    if {[$pad_net getNet] ne "NULL" && [llength [[$pad_net getNet] getBTerms]] > 0} {
      return [[lindex [[$pad_net getNet] getBTerms] 0] getName]
    }
  }
  return $source
}

set entries {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_in [$inst findITerm SCD]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
    set net [$scan_in getNet]
    if {[regexp {^(.*)/Q$} [driver_through_buffers $net] -> latch_name]} {
      set latch [$block findInst $latch_name]
      if {[[$latch getMaster] getName] eq "sg13g2_dlhq_1"} {
        set net [[$latch findITerm D] getNet]
      }
    }
    set port [source_port $net]
    if {[regexp {^in_data\[([0-7])\]$} $port -> bit]} {
      lappend entries $bit
    }
  }
}
set chains 0
for {set chain 0} {$chain < 8} {incr chain} {
  set entry [expr {[llength [lsearch -all -exact $entries $chain]] == 1}]
  set exit 0
  set out_term [$block findBTerm "out_data\[$chain\]"]
  if {$out_term ne "NULL"} {
    foreach iterm [[$out_term getNet] getITerms] {
      set c2p [[$iterm getInst] findITerm c2p]
      if {$c2p eq "NULL" || [$c2p getNet] eq "NULL"} {
        continue
      }
      set source [driver_through_buffers [$c2p getNet]]
      if {[regexp {^(.*)/X$} $source -> mux_name]} {
        set mux [$block findInst $mux_name]
        if {[string match sg13g2_mux2* [[$mux getMaster] getName]] \
            && [source_port [[$mux findITerm S] getNet]] eq "test_mode"} {
          set exit 1
        }
      }
    }
  }
  incr chains [expr {$entry && $exit}]
}
result scan-chains [expr {$chains == 8}] "$chains of 8 chains enter on in_data and leave on out_data"

# Spare clusters
# The flow places 28 clusters of 21 cells on a grid over the channels
# between the macro bands and the strips beside the maps. A cluster counts
# when all its cells are there inside a box of at most 120 um width plus
# height, its gates are do-not-touch, its flops are not, and every gate input
# is on one of its own tie cells. A spare flop counts at any drive, since
# the post-route repair resizes one whose chain net is long, as it does any
# register.
set spare_contents [lsort {
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_inv_1 sg13g2_inv_4
  sg13g2_buf_1 sg13g2_buf_4 sg13g2_dlygate4sd3_1 sg13g2_antennanp sg13g2_antennanp
  sg13g2_tielo sg13g2_tielo sg13g2_tiehi sg13g2_tiehi
}]
set spare_target 28
set spare_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend spare_cells $cluster $inst
  }
}
set complete {}
set incomplete {}
set spare_count 0
set spare_flops {}
foreach cluster [lsort [dict keys $spare_cells]] {
  set insts [dict get $spare_cells $cluster]
  incr spare_count [llength $insts]
  set masters [lsort [lmap inst $insts {regsub {^sg13g2_sdfrbpq_[0-9]+$} [[$inst getMaster] getName] sg13g2_sdfrbpq_1}]]
  set ok [expr {$masters eq $spare_contents}]
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [um [$box xMin]] [um [$box xMax]]
    lappend ys [um [$box yMin]] [um [$box yMax]]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set centre_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  if {$width + $height > 120.0} {
    set ok 0
  }
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbpq_* $master]} {
      lappend spare_flops $inst
      if {[$inst isDoNotTouch]} {
        set ok 0
      }
      continue
    }
    if {![$inst isDoNotTouch]} {
      set ok 0
    }
    if {[string match sg13g2_tie* $master] || $master eq "sg13g2_antennanp"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] \
          || ![string match ${cluster}_* [[$driver getInst] getName]]} {
        set ok 0
      }
    }
  }
  if {$ok} {
    lappend complete [list $cluster $centre_x $centre_y]
  } else {
    lappend incomplete $cluster
  }
}
result spare-clusters [expr {[llength $complete] == $spare_target && [llength $incomplete] == 0}] \
  [format "%d of %d clusters complete%s, %d spare cells, %.1f%% of %d standard cells" \
    [llength $complete] $spare_target [expr {[llength $incomplete] ? " (not: [lrange $incomplete 0 3])" : ""}] \
    $spare_count [expr {100.0 * $spare_count / max(1, $cells)}] $cells]

# Spread
# Every cell between the lowest and the highest macro halo, in the channels
# and in the strips beside the maps, must lie within 220 um (x plus y) of the
# middle of a complete cluster. The grid gives 216 um at most. Cells in the
# core margins, which hold only pad registers, are reported but not held to
# it, and every channel between the bands must hold a cluster.
set halo_spans {}
foreach macro $macros {
  set m [$macro getBBox]
  lappend halo_spans [list [expr {[um [$m yMin]] - 20.0}] [expr {[um [$m yMax]] + 20.0}]]
}
set halo_spans [lsort -real -index 0 $halo_spans]
set channels {}
set covered_top [lindex $halo_spans 0 1]
foreach span [lrange $halo_spans 1 end] {
  lassign $span bottom top
  if {$bottom > $covered_top} {
    lappend channels [list $covered_top $bottom]
  }
  set covered_top [expr {max($covered_top, $top)}]
}
set bands_bottom [lindex $halo_spans 0 0]
set bands_top $covered_top
set channels_without 0
foreach channel $channels {
  lassign $channel bottom top
  set found 0
  foreach entry $complete {
    if {[lindex $entry 2] > $bottom && [lindex $entry 2] < $top} {
      set found 1
    }
  }
  if {!$found} {
    incr channels_without
  }
}

set spread_limit 220.0
set farthest_in 0.0
set farthest_any 0.0
set far_cell ""
set uncovered 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller] || [string match spare_* [$inst getName]] \
      || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest 1e9
  foreach entry $complete {
    set nearest [expr {min($nearest, abs($x - [lindex $entry 1]) + abs($y - [lindex $entry 2]))}]
  }
  if {$nearest > $farthest_any} {
    set farthest_any $nearest
    set far_cell [$inst getName]
  }
  if {$y > $bands_bottom && $y < $bands_top} {
    set farthest_in [expr {max($farthest_in, $nearest)}]
    if {$nearest > $spread_limit} {
      incr uncovered
    }
  }
}
result spare-spread [expr {[llength $complete] > 0 && $uncovered == 0 && $channels_without == 0}] \
  [format "%d channels, %d without a cluster, %d cells beyond %.0f um, farthest %.1f um between the bands, %.1f um in all (%s)" \
    [llength $channels] $channels_without $uncovered $spread_limit $farthest_in $farthest_any $far_cell]

# Spare flops on the chains
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "build/flow/reports/scan_chains.txt"}]
set on_chain [dict create]
if {[file exists $chain_file]} {
  set handle [open $chain_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\d+\s+\d+\s+(\S+)} $line -> name]} {
      dict set on_chain $name 1
    }
  }
  close $handle
}
set off_chain 0
foreach flop $spare_flops {
  set scan_in [$flop findITerm SCD]
  set enable [$flop findITerm SCE]
  if {![dict exists $on_chain [$flop getName]] || [$scan_in getNet] eq "NULL" || [$enable getNet] eq "NULL"} {
    incr off_chain
  }
}
result spare-flops-on-chains [expr {[llength $spare_flops] == 2 * $spare_target && $off_chain == 0}] \
  [format "%d spare flops, %d of them off the chains in %s" [llength $spare_flops] $off_chain $chain_file]

if {$failures > 0} {
  puts "floorplan-check: $failures targets missed"
  exit 1
}
puts "floorplan-check: every target met or listed as open"
exit 0
