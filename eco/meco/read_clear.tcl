# MAP_ERRORS read-and-clear and REVISION 0x01 on the frozen routed chip, with spare cells and wires only

source flow/scripts/setup.tcl
set ::clock_tree_built 1
load_stage_db
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set work $::env(ECO_OUT)
set reports $::env(FLOW_REPORTS)
set script_dir [file dirname [info script]]
file mkdir $work $reports
write_def $work/6_0_meco_start.def

# Every cell with its master, place and orientation, fill included
proc cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set frozen_cells [cell_snapshot $block]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "read_clear: net $name is not in the frozen chip"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "read_clear: instance $name is not in the frozen chip"
  }
  return $inst
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "read_clear: net [$net getName] has no driver"
  }
  return [$driver getInst]
}

proc is_single_input {inst} {
  return [regexp {^sg13g2_(inv|buf)_[0-9]+$} [[$inst getMaster] getName]]
}

# Pin shapes in chip coordinates, one {layer x0 y0 x1 y1} a shape
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] origin_x origin_y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "read_clear: [$inst getName] has orientation $orient"
  }
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      lappend boxes [list [[$box getTechLayer] getName] [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] \
        [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]]
    }
  }
  return $boxes
}

# Change bookkeeping
set routed_nets {}
set cut_requests [dict create]
set used_spares {}
set change_lines {}

# A net whose pins change is routed again in full, unless it is a tie net,
# which only loses the branch to the freed pin.
proc mark_routed {net} {
  if {[lsearch -exact $::routed_nets $net] < 0} {
    lappend ::routed_nets $net
  }
}

proc is_tie_net {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [regexp {^sg13g2_tie(hi|lo)$} [[[$driver getInst] getMaster] getName]]}]
}

# Spare cells and their tie nets are marked do-not-touch, so the mark is
# lifted for the change and set again after it.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marked [list]
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {$old ne "NULL"} {
    if {[is_tie_net $old]} {
      dict lappend ::cut_requests [$old getName] [pin_boxes $iterm]
    } else {
      mark_routed $old
    }
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
  mark_routed $net
  lappend ::change_lines "[pin_name $iterm]: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

# Frozen anchors
# The map errors gate enable is a NAND of the inverted write decode and
# the inverted error event. The write decode (write_valid and address
# 0x38) is the first gate behind the inverter and buffers on the side
# that does not come from the map_error register.
set gate [find_inst u_core.u_regs.u_map_errors_gate.u_cell]
set enable_net [[$gate findITerm GATE] getNet]
set enable_driver [driver_inst $enable_net]
set event_net [find_net u_core.map_error]
set write_side ""
foreach iterm [$enable_driver getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set net [$iterm getNet]
  set source [driver_inst $net]
  if {[is_single_input $source] && [[[$source findITerm A] getNet] getName] eq [$event_net getName]} {
    continue
  }
  set write_side $net
}
if {[[$enable_driver getMaster] getName] ne "sg13g2_nand2_1" || $write_side eq ""} {
  error "read_clear: the map errors gate enable is not the expected NAND of the write decode and the event"
}
set inversions 0
set write_decode $write_side
while {[is_single_input [driver_inst $write_decode]]} {
  set stage [driver_inst $write_decode]
  if {[string match sg13g2_inv_* [[$stage getMaster] getName]]} {
    incr inversions
  }
  set write_decode [[$stage findITerm A] getNet]
}
if {$inversions % 2 != 1} {
  error "read_clear: the write decode [$write_decode getName] is not active high at the gate enable"
}
puts "read_clear: write decode [$write_decode getName] from [[driver_inst $write_decode] getName]"

# Read decode of 0x38
# Synthesis made the decode once for the read mux (net _03715_, a NOR2)
# with a fanout tree of buffers under it, and inverted copies of it.
set read_decode_root [find_net _03715_]
set decode_nets [list $read_decode_root]
set inverted_decode_nets {}
for {set index 0} {$index < [llength $decode_nets]} {incr index} {
  foreach iterm [loads [lindex $decode_nets $index]] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend decode_nets [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      lappend inverted_decode_nets [[$inst findITerm Y] getNet]
    }
  }
}

