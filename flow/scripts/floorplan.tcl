# Die, core, pad ring, rows, tracks and tie cells

source [file dirname [info script]]/setup.tcl

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS) $::env(PAD_LEFS)] {
  read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design neap_tsi
read_sdc $::env(FLOW_SDC)
source $::env(IHP_PLATFORM)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc master_named {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "library cell $name is not loaded"
  }
  return $master
}

proc bus {name first last} {
  set bits {}
  set step [expr {$first <= $last ? 1 : -1}]
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pad order by edge
# West and east run bottom to top, north and south left to right. Supply
# entries name a pad master, signal entries the chip port on the pad.
set pad_order(west) [concat \
  [bus in_data 0 3] IOVSS [bus in_data 4 12] IOVDD [bus in_data 13 15] \
  in_par iclk in_c1j1v1 in_spe \
  [bus in_data 16 18] IOVSS [bus in_data 19 27] IOVDD [bus in_data 28 31]]
set pad_order(east) [concat \
  [bus out_data 0 3] IOVSS [bus out_data 4 12] IOVDD [bus out_data 13 15] \
  out_par oclk out_c1j1v1 out_spe \
  [bus out_data 16 18] IOVSS [bus out_data 19 27] IOVDD [bus out_data 28 31]]
set pad_order(north) {rst_n VDD spi_cs_n sclk spi_mosi spi_miso VSS irq_n}
set pad_order(south) {VDD test_mode VSS cclk VDD scan_en VSS}
set supply_master [dict create \
  IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss]

# Pads by query
# A signal pad is known by the chip port on its pad pin, a supply pad only
# by its master, so supply pads of one kind are dealt out in name order.
set pad_of_port [dict create]
set supply_pads [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set pad_term [$inst findITerm pad]
  if {$pad_term eq "NULL"} {
    dict lappend supply_pads $master [$inst getName]
    continue
  }
  set net [$pad_term getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    error "pad [$inst getName] does not reach exactly one chip port"
  }
  dict set pad_of_port [[lindex [$net getBTerms] 0] getName] [$inst getName]
}
foreach master [dict keys $supply_pads] {
  dict set supply_pads $master [lsort -dictionary [dict get $supply_pads $master]]
}

foreach edge {west east north south} {
  set names {}
  foreach entry $pad_order($edge) {
    if {[dict exists $supply_master $entry]} {
      set master [dict get $supply_master $entry]
      set queue [expr {[dict exists $supply_pads $master] ? [dict get $supply_pads $master] : {}}]
      if {[llength $queue] == 0} {
        error "no $master pad left for the $edge edge"
      }
      lappend names [list [lindex $queue 0] supply]
      dict set supply_pads $master [lrange $queue 1 end]
    } elseif {[dict exists $pad_of_port $entry]} {
      lappend names [list [dict get $pad_of_port $entry] signal]
      dict unset pad_of_port $entry
    } else {
      error "no pad drives or receives port $entry"
    }
  }
  set edge_pads($edge) $names
}
if {[dict size $pad_of_port] > 0} {
  error "pads missing from the pad order: [dict keys $pad_of_port]"
}
dict for {master queue} $supply_pads {
  if {[llength $queue] > 0} {
    error "supply pads missing from the pad order: $queue"
  }
}

# Synthesis buffers
# Buffers that the RTL instantiates (the egress delay lines) keep their plain
# hierarchical names, while Yosys names its own cells _N_ and its flops after
# the register with a $ suffix. The instantiated ones are marked do-not-touch,
# or remove_buffers and later repairs would take them out.
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isCore] || [regexp {^_[0-9]+_$} $name] || [string first {$} $name] >= 0} {
    continue
  }
  if {[get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "floorplan: $kept buffers from the RTL kept"

remove_buffers

# Pad ring dimensions
# The seal ring offset is the kit's ring width plus its spacing to the bond
# pads, and is not in any LEF.
set seal_offset 70.0
set pad_master [master_named sg13g2_IOPadIn]
set pad_width [um [$pad_master getWidth]]
set pad_depth [um [$pad_master getHeight]]
set corner_size [um [[master_named sg13g2_Corner] getHeight]]
set bond_size [um [[master_named bondpad_70x70] getHeight]]
set ring_offset [expr {$seal_offset + $bond_size}]
set pad_inner [expr {$ring_offset + $pad_depth}]

# Some supply pads break the kit's rules where they abut another pad, so every
# supply pad gets a filler on each side.
set supply_gap [um [[master_named sg13g2_Filler2000] getWidth]]

proc edge_length {pads pad_width supply_gap} {
  set length 0.0
  foreach pad $pads {
    set length [expr {$length + $pad_width}]
    if {[lindex $pad 1] eq "supply"} {
      set length [expr {$length + 2 * $supply_gap}]
    }
  }
  return $length
}
set west_length [edge_length $edge_pads(west) $pad_width $supply_gap]
set east_length [edge_length $edge_pads(east) $pad_width $supply_gap]
set side_length [expr {max($west_length, $east_length)}]

# Core height
# The west and east pad rows are packed end to end, so they set the height.
# The margin between the pads and the core holds the supply ring (4.5 um
# offset, two 5 um rings and their 2 um spacing) and its straps to the pads.
set core_margin 25.0
foreach lib [$db getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set track_x 0.48
set track_y 0.42

set die_height [expr {$side_length + 2 * ($ring_offset + $corner_size)}]
set core_y0 [expr {ceil(($pad_inner + $core_margin) / $row_height) * $row_height}]
set core_height [expr {floor(($die_height - 2 * $core_y0) / $row_height) * $row_height}]

# Core width
# The core is as wide as the larger of two widths: the one that gives 52% of
# the area left by the macros and their halos to the cells, and the narrowest
# one that holds two 1024x32 macros side by side with a vertical routing strip
# on each side and a double halo between them.
set target_utilization 0.52
set data_master [master_named RM_IHPSG13_1P_1024x32_c2_bm_bist]
set data_width [um [$data_master getWidth]]
set fit_width [expr {2 * $data_width + 2 * $routing_strip + 2 * $macro_halo}]

set macro_area 0.0
set cell_area 0.0
set scan_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $width * $height}]
    incr cell_count
    # Scan replacement will swap each flop for its twin (sg13g2_sdfrbpq_1 for sg13g2_dfrbpq_1)
    set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {$twin ne "NULL" && $twin ne $master} {
      set scan_area [expr {$scan_area + [um [$twin getWidth]] * $height - $width * $height}]
    }
  }
}
set scan_cell_area [expr {$cell_area + $scan_area}]
set utilization_width [expr {($scan_cell_area / $target_utilization + $macro_area) / $core_height}]
set core_width [expr {ceil(max($fit_width, $utilization_width) / $site_width) * $site_width}]
set core_x0 [expr {ceil(($pad_inner + $core_margin) / $track_x) * $track_x}]
set die_width [expr {ceil($core_x0 + $core_width + $pad_inner + $core_margin)}]
set die_height [expr {ceil($die_height)}]

