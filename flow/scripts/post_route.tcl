# Hold repair on extracted wires, with a detailed route of the touched nets

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage_db
set_propagated_clock [all_clocks]

set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Parasitics of the routed wires
# Extraction drops the router's patches at the macro pins, and the router
# then rejects those wires (DRT-1010), so the wires are extracted in a
# session of their own, from a database on disk, and read back as SPEF.
# Placement estimates are set up first, so that a net that the repair makes
# or changes gets an estimate of its wire; without them the new nets counted
# no wire at all (EST-0027), and in run r11 one-drive buffers were put on
# 800 um nets to the copy 1 macros (slew 3.27 ns at slow).
set spef_base [string map {.odb.partial ""} $::env(FLOW_OUTPUT)]
proc read_extracted {db spef} {
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit [file join $::script_dir extract.tcl] >@ stdout 2>@ stderr
  estimate_parasitics -placement
  read_spef $spef
}
set ::script_dir [file dirname [info script]]
source [file join $::script_dir tie_cut.tcl]
source [file join $::script_dir tie_keepouts.tcl]

# Slew and load as sign-off will read them
# Sign-off reads the slow corner with 1.12 times the nominal capacitance of
# this extraction. The repair commands judge slew and load on placement
# estimates, and in run r12 they left 4 macro inputs over their slew limit
# and 9 register outputs over 300 fF on wires that detour round the macros,
# and one register clock pin at 150.2 ps against 150 ps at typ. The wires
# are therefore scaled by 1.15 in a copy of the SPEF, the timer's own
# report is read on that copy in a session of its own
# (flow/scripts/electrical.tcl), and the changes that it lists are made in
# the next round: a driver one drive step up, a buffer at a macro input
# whose driver is the largest, or a clock buffer at the centre of a leaf
# net's registers. 0.165 ns at slow on the scaled wires is taken for the
# 150 ps clock slew limit at typ: the pin at 150.2 ps read 0.198 ns there.
# The egress outputs are timed on the same copy, at slow alone, by
# flow/scripts/egress_setup.tcl, which sizes up a buffer on any output
# path within 0.03 ns of its setup limit.
proc electrical_changes {db spef} {
  set scaled [string map {.spef .scaled.spef} $spef]
  set changes_file [string map {.spef .electrical.txt} $spef]
  exec python3 [file join $::script_dir scale_spef.py] 1.15 $spef $scaled >@ stdout 2>@ stderr
  exec env ELEC_DB=$db ELEC_SPEF=$scaled ELEC_OUT=$changes_file ELEC_CLOCK_SLEW=0.165 \
    openroad -no_init -no_splash -exit [file join $::script_dir electrical.tcl] >@ stdout 2>@ stderr
  set egress_file [string map {.spef .egress.txt} $spef]
  exec env EGRESS_DB=$db EGRESS_SPEF=$scaled EGRESS_OUT=$egress_file \
    openroad -no_init -no_splash -exit [file join $::script_dir egress_setup.tcl] >@ stdout 2>@ stderr
  set changes {}
  foreach file [list $changes_file $egress_file] {
    set in [open $file]
    foreach line [split [read $in] \n] {
      if {[string trim $line] ne ""} {
        lappend changes $line
      }
    }
    close $in
  }
  file delete $scaled
  return $changes
}

# CCLK arrival window
# In run r13 the latency balance at the tree's gate inputs, judged on
# placement estimates, left a CCLK register skew of 0.793 ns at slow and
# 0.478 ns at fast on the extracted wires. The copy 3 capture subtree came
# out 0.28 ns earlier than the estimate said, because the platform's clock
# wire resistance is that of Metal2 and the long clock wires run on Metal4
# and Metal5. flow/scripts/clock_balance.tcl reads the extracted wires one
# corner a session and lists the buffers that the early subtrees and leaves
# need to reach the window below the latest subtree.
proc balance_changes {db spef} {
  set changes_file [string map {.spef .balance.txt} $spef]
  exec env BALANCE_DB=$db BALANCE_SPEF=$spef BALANCE_OUT=$changes_file \
    openroad -no_init -no_splash -exit [file join $::script_dir clock_balance.tcl] >@ stdout 2>@ stderr
  set in [open $changes_file]
  set changes {}
  foreach line [split [read $in] \n] {
    if {[string trim $line] ne ""} {
      lappend changes $line
    }
  }
  close $in
  return $changes
}