# Its fan-in must start on the read address register alone.
set frontier [list $read_decode_root]
set seen [dict create]
while {[llength $frontier] > 0} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  set inst [driver_inst $net]
  if {[dict exists $seen [$inst getName]]} {
    continue
  }
  dict set seen [$inst getName] 1
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    if {![string match {u_core.u_regs.read_address*} [$inst getName]]} {
      error "read_clear: [$read_decode_root getName] depends on [$inst getName]"
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend frontier [$iterm getNet]
    }
  }
}

# Candidate taps
# read_valid also reaches the response gate through a delay cell of the
# hold repair, and the write decode can be split ahead of or behind its
# fanout buffer. A net that takes a load or loses its driver is routed
# again in full, so each signal is taken from the candidate whose wires
# reach the lowest metal, and then from the one nearest the spare cells.
set read_valid [find_net u_core.u_regs.read_valid]
set valid_nets [list $read_valid]
foreach iterm [loads $read_valid] {
  set inst [$iterm getInst]
  if {[regexp {^sg13g2_(buf_[0-9]+|dlygate.*)$} [[$inst getMaster] getName]]} {
    lappend valid_nets [[$inst findITerm X] getNet]
  }
}
set split_nets [list $write_decode]
while {[llength [loads [lindex $split_nets end]]] == 1} {
  set inst [[lindex [loads [lindex $split_nets end]] 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    break
  }
  lappend split_nets [[$inst findITerm X] getNet]
}

set candidate_list $work/6_0_meco_candidates.txt
set file [open $candidate_list w]
foreach net [concat $valid_nets $decode_nets $inverted_decode_nets $split_nets] {
  puts $file [$net getName]
}
close $file
exec python3 $script_dir/def_wires.py layers --tech-lef $::env(TECH_LEF) --def $work/6_0_meco_start.def \
  --nets $candidate_list --out $work/6_0_meco_candidate_layers.txt >@ stdout 2>@ stderr
set top_layer [dict create]
set in [open $work/6_0_meco_candidate_layers.txt]
foreach line [split [string trim [read $in]] \n] {
  dict set top_layer [string map {\\ {}} [lindex [regexp -all -inline {\S+} $line] 0]] [lindex [regexp -all -inline {\S+} $line] 1]
}
close $in
proc top_of {net} {
  return [dict get $::top_layer [string map {\\ {}} [$net getName]]]
}
proc lowest {nets} {
  set low [lmap net $nets {expr {[llength [loads $net]] < 8 ? [top_of $net] : 99}}]
  set floor [tcl::mathfunc::min {*}$low]
  set kept {}
  foreach net $nets level $low {
    if {$level == $floor && $level < 99} {
      lappend kept $net
    }
  }
  return $kept
}
set valid_nets [lowest $valid_nets]
set split_nets [lowest $split_nets]
if {[llength $inverted_decode_nets] > 0
    && [top_of [lindex [lowest $inverted_decode_nets] 0]] < [top_of [lindex [lowest $decode_nets] 0]]} {
  set decode_nets [lowest $inverted_decode_nets]
  set decode_inverted 1
} else {
  set decode_nets [lowest $decode_nets]
  set decode_inverted 0
}
if {[llength $valid_nets] == 0 || [llength $decode_nets] == 0 || [llength $split_nets] == 0} {
  error "read_clear: no tap with a free load for read_valid, the read decode or the write decode"
}

set revision_low [find_inst {u_core.u_regs.g_revision\[0\].u_low}]
set revision_high [find_inst {u_core.u_regs.g_revision\[0\].u_high}]
set revision_low_net [[$revision_low findITerm L_LO] getNet]
set revision_high_net [[$revision_high findITerm L_HI] getNet]

# Spare cluster
# The cluster nearest to the candidate taps whose gates for the change
# are all free (inputs on their ties, output open). With the inverted
# decode the clear is a MUX2 that selects the write decode away from
# 0x38 and the write decode or read_valid at it.
set gate_names [expr {$decode_inverted ? {or2 mux2} : {and2 or2}}]
proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set anchors [lmap net [concat $valid_nets $decode_nets $split_nets] {$net getFirstOutput}]
set anchor_x 0
set anchor_y 0
foreach iterm $anchors {
  lassign [centre $iterm] x y
  set anchor_x [expr {$anchor_x + $x / [llength $anchors]}]
  set anchor_y [expr {$anchor_y + $y / [llength $anchors]}]
}
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}
set cluster ""
set best 1e30
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_tielo0$} [$inst getName] -> prefix]} {
    continue
  }
  set free 1
  foreach name $gate_names {
    set gate [$block findInst ${prefix}_$name]
    if {$gate eq "NULL" || ![spare_free $gate]} {
      set free 0
    }
  }
  lassign [centre [[$block findInst ${prefix}_[lindex $gate_names 1]] findITerm X]] x y
  set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
  if {$free && $distance < $best} {
    set best $distance
    set cluster $prefix
  }
}
if {$cluster eq ""} {
  error "read_clear: no spare cluster with a free [join $gate_names { and }]"
}
puts [format "read_clear: cluster %s, %.1f um from the centre of the taps" $cluster [expr {$best / 1000.0}]]