set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * $scan_cell_area / ($core_area - $macro_area)}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um (aspect %.2f)" \
  $die_width $die_height $core_width $core_height [expr {$core_height / $core_width}]]
puts [format "floorplan: fit width %.2f um, 52%% width %.2f um" $fit_width $utilization_width]
puts [format "floorplan: %d cells, %.0f um2, %.0f um2 with scan flops, macros with halos %.0f um2" \
  $cell_count $cell_area $scan_cell_area $macro_area]
puts [format "floorplan: starting utilization %.1f%%" $utilization]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]] \
  -site CoreSite

# Tracks
# Metal1 to Metal5 follow the cell grid (0.48 um sites, 0.42 um pin rows).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad ring
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $ring_offset

# West and east pads are packed from the south corner up. North and south pads
# are spread evenly, with their supply gaps kept.
foreach edge {west east north south} {
  set row IO_[string toupper $edge]
  set pads $edge_pads($edge)
  set start [expr {$ring_offset + $corner_size}]
  if {$edge in {north south}} {
    set edge_span [expr {$die_width - 2 * $start}]
    set spare [expr {$edge_span - [edge_length $pads $pad_width $supply_gap]}]
    set spacing [expr {floor($spare / ([llength $pads] + 1))}]
  } else {
    set spacing 0.0
  }
  set position [expr {$start + $spacing}]
  foreach pad $pads {
    lassign $pad name kind
    if {$kind eq "supply"} {
      set position [expr {$position + $supply_gap}]
    }
    place_pad -row $row -location $position $name
    set position [expr {$position + $pad_width + $spacing}]
    if {$kind eq "supply"} {
      set position [expr {$position + $supply_gap}]
    }
  }
}

# Pad supplies, corners, fillers and bond pads
# The supply pins get their nets before abutment, so the ring segments join
# VDD, VSS, IOVDD and IOVSS instead of nets of their own.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
global_connect
connect_by_abutment
place_bondpad -bond bondpad_70x70 [get_cells -filter "ref_name =~ sg13g2_IOPad*" *] \
  -offset [list 5.0 [expr {-$bond_size}]]
remove_io_rows

# Chip ports
# Each port is drawn on the Metal2 shape of its pad's pad pin, because signals
# end at Metal5 and the bond pad is on TopMetal2. The pad pin has one outline
# on every layer, so the pin's placed bounding box is that shape.
set metal2 [[$db getTech] findLayer Metal2]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set pad_term ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [$master getName]]} {
      set pad_term $iterm
    }
  }
  if {$pad_term eq ""} {
    continue
  }
  set outline [[$pad_term getMTerm] getBBox]
  set on_metal2 0
  foreach mpin [[$pad_term getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $metal2} {
        continue
      }
      if {[$box xMin] != [$outline xMin] || [$box yMin] != [$outline yMin] ||
          [$box xMax] != [$outline xMax] || [$box yMax] != [$outline yMax]} {
        error "pad pin of [$master getName] differs between layers"
      }
      set on_metal2 1
    }
  }
  if {!$on_metal2} {
    error "pad pin of [$master getName] has no Metal2 shape"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set placed [$pad_term getBBox]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $metal2 [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]
  $bpin setPlacementStatus FIRM
}
foreach port [get_ports *] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pad"
  }
}

# Tie cells
# Each REVISION bit keeps its own tie-high and tie-low, one of them unused,
# so that metal alone can move the bit. repair_tie_fanout would replace
# them by one tie a load and drop the unused one.
set revision_ties 0
foreach inst [$block getInsts] {
  if {[string match {*g_revision*u_high} [$inst getName]] || [string match {*g_revision*u_low} [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr revision_ties
  }
}
if {$revision_ties != 16} {
  error "floorplan: $revision_ties REVISION tie cells, 16 expected"
}
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]

write_db $::env(FLOW_OUTPUT)