# Scan shift hold
# The functional SDC leaves scan_en free, so most shift hops are repaired in
# func mode, but a hop whose two ends are on different functional clocks is
# timed on one pad only in shift mode. In run r15 the window step delayed
# the CCLK leaf of u_retire_sync.capture by two buffers (0.104 ns at fast),
# and its hop from u_egress.retire_toggle (an ICLK register) was left at
# +0.004 ns in shift mode, which no func round read. Each extraction is
# therefore also timed with the shift SDC in a session of its own, and a
# shift endpoint under the func hold margin gets a delay cell at its pin.
set ::shift_margin 0.05
proc shift_hold {db spef} {
  set report [string map {.spef .shift.txt} $spef]
  exec env SHIFT_DB=$db SHIFT_SPEF=$spef SHIFT_MISSES=$report SHIFT_MARGIN=$::shift_margin \
    openroad -no_init -no_splash -exit [file join $::script_dir shift_misses.tcl] >@ stdout 2>@ stderr
  set endpoints [dict create]
  set worst [dict create]
  set in [open $report]
  foreach line [split [string trim [read $in]] \n] {
    lassign [regexp -all -inline {\S+} $line] kind corner slack endpoint
    if {$kind eq "worst"} {
      dict set worst $corner $slack
    } elseif {$kind eq "miss" && (![dict exists $endpoints $endpoint] || [dict get $endpoints $endpoint] > $slack)} {
      dict set endpoints $endpoint $slack
    }
  }
  close $in
  if {[dict size $worst] != 2} {
    error "post_route: shift mode hold was not read at both corners ($report)"
  }
  return [list $endpoints $worst]
}

# Func slack of the worst path to a pin, or an empty string if none is timed
proc pin_slack {pin delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Shift endpoints that can take a delay cell: func mode holds them above the
# margin, and their func setup slack is above 1.0 ns (the cell adds about
# 0.6 ns at slow). Endpoints under the margin in both modes are left to
# repair_timing, which sees them in func mode.
proc shift_actionable {endpoints} {
  set actionable [dict create]
  dict for {name slack} $endpoints {
    set pin [sta::find_pin $name]
    if {$pin in {"" NULL}} {
      error "post_route: shift mode endpoint $name is not in the database"
    }
    set func_hold [pin_slack $pin min]
    set func_setup [pin_slack $pin max]
    if {($func_hold ne "" && $func_hold < $::shift_margin) || ($func_setup ne "" && $func_setup < 1.0)} {
      puts [format "post_route: shift endpoint %s (%.3f ns) left, func hold %s, setup %s" \
        $name $slack $func_hold $func_setup]
      continue
    }
    dict set actionable $name $slack
  }
  return $actionable
}

proc repair_shift_hold {round endpoints} {
  set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0]
  dict for {name slack} $endpoints {
    set tag [incr ::hold_delay_count]
    insert_buffer -buffer_cell $delay_cell -load_pins [sta::find_pin $name] \
      -buffer_name hold_shift_$tag -net_name hold_shift_net_$tag
    puts [format "post_route: round %d, shift endpoint %s (%.3f ns) given a delay cell" $round $name $slack]
  }
}