proc nearest {nets iterm} {
  lassign [centre $iterm] x0 y0
  set best 1e30
  foreach net $nets {
    lassign [centre [$net getFirstOutput]] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  return $nearest
}
set spare_or [find_inst ${cluster}_or2]
set output_gate [find_inst ${cluster}_[lindex $gate_names 1]]
set valid_tap [nearest $valid_nets [$spare_or findITerm A]]
set decode_tap [nearest $decode_nets [$output_gate findITerm X]]
set split_net [nearest $split_nets [$output_gate findITerm X]]
foreach net [list $valid_tap $decode_tap $split_net] {
  puts "read_clear: tap [$net getName], wires up to metal [top_of $net]"
}

# Netlist change
# The write decode driver moves to a net of its own, and the spare output
# gate drives the split net, which keeps its loads: the gate enable
# (through its inverter) and the clear mux of the 16 counter bits.
set write_map_errors [odb::dbNet_create $block u_core.u_regs.write_map_errors]
set made_nets [list [$write_map_errors getName]]
reconnect [$split_net getFirstOutput] $write_map_errors
if {$decode_inverted} {
  set spare_mux $output_gate
  set write_or_read [odb::dbNet_create $block u_core.u_regs.write_or_read_valid]
  lappend made_nets [$write_or_read getName]
  reconnect [$spare_or findITerm A] $write_map_errors
  reconnect [$spare_or findITerm B] $valid_tap
  reconnect [$spare_or findITerm X] $write_or_read
  reconnect [$spare_mux findITerm S] $decode_tap
  reconnect [$spare_mux findITerm A0] $write_or_read
  reconnect [$spare_mux findITerm A1] $write_map_errors
  reconnect [$spare_mux findITerm X] $split_net
  set valid_pin [$spare_or findITerm B]
  set inner_net $write_or_read
} else {
  set spare_and [find_inst ${cluster}_and2]
  set read_map_errors [odb::dbNet_create $block u_core.u_regs.read_map_errors]
  lappend made_nets [$read_map_errors getName]
  reconnect [$spare_and findITerm A] $valid_tap
  reconnect [$spare_and findITerm B] $decode_tap
  reconnect [$spare_and findITerm X] $read_map_errors
  reconnect [$spare_or findITerm A] $write_map_errors
  reconnect [$spare_or findITerm B] $read_map_errors
  reconnect [$spare_or findITerm X] $split_net
  set valid_pin [$spare_and findITerm A]
  set inner_net $read_map_errors
}
set used_spares [lmap name $gate_names {expr {"${cluster}_$name"}}]

# REVISION bit 0 from its tie-low to its tie-high
foreach iterm [loads $revision_low_net] {
  reconnect $iterm $revision_high_net
}

foreach net $routed_nets {
  set fanout [llength [loads $net]]
  if {$fanout > 8} {
    error "read_clear: [$net getName] has $fanout loads"
  }
}
foreach line $change_lines {
  puts "read_clear: $line"
}

# Wires into the database
proc encode_wires {file_name} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set in [open $file_name]
  set encoder [odb::dbWireEncoder]
  foreach line [split [read $in] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      net {
        set net [find_net [lindex $words 1]]
        set marked [$net isDoNotTouch]
        $net setDoNotTouch 0
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        set started 0
      }
      path {
        if {!$started} {
          $encoder begin [odb::dbWire_create $net]
          set started 1
        }
        $encoder newPath [$tech findLayer [lindex $words 1]] ROUTED
      }
      point {
        $encoder addPoint {*}[lrange $words 1 end]
      }
      via {
        set name [lindex $words 1]
        set via [$tech findVia $name]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $name]
          if {$via eq "NULL"} {
            error "read_clear: via $name is in neither the technology nor the block"
          }
          $encoder addVia $via
        }
      }
      rect {
        $encoder addRect {*}[lrange $words 1 end]
      }
      end {
        if {$started} {
          $encoder end
        }
        $net setDoNotTouch $marked
      }
    }
  }
  close $in
}