# Nets and drivers that the changes name, marked do-not-touch
proc held_for_changes {changes} {
  set block [ord::get_db_block]
  set held {}
  foreach change $changes {
    set kind [lindex $change 0]
    set inst NULL
    if {$kind eq "resize"} {
      set inst [$block findInst [lindex $change 1]]
    } elseif {$kind eq "buffer"} {
      set pin_name [lindex $change 1]
      set slash [string last / $pin_name]
      set macro [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      set net [[$macro findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      if {[$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
      }
    }
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    $inst setDoNotTouch 1
    lappend held $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
  }
  return $held
}

proc release_held {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

proc apply_electrical_changes {changes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach change $changes {
    set kind [lindex $change 0]
    if {$kind eq "resize"} {
      lassign $change kind name master_name why
      set inst [$block findInst $name]
      set master [[ord::get_db] findMaster $master_name]
      if {$inst eq "NULL" || $master eq "NULL"} {
        error "post_route: cannot resize $name to $master_name"
      }
      $inst swapMaster $master
    } elseif {$kind eq "buffer"} {
      lassign $change kind pin_name why
      set pin [sta::find_pin $pin_name]
      set slash [string last / $pin_name]
      set iterm [[$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] findITerm [string range $pin_name [expr {$slash + 1}] end]]
      lassign [$iterm getAvgXY] found x y
      set tag [incr ::electrical_count]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name electrical_buf_$tag -net_name electrical_net_$tag
    } elseif {$kind eq "clock"} {
      lassign $change kind net_name why
      set net [$block findNet $net_name]
      # The buffer goes beside the slow sink and takes the loads within
      # 150 um of it. In the trial of the spare-cell floorplan the tree
      # builder hung u_copy2.capture_byte[1] and a leaf buffer on a trunk
      # net 770 um away from them; a buffer at the centre of all the net's
      # loads stayed near the trunk, the slew at the sink stayed at 0.41 to
      # 0.49 ns, and each round put one more buf_16 ahead of the same
      # loads, so that the latest CCLK leaf, and with it the arrival
      # window, moved about 0.1 ns later every round.
      regexp {at (\S+),} $why -> slow_pin
      set slash [string last / $slow_pin]
      set slow_name [string range $slow_pin 0 [expr {$slash - 1}]]
      set slow_inst [$block findInst $slow_name]
      if {$slow_inst eq "NULL"} {
        set slow_inst [$block findInst [string map {\\ {}} $slow_name]]
      }
      if {$slow_inst eq "NULL"} {
        error "post_route: clock change without its sink: $change"
      }
      lassign [[$slow_inst findITerm [string range $slow_pin [expr {$slash + 1}] end]] getAvgXY] found slow_x slow_y
      set radius [expr {150.0 * $dbu}]
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $slow_x) + abs($y - $slow_y) > $radius} {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set count [llength $pins]
      set tag [incr ::electrical_count]
      set made [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
        -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
        -buffer_name electrical_clock_buf_$tag -net_name electrical_clock_net_$tag]
      [[[$block findInst [get_full_name $made]] findITerm X] getNet] setSigType CLOCK
    } elseif {$kind eq "delay"} {
      lassign $change kind pin_name count why
      set slash [string last / $pin_name]
      set iterm [[$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] findITerm [string range $pin_name [expr {$slash + 1}] end]]
      lassign [$iterm getAvgXY] found x y
      for {set step 0} {$step < $count} {incr step} {
        set tag [incr ::electrical_count]
        set made [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [sta::find_pin $pin_name] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clkbuf_window_$tag -net_name clknet_window_$tag]
        [[[$block findInst [get_full_name $made]] findITerm X] getNet] setSigType CLOCK
      }
    } else {
      error "post_route: unknown change $change"
    }
    puts "post_route: $change"
  }
}

# Pins of every net, with their cells, so that a resized or moved driver
# also marks its nets
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Hold endpoints that miss at either corner, OCLK left to the window check
proc hold_misses {} {
  set count 0
  set worst 1e30
  set_false_path -to [get_clocks OCLK]
  foreach corner {slow fast} {
    set first [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0]
    set worst [expr {min($worst, [get_property $first slack])}]
    incr count [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0]]
  }
  unset_path_exceptions -to [get_clocks OCLK]
  return [list $count $worst]
}

# A repair round
# Each round repairs slew, capacitance and fanout, makes the electrical
# changes that the last extraction called for, then repairs hold. Cells that the round does not add or
# resize are locked while the new cells are legalized, so only the new and
# resized cells move and only their nets are routed again. In run r11 the
# legalizer moved every cell by up to 137 um, 3,199 nets were routed again,
# clock nets among them, and the fast hold slack fell from +0.050 ns after
# the repair to -0.091 ns on 128 scan paths.
proc repair_round {round changes shift_endpoints} {
  set block [ord::get_db_block]
  set before [net_pins]
  set placed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }

  # The incremental global route starts ahead of every change, so that it
  # routes the nets that the repair makes. In run r11 the electrical repair
  # ran ahead of it, and three of its new nets were left without wires.
  global_route -start_incremental
  # Sign-off's own extraction read up to 11% more load than this one on
  # long nets driven by small cells, hence the 20% margins. The repair also
  # brings the estimator's state in line with the SPEF just read: without
  # it, the hold repair after a cell change of a later round stopped the
  # stage with EST-0104 (inconsistent parasitics state). The nets and
  # drivers that the electrical changes name are held from it, since it
  # judges them on placement estimates: in a trial on the r12 database it
  # split the nets to copy 1's upper macro again in every round, and each
  # new buffer was over the slew limit on the extracted wires.
  set held [held_for_changes $changes]
  repair_design -slew_margin 20 -cap_margin 20
  release_held $held
  apply_electrical_changes $changes

  # Only hold is repaired here. Setup repair on this database stops with
  # RSZ-0074, because the nets that took antenna diodes after detailed
  # routing no longer match their global routes. The extracted wires change
  # the slews at the macro inputs, whose hold time (up to 1.11 ns at the
  # slow corner) follows the slew. The egress bus is left to the one-corner
  # window check.
  set_false_path -to [get_clocks OCLK]
  repair_timing -hold -hold_margin 0.05 -verbose

  # A fast buffer ahead of a macro input sharpens the slew, which raises the
  # macro's hold time about as much as the buffer adds, so repair_timing
  # leaves these pins short (RSZ-0064). Each one left gets a delay cell of
  # its own, whose slow edge does not raise the hold time.
  set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0]
  for {set pass 0} {$pass < 3} {incr pass} {
    set pins [dict create]
    foreach corner {slow fast} {
      foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
          -endpoint_path_count 1 -slack_max 0.05] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        set slash [string last / $name]
        if {$slash < 0} {
          continue
        }
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
          dict set pins $name $pin
        }
      }
    }
    if {[dict size $pins] == 0} {
      break
    }
    dict for {name pin} $pins {
      set tag [incr ::hold_delay_count]
      insert_buffer -buffer_cell $delay_cell -load_pins $pin \
        -buffer_name hold_macro_$tag -net_name hold_macro_net_${tag}
    }
    puts "post_route: round $round, pass $pass, [dict size $pins] macro inputs given a delay cell"
  }
  repair_shift_hold $round $shift_endpoints
  unset_path_exceptions -to [get_clocks OCLK]
  connect_supplies

  # Unchanged cells are locked while the new ones are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $::env(FLOW_REPORTS)/5_4_post_route_check.rpt

  # Wires of every net whose pins changed or moved are removed, so the
  # router draws them again from the incremental global route.
  set changed 0
  set after [net_pins]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  puts "post_route: round $round, [llength $locked] cells held, $changed nets to route again"
  global_route -end_incremental

  # The route stage's tie keep-outs hold again, so that the ties routed
  # again near a changed cell stay on Metal2 segments of their own (in
  # record run r22, without them, the rounds took 14 of those segments)
  set tie_keepouts [lindex [tie_keepouts_create track] 0]
  set drc_report $::env(FLOW_REPORTS)/5_4_post_route_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1

  # Antennas on the wires routed again, as in the routing stage
  set antenna_report $::env(FLOW_REPORTS)/5_4_post_route_antennas.rpt
  for {set pass 0} {$pass < 3} {incr pass} {
    if {![check_antennas -report_file $antenna_report]} {
      break
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    connect_supplies
    detailed_route -output_drc $drc_report -verbose 1
  }
  tie_keepouts_remove $tie_keepouts
  return $changed
}