# Scratch route of the changed nets
# The router also moves the wires of nets it was not asked to route, so
# the changed nets are routed in a session of its own, read from the DEF,
# where every other net is special wiring that it leaves alone. Their new
# wires are then encoded into this database. The tie nets of the taken
# spare inputs keep their wires less the branch to the freed pin.
proc route_changes {tag} {
  set work $::work
  set reports $::reports
  set script_dir $::script_dir
  set patched_def $work/${tag}_patched.def
  set route_list $work/${tag}_routed_nets.txt
  set cut_list $work/${tag}_cuts.txt
  set file [open $route_list w]
  foreach net $::routed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $file [$net getName]
  }
  close $file
  set file [open $cut_list w]
  dict for {name removed} $::cut_requests {
    puts $file "cut $name"
    foreach boxes $removed {
      foreach box $boxes {
        puts $file "removed $box"
      }
    }
    foreach iterm [[find_net $name] getITerms] {
      foreach box [pin_boxes $iterm] {
        puts $file "kept $box"
      }
    }
  }
  close $file
  write_def $patched_def

  # The tie nets are first held as they are cut. One whose wire still
  # crosses the freed pin is routed again in full, whether the cut finds it
  # or the router's markers name it, and so is a held net that a marker
  # pairs with a changed one.
  set scratch_def $work/${tag}_scratch.def
  set routed_def $work/${tag}_routed.def
  set drc $reports/${tag}_route_drc.rpt
  set reroute_list $work/${tag}_reroute_nets.txt
  set reroute {}
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    set file [open $reroute_list w]
    puts $file [join $reroute \n]
    close $file
    exec python3 $script_dir/def_wires.py held --tech-lef $::env(TECH_LEF) --patched $patched_def \
      --route $route_list --cuts $cut_list --reroute $reroute_list --scratch $scratch_def \
      --cut-wires $work/${tag}_cut_wires.txt --cut-report $reports/${tag}_cuts.txt >@ stdout 2>@ stderr
    exec env SCRATCH_DEF=$scratch_def SCRATCH_OUT=$routed_def SCRATCH_DRC=$drc \
      openroad -no_init -no_splash -threads $::threads -exit \
      $script_dir/route_changed.tcl >@ stdout 2>@ stderr
    set blocking {}
    set in [open $reports/${tag}_cuts.txt]
    foreach {match name} [regexp -all -line -inline {^reroute (\S+):} [read $in]] {
      if {$name ni $reroute} {
        lappend reroute $name
      }
    }
    close $in
    set in [open $drc]
    set markers "[string map {\n { } \t { }} [read $in]] "
    close $in
    # The report escapes a bus bit as the database names it (revision\[0\]),
    # so names are compared with their escapes taken off on both sides.
    set changed [lmap net $::routed_nets {string map {\\ {}} [$net getName]}]
    foreach {match first second} [regexp -all -inline {srcs: net:(\S+) net:(\S+)} $markers] {
      foreach {held other} [list $first $second $second $first] {
        if {[string map {\\ {}} $held] ni $changed && $held ni $reroute
            && ([string map {\\ {}} $other] in $changed || [dict exists $::cut_requests $held])} {
          lappend blocking $held
        }
      }
    }
    foreach name [dict keys $::cut_requests] {
      if {$name ni $reroute && ([string first "net:$name " $markers] >= 0
          || [string first "net:[string map {\\ {}} $name] " $markers] >= 0)} {
        lappend blocking $name
      }
    }
    if {[llength $blocking] == 0 || $attempt == 2} {
      break
    }
    lappend reroute {*}[lsort -unique $blocking]
    puts "read_clear: held nets given to the router: $reroute"
  }
  if {[regexp -all {violation type} $markers] > 0} {
    error "read_clear: the route of $tag left router markers ($drc)"
  }

  set taken_list $work/${tag}_taken_nets.txt
  set file [open $taken_list w]
  puts $file [join [concat [lmap net $::routed_nets {$net getName}] $reroute] \n]
  close $file
  set new_wires $work/${tag}_new_wires.txt
  exec python3 $script_dir/def_wires.py routed --tech-lef $::env(TECH_LEF) --routed $routed_def \
    --route $taken_list --wires $new_wires >@ stdout 2>@ stderr
  encode_wires $work/${tag}_cut_wires.txt
  encode_wires $new_wires
  lappend ::rerouted_ties {*}$reroute

  lappend ::all_routed {*}[lmap net $::routed_nets {$net getName}]
  foreach name $reroute {
    if {![dict exists $::cut_requests $name]} {
      lappend ::all_routed $name
    }
  }
  lappend ::all_cut {*}[dict keys $::cut_requests]
  set ::routed_nets {}
  set ::cut_requests [dict create]
}

set threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 2}]
set all_routed {}
set all_cut {}
set rerouted_ties {}
route_changes 6_1_meco


# Held wiring
# Every net outside the change must keep exactly its wires and vias.
proc compare_wiring {tag} {
  set allowed $::work/${tag}_allowed_nets.txt
  set file [open $allowed w]
  puts $file [join [concat $::all_routed $::all_cut] \n]
  close $file
  set pins $::work/${tag}_pins.txt
  set file [open $pins w]
  foreach name [lsort -unique [concat $::all_routed $::all_cut]] {
    foreach iterm [[find_net $name] getITerms] {
      foreach box [pin_boxes $iterm] {
        puts $file $box
      }
    }
  }
  close $file
  write_def $::work/${tag}.def
  exec python3 $::script_dir/def_wires.py compare --tech-lef $::env(TECH_LEF) \
    --before $::work/6_0_meco_start.def --after $::work/${tag}.def \
    --allowed $allowed --pins $pins --report $::reports/${tag}_wiring.txt >@ stdout 2>@ stderr
}

# Extracted timing
# The database is extracted in a session of its own, as in the frozen
# post-route stage, and each mode and corner is then timed in a session
# with that corner alone.
proc time_changes {tag nets} {
  set db $::work/${tag}.odb
  set spef $::work/${tag}.spef
  write_db $db
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit flow/scripts/extract.tcl >@ stdout 2>@ stderr
  set lines {}
  foreach mode {func shift} {
    set sdc [expr {$mode eq "func" ? $::env(FLOW_SDC) : $::env(SHIFT_SDC)}]
    foreach corner {slow fast} {
      set out $::reports/${tag}_${mode}_${corner}.txt
      exec env TIMING_DB=$db TIMING_SPEF=$spef TIMING_SDC=$sdc TIMING_MODE=$mode TIMING_CORNER=$corner \
        TIMING_NETS=$nets TIMING_OUT=$out TIMING_PATHS=$::reports/${tag}_${mode}_${corner}_paths.rpt \
        TIMING_CHECKS=$::reports/${tag}_${mode}_${corner}_checks.rpt SIGNOFF_MODE=$mode \
        openroad -no_init -no_splash -exit $::script_dir/timing.tcl >@ stdout 2>@ stderr
      set in [open $out]
      lappend lines {*}[split [string trim [read $in]] \n]
      close $in
    }
  }
  file delete $db
  return $lines
}

# Antenna ratio of the changed nets, by the router's own check
proc antenna_nets {nets} {
  set failing {}
  foreach name $nets {
    set net [find_net $name]
    if {[$net getWire] ne "NULL" && [check_antennas -net $name] > 0} {
      lappend failing $name
    }
  }
  return $failing
}

proc hold_slack {lines name} {
  set worst 1e30
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lrange $words 2 3] eq {hold through} && [lindex $words 4] eq "$name:"} {
      set worst [expr {min($worst, [lindex $words 5])}]
    }
  }
  return $worst
}

set timed_nets [lmap net [list $write_map_errors $inner_net $split_net $revision_high_net] {$net getName}]
compare_wiring 6_2_meco_routed
set timing [time_changes 6_3_meco_extracted $timed_nets]
set antennas [antenna_nets [concat $all_routed $all_cut]]
foreach line $timing {
  puts "read_clear: $line"
}
puts "read_clear: nets over the antenna ratio: [llength $antennas] $antennas"