# Rounds
# Each round starts from the extracted wires of the last one. The stage
# ends when an extraction shows no hold miss at either corner and no
# electrical or clock change to make, or after five repair rounds, with
# what is left in the stage's report. In run r13 three rounds ended with
# four changes still listed.
set rounds {}
for {set round 0} {$round <= 5} {incr round} {
  if {$round == 0} {
    set round_db $::env(FLOW_INPUT)
  } else {
    set round_db $spef_base.round.odb
    write_db $round_db
  }
  read_extracted $round_db $spef_base.spef
  set changes [concat [electrical_changes $round_db $spef_base.spef] [balance_changes $round_db $spef_base.spef]]
  lassign [shift_hold $round_db $spef_base.spef] shift_endpoints shift_worst
  if {$round > 0} {
    file delete $round_db
  }
  write_stage_summary 5_4_post_route_round$round
  lassign [hold_misses] misses worst
  set shift_endpoints [shift_actionable $shift_endpoints]
  set line [format "extraction %d: %d hold endpoints miss, worst %.3f ns; %d shift endpoints to delay (under %.2f ns), worst %.3f ns slow, %.3f ns fast; %d electrical and clock changes" \
    $round $misses $worst [dict size $shift_endpoints] $::shift_margin \
    [dict get $shift_worst slow] [dict get $shift_worst fast] [llength $changes]]
  puts "post_route: $line"
  lappend rounds $line
  if {($round > 0 && $misses == 0 && [dict size $shift_endpoints] == 0 && [llength $changes] == 0) || $round == 5} {
    break
  }
  set changed [repair_round $round $changes $shift_endpoints]
  lappend rounds "round $round: $changed nets routed again"
}
set antenna_nets [check_antennas -report_file $::env(FLOW_REPORTS)/5_4_post_route_antennas.rpt]

set markers 0
set drc_report $::env(FLOW_REPORTS)/5_4_post_route_drc.rpt
if {[file exists $drc_report]} {
  set in [open $drc_report]
  foreach line [split [read $in] \n] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $in
}
set summary [open $::env(FLOW_REPORTS)/5_4_post_route.txt w]
puts $summary "5_4_post_route: [join $rounds {; }]; $markers router markers, $antenna_nets nets over the antenna ratio"
close $summary
puts "post_route: $markers router markers, $antenna_nets nets over the antenna ratio"

write_db $::env(FLOW_OUTPUT)