# Repairs with the cluster's own spares
# A hold miss on the new path from read_valid takes the cluster's delay
# cell ahead of its spare input, and a net over the antenna ratio takes
# one of its diodes. Both need only a second scratch route.
set hold_margin 0.05
set repairs {}
if {[hold_slack $timing [$inner_net getName]] < $hold_margin} {
  set delay [find_inst ${cluster}_delay]
  if {![spare_free $delay]} {
    error "read_clear: the delay cell of $cluster is taken"
  }
  set delayed [odb::dbNet_create $block u_core.u_regs.read_valid_delayed]
  lappend made_nets [$delayed getName]
  reconnect [$delay findITerm A] $valid_tap
  reconnect $valid_pin $delayed
  reconnect [$delay findITerm X] $delayed
  lappend used_spares [$delay getName]
  lappend timed_nets [$delayed getName]
  lappend repairs "hold: [$delay getName] between [$valid_tap getName] and [pin_name $valid_pin]"
}
set diodes [list [find_inst ${cluster}_diode0] [find_inst ${cluster}_diode1]]
foreach name $antennas {
  if {[llength $diodes] == 0} {
    error "read_clear: no spare diode left for $name"
  }
  set diodes [lassign $diodes diode]
  reconnect [$diode findITerm A] [find_net $name]
  lappend used_spares [$diode getName]
  lappend repairs "antenna: [$diode getName] on $name"
}
foreach line $repairs {
  puts "read_clear: $line"
}
if {[llength $repairs] > 0} {
  route_changes 6_4_meco
  compare_wiring 6_5_meco_repaired
  set timing [time_changes 6_6_meco_extracted $timed_nets]
  set antennas [antenna_nets [concat $all_routed $all_cut]]
  foreach line $timing {
    puts "read_clear: $line"
  }
  puts "read_clear: nets over the antenna ratio: [llength $antennas] $antennas"
}

# Cells against the frozen chip
set moved 0
set resized 0
set now [cell_snapshot $block]
dict for {name was} $frozen_cells {
  if {![dict exists $now $name]} {
    error "read_clear: $name was removed"
  }
  set is [dict get $now $name]
  incr resized [expr {[lindex $is 0] ne [lindex $was 0]}]
  incr moved [expr {[lrange $is 1 2] ne [lrange $was 1 2]}]
}
set added [expr {[dict size $now] - [dict size $frozen_cells]}]
if {$added != 0 || $moved != 0 || $resized != 0} {
  error "read_clear: $added cells added, $moved moved, $resized resized"
}

# Views
set final [string map {.odb.partial ""} $::env(FLOW_OUTPUT)]
write_db $::env(FLOW_OUTPUT)
write_def $final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final.v

# Record of the change
set markers 0
foreach drc [lsort [glob -nocomplain $reports/6_*_route_drc.rpt]] {
  set in [open $drc]
  incr markers [regexp -all -line {^violation type} [read $in]]
  close $in
}
set wiring [lindex [lsort [glob $reports/6_*_meco_*_wiring.txt]] end]
set in [open $wiring]
set layer_lines [regexp -all -line -inline {^(?:nets with changed wiring|shapes added and removed|Via1 landings).*$} [read $in]]
close $in
set record [open $reports/6_meco_change.txt w]
puts $record "cells: [dict size $frozen_cells] frozen, 0 added, 0 removed, 0 moved, 0 resized"
puts $record "spare cells used: [join $used_spares {, }]"
puts $record "pin changes:"
foreach line $change_lines {
  puts $record "  $line"
}
puts $record "nets made: [join $made_nets {, }]"
puts $record "nets routed again: [join [lsort -unique $all_routed] {, }]"
puts $record "tie nets cut: [join [lsort -unique $all_cut] {, }]"
puts $record "held nets given to the router in full: [expr {[llength $rerouted_ties] ? [join $rerouted_ties {, }] : {none}}]"
foreach cuts [lsort [glob $reports/6_*_meco_cuts.txt]] {
  set in [open $cuts]
  foreach line [split [string trim [read $in]] \n] {
    puts $record "  $line"
  }
  close $in
}
puts $record "repairs: [expr {[llength $repairs] ? [join $repairs {; }] : {none}}]"
foreach line $layer_lines {
  puts $record "wiring: $line"
}
puts $record "router markers: $markers, nets over the antenna ratio: [llength $antennas]"
foreach line $timing {
  puts $record "timing: $line"
}
close $record
puts "read_clear: [llength $used_spares] spare cells used, $markers router markers, [llength $antennas] antenna nets"
