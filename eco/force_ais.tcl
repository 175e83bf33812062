# Force-AIS ECO on the frozen routed chip

source flow/scripts/setup.tcl
set ::clock_tree_built 1
load_stage_db
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Instance snapshot
# Name, master and place of every standard cell, fill aside, so that the
# instance change can be counted against the frozen chip at the end.
proc cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller]} {
      dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
  }
  return $cells
}

# Legalization of new and resized cells
# Every frozen cell that keeps its master is locked, so the detailed placer
# moves only what the ECO added or resized.
proc legalize_changed {block frozen} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[lindex [dict get $frozen $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Instance change against the frozen chip
# Every standard cell but fill is counted against the frozen count. Antenna
# diodes have no signal output and are listed apart, because the sign-off
# frozen check leaves them out as it does fill.
proc has_signal_output {master_name} {
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

proc report_change {frozen cells report} {
  set added 0
  set moved 0
  set resized 0
  set diodes_added 0
  set diodes_moved 0
  dict for {name now} $cells {
    set diode [expr {![has_signal_output [lindex $now 0]]}]
    if {![dict exists $frozen $name]} {
      incr added
      incr diodes_added $diode
      continue
    }
    lassign [dict get $frozen $name] master location
    if {[lindex $now 0] ne $master} {
      incr resized
    }
    if {[lindex $now 1] ne $location} {
      incr moved
      incr diodes_moved $diode
    }
  }
  set removed 0
  set diodes_removed 0
  dict for {name was} $frozen {
    if {![dict exists $cells $name]} {
      incr removed
      incr diodes_removed [expr {![has_signal_output [lindex $was 0]]}]
    }
  }
  set start [dict size $frozen]
  set change [expr {100.0 * ($added + $removed + $moved) / $start}]
  set lines [list \
    [format "frozen cells %d, added %d, removed %d, moved %d, resized %d, change %.3f%% of the frozen cells against 2%%" \
      $start $added $removed $moved $resized $change] \
    [format "cells without a signal output (antenna diodes): %d added, %d removed, %d moved" \
      $diodes_added $diodes_removed $diodes_moved]]
  set file [open $report w]
  foreach line $lines {
    puts $file $line
    puts "eco: $line"
  }
  close $file
}

remove_fillers
set frozen [cell_snapshot $block]

global_route -start_incremental

# Library cells
set lib_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set lib_tie [[ord::get_db] findMaster sg13g2_tiehi]
set lib_mux [[ord::get_db] findMaster sg13g2_mux2_1]
set lib_or [[ord::get_db] findMaster sg13g2_or2_1]
set lib_buffer [[ord::get_db] findMaster sg13g2_buf_1]
set lib_clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]

# Scan chains of the frozen chip
# Fields are split by regexp, since instance names hold backslashes that a
# Tcl list would take as escapes.
set chain_file [open $::env(ECO_CHAINS)]
set chain_lines [split [string trimright [read $chain_file] \n] \n]
close $chain_file
set chain_rows {}
foreach line $chain_lines {
  if {[string match "#*" $line]} {
    continue
  }
  lappend chain_rows [regexp -all -inline {\S+} $line]
}

set map_sel [$block findNet u_core.map_sel]
set touched_nets {}
set chain_inserts [dict create]

# Force bits, one lane at a time
# The four force registers of a lane sit beside the lane's idle register,
# which the placer put next to that lane's merge registers. The idle
# register's clock leaf and scan enable net are full (the kit's fanout limit
# of 8), so the group gets a leaf buffer of its own on the same branch and a
# scan enable buffer.
foreach lane {0 1 2 3} {
  set bit [expr {52 + $lane}]

  # R3 select of the active map word's flag
  set word0 [$block findNet [format {u_core.map_word0\[%d\]} $bit]]
  set word1 [$block findNet [format {u_core.map_word1\[%d\]} $bit]]
  set capture0 [$block findInst [format {u_core.u_map.rd_word0\[%d\]$_DFF_P_} $bit]]
  set capture1 [$block findInst [format {u_core.u_map.rd_word1\[%d\]$_DFF_P_} $bit]]
  if {$word0 eq "NULL" || $word1 eq "NULL" || $capture0 eq "NULL" || $capture1 eq "NULL" || $map_sel eq "NULL"} {
    error "eco: map capture bit $bit or the map select is missing"
  }
  set entry_force [odb::dbNet_create $block [format {u_core.u_read_sched.entry_force\[%d\]} $lane]]
  set mux [odb::dbInst_create $block $lib_mux [format {eco_force_select_%d} $lane]]
  [$mux findITerm A0] connect $word0
  [$mux findITerm A1] connect $word1
  [$mux findITerm S] connect $map_sel
  [$mux findITerm X] connect $entry_force
  lassign [$capture0 getLocation] x0 y0
  lassign [$capture1 getLocation] x1 y1
  $mux setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $mux setPlacementStatus PLACED
  lappend touched_nets $word0 $word1 $map_sel $entry_force

  # Clock leaf and scan enable of the group
  set twin_name [format {u_core.u_read_sched.lane_idle\[%d\]$_DFF_P_} $lane]
  set twin [$block findInst $twin_name]
  if {$twin eq "NULL"} {
    error "eco: idle flag register $twin_name is missing"
  }
  lassign [$twin getLocation] x y
  set leaf [[[$twin findITerm CLK] getNet] getFirstOutput]
  set branch [[[$leaf getInst] findITerm A] getNet]
  set clock [odb::dbNet_create $block [format {clknet_eco_force_%d} $lane]]
  $clock setSigType CLOCK
  set clock_buffer [odb::dbInst_create $block $lib_clock_buffer [format {clkbuf_eco_force_%d} $lane]]
  [$clock_buffer findITerm A] connect $branch
  [$clock_buffer findITerm X] connect $clock
  $clock_buffer setLocation $x $y
  $clock_buffer setPlacementStatus PLACED
  set twin_enable [[$twin findITerm SCE] getNet]
  set scan_enable [odb::dbNet_create $block [format {eco_scan_enable_%d} $lane]]
  set enable_buffer [odb::dbInst_create $block $lib_buffer [format {eco_scan_enable_buffer_%d} $lane]]
  [$enable_buffer findITerm A] connect $twin_enable
  [$enable_buffer findITerm X] connect $scan_enable
  $enable_buffer setLocation $x $y
  $enable_buffer setPlacementStatus PLACED
  lappend touched_nets $branch $clock $twin_enable $scan_enable

  # Delay line R3 to R6
  set data $entry_force
  set segment {}
  foreach stage {r3 r4 r5 lane} {
    if {$stage eq "lane"} {
      set q_name [format {u_core.lane_force\[%d\]} $lane]
    } else {
      set q_name [format {u_core.u_read_sched.%s_force\[%d\]} $stage $lane]
    }
    set flop_name [format {u_core.u_read_sched.%s_force\[%d\]$_DFF_P_} $stage $lane]
    set flop [odb::dbInst_create $block $lib_flop $flop_name]
    set q [odb::dbNet_create $block $q_name]
    set tie [odb::dbInst_create $block $lib_tie ${flop_name}_tie]
    set reset [odb::dbNet_create $block ${flop_name}_reset]
    [$tie findITerm L_HI] connect $reset
    [$flop findITerm RESET_B] connect $reset
    [$flop findITerm D] connect $data
    [$flop findITerm Q] connect $q
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SCE] connect $scan_enable
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend touched_nets $q $reset
    lappend segment $flop
    set data $q
  }
  set lane_force $data

  # Scan splice
  # The four flops follow the lane's idle register in its chain. Inside the
  # segment each scan input shares the functional net, as the frozen
  # stitching does for the idle delay line.
  set after [format {u_core.u_read_sched.lane_idle\[%d\]$_DFF_P_} $lane]
  set row_index [lsearch -exact -index 2 $chain_rows $after]
  if {$row_index < 0} {
    error "eco: $after is on no scan chain"
  }
  set chain [lindex $chain_rows $row_index 0]
  set next_row [lindex $chain_rows [expr {$row_index + 1}]]
  if {$next_row eq "" || [lindex $next_row 0] != $chain} {
    error "eco: $after ends chain $chain"
  }
  set successor [$block findInst [lindex $next_row 2]]
  set scan_in [$successor findITerm SCD]
  set scan_net [$scan_in getNet]
  set previous $scan_net
  foreach flop $segment {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
  }
  $scan_in disconnect
  $scan_in connect $lane_force
  lappend touched_nets $scan_net
  dict set chain_inserts $after $segment

  # Lane merge: force wins over idle and the lane byte
  # lane_force drives the scan input of the next flop too, so the eight
  # merge gates hang on a buffer of their own.
  set merge_force [odb::dbNet_create $block [format {eco_force_buffered_%d} $lane]]
  set buffer [odb::dbInst_create $block $lib_buffer [format {eco_force_buffer_%d} $lane]]
  [$buffer findITerm A] connect $lane_force
  [$buffer findITerm X] connect $merge_force
  lappend touched_nets $merge_force
  set merge_x 0
  set merge_y 0
  for {set byte_bit 0} {$byte_bit < 8} {incr byte_bit} {
    set word_bit [expr {31 - 8 * $lane - $byte_bit}]
    set register [$block findInst [format {u_core.u_lane_merge.out_word\[%d\]$_SDFF_PP0_} $word_bit]]
    if {$register eq "NULL"} {
      error "eco: merge register for bit $word_bit is missing"
    }
    set d_pin [$register findITerm D]
    set merged [$d_pin getNet]
    set forced [odb::dbNet_create $block [format {eco_force_word_%d} $word_bit]]
    set gate [odb::dbInst_create $block $lib_or [format {eco_force_or_%d} $word_bit]]
    $d_pin disconnect
    [$gate findITerm A] connect $merged
    [$gate findITerm B] connect $merge_force
    [$gate findITerm X] connect $forced
    $d_pin connect $forced
    lassign [$register getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set merge_x [expr {$merge_x + $x / 8}]
    set merge_y [expr {$merge_y + $y / 8}]
    lappend touched_nets $merged $forced
  }
  $buffer setLocation $merge_x $merge_y
  $buffer setPlacementStatus PLACED
}

# REVISION bit 1
# The bit's load moves from its tie-low to the tie-high beside it, so the
# register reads 0x02 on this level.
set revision_low [$block findNet {u_core.u_regs.revision\[1\]}]
set revision_high [$block findNet {u_core.u_regs.revision_high\[1\]}]
if {$revision_low eq "NULL" || $revision_high eq "NULL"} {
  error "eco: the nets of REVISION bit 1 are missing"
}
set revision_loads {}
foreach iterm [$revision_low getITerms] {
  if {[$iterm isInputSignal]} {
    lappend revision_loads $iterm
  }
}
if {[llength $revision_loads] != 1} {
  error "eco: REVISION bit 1 has [llength $revision_loads] loads, one expected"
}
# The floorplan stage keeps the tie nets dont_touch, which also bars odb
# from moving a pin between them.
$revision_low setDoNotTouch 0
$revision_high setDoNotTouch 0
foreach iterm $revision_loads {
  $iterm disconnect
  $iterm connect $revision_high
}
$revision_low setDoNotTouch 1
$revision_high setDoNotTouch 1
lappend touched_nets $revision_low $revision_high

connect_supplies
legalize_changed $block $frozen
estimate_parasitics -placement
write_stage_summary 6_eco_edit
write_db $::env(ECO_OUT)/6_1_eco_edit.odb

# Repair on the touched paths
# Only the new nets and their neighbours miss their targets in a closed
# chip, so the repair commands act there. Parasitics are estimated from
# placement, because a database read from disk carries no global route for
# the timer. The egress bus stays with its one-corner window check, as in
# the frozen stages. Hold is left to the rounds on extracted wires below.
# The estimates give every clock wire the platform's Metal2 resistance,
# while the long clock wires run on Metal4 and Metal5. On the r15 database
# the 152 endpoints under 0.05 ns on estimates had their capture clock
# 0.210 ns later on average than on the frozen chip's extracted wires (the
# launch and data 0.046 ns later), and only 2 of them were under 0.05 ns
# there, yet a hold repair here added 149 delay cells.
repair_design
set_false_path -to [get_clocks OCLK]
repair_timing -setup -repair_tns 100 -verbose
unset_path_exceptions -to [get_clocks OCLK]
connect_supplies
legalize_changed $block $frozen
estimate_parasitics -placement
write_stage_summary 6_eco_repair
set force_registers [get_cells -quiet {u_core.u_read_sched.*_force*}]
set merge_registers [get_cells -quiet {u_core.u_lane_merge.out_word*}]
report_checks -path_delay max -scenes slow -to $force_registers -group_path_count 2 \
  -fields {fanout cap slew} -digits 3 > $::env(FLOW_REPORTS)/6_eco_force_paths.rpt
report_checks -path_delay max -scenes slow -from $force_registers -to $merge_registers -group_path_count 2 \
  -fields {fanout cap slew} -digits 3 >> $::env(FLOW_REPORTS)/6_eco_force_paths.rpt
report_checks -path_delay min -scenes fast -to $force_registers -group_path_count 2 \
  -fields {fanout cap slew} -digits 3 >> $::env(FLOW_REPORTS)/6_eco_force_paths.rpt
set repaired [cell_snapshot $block]
report_change $frozen $repaired $::env(FLOW_REPORTS)/6_eco_change_placed.txt

# Scan chain order with the spliced flops
set micron [$block getDbUnitsPerMicron]
set chain_out [open $::env(ECO_CHAINS_OUT) w]
set chain ""
set position 0
foreach line $chain_lines {
  if {[string match "#*" $line]} {
    puts $chain_out $line
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] ne $chain} {
    set chain [lindex $fields 0]
    set position 0
  }
  puts $chain_out [join [lreplace $fields 1 1 $position] " "]
  incr position
  set name [lindex $fields 2]
  if {[dict exists $chain_inserts $name]} {
    foreach flop [dict get $chain_inserts $name] {
      set box [$flop getBBox]
      puts $chain_out [format "%s %d %s cclk rise %.2f %.2f" $chain $position [$flop getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
      incr position
    }
  }
}
close $chain_out


# Wires of every net whose pins changed or moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $repaired $name]} {
    continue
  }
  set now [dict get $repaired $name]
  if {[dict exists $frozen $name] && [lrange [dict get $frozen $name] 0 1] eq [lrange $now 0 1]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched_nets $net
    }
  }
}
set rerouted 0
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires removed from $rerouted nets"
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/6_eco_congestion.rpt
write_db $::env(ECO_OUT)/6_2_eco_grt.odb

# Detailed route of the touched nets, and antennas
# Only the new diodes of a pass are free while they are legalized, so cells
# placed by an earlier pass or hold round keep their wires.
proc route_touched {block} {
  set drc_report $::env(FLOW_REPORTS)/6_eco_route_drc.rpt
  detailed_route \
    -output_drc $drc_report \
    -drc_report_iter_step 5 \
    -verbose 1
  for {set pass 0} {$pass < 3} {incr pass} {
    if {![check_antennas -report_file $::env(FLOW_REPORTS)/6_eco_antennas.rpt]} {
      break
    }
    set routed [cell_snapshot $block]
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    connect_supplies
    legalize_changed $block $routed
    detailed_route \
      -output_drc $drc_report \
      -verbose 1
  }
}
route_touched $block

# Pins of every net with their cells, so that a new or resized cell marks
# its nets
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Hold on extracted wires
# The routed ECO is extracted in a session of its own, as in the frozen
# post-route stage, because extraction drops the router's patches at the
# macro pins. Shift mode is timed on the same SPEF in a session with the
# shift SDC, because this one holds the functional SDC. A round repairs
# when an endpoint of either mode is under 0.02 ns. That is below every
# endpoint that the frozen post-route rounds leave (0.045 ns and more), so
# untouched paths start no round, and above the 0.011 ns by which this
# extraction read the r15 shift hop worse than sign-off's. Rounds go on
# until an extraction shows no endpoint under it, or after three repairs.
set hold_base $::env(ECO_OUT)/6_3_eco_hold
set shift_report $::env(FLOW_REPORTS)/6_eco_hold_shift.txt
set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0]
set shift_delays 0
set hold_rounds {}
set hold_trigger 0.02
for {set round 0} {$round <= 3} {incr round} {
  write_db $hold_base.odb
  exec env EXTRACT_DB=$hold_base.odb EXTRACT_SPEF=$hold_base.spef \
    openroad -no_init -no_splash -exit flow/scripts/extract.tcl >@ stdout 2>@ stderr
  exec env SHIFT_DB=$hold_base.odb SHIFT_SPEF=$hold_base.spef SHIFT_MISSES=$shift_report SHIFT_MARGIN=$hold_trigger \
    openroad -no_init -no_splash -exit flow/scripts/shift_misses.tcl >@ stdout 2>@ stderr
  file delete $hold_base.odb
  estimate_parasitics -placement
  read_spef $hold_base.spef

  # Misses of both modes at either corner, OCLK left to the window check
  set_false_path -to [get_clocks OCLK]
  set func_misses [dict create]
  set func_worst 1e30
  foreach corner {slow fast} {
    set first [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0]
    set func_worst [expr {min($func_worst, [get_property $first slack])}]
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $hold_trigger] {
      dict set func_misses [get_full_name [get_property $path endpoint]] 1
    }
  }
  set shift_misses [dict create]
  set shift_worst 1e30
  set shift_corners 0
  set in [open $shift_report]
  foreach line [split [string trim [read $in]] \n] {
    lassign [regexp -all -inline {\S+} $line] kind corner slack endpoint
    if {$kind eq "worst"} {
      incr shift_corners
      set shift_worst [expr {min($shift_worst, $slack)}]
    } elseif {$kind eq "miss"} {
      dict set shift_misses $endpoint 1
    }
  }
  close $in
  if {$shift_corners != 2} {
    error "eco: shift mode hold was not read at both corners ($shift_report)"
  }
  set line [format "extraction %d: %d hold endpoints under %.2f ns in func, worst %.3f ns; %d in shift, worst %.3f ns" \
    $round [dict size $func_misses] $hold_trigger $func_worst [dict size $shift_misses] $shift_worst]
  puts "eco: $line"
  lappend hold_rounds $line
  if {([dict size $func_misses] == 0 && [dict size $shift_misses] == 0) || $round == 3} {
    unset_path_exceptions -to [get_clocks OCLK]
    break
  }

  set before [net_pins $block]
  set unchanged [cell_snapshot $block]
  global_route -start_incremental
  repair_timing -hold -hold_margin 0.05 -verbose

  # A hop that misses in shift mode only is outside the functional timer's
  # view, so its pin gets a delay cell of its own, as the frozen shift stage
  # does at its inputs. A hop that misses in both is left to repair_timing.
  dict for {endpoint unused} $shift_misses {
    if {[dict exists $func_misses $endpoint] || [string first / $endpoint] < 0} {
      continue
    }
    set pin [sta::find_pin $endpoint]
    if {$pin in {"" NULL}} {
      error "eco: shift mode endpoint $endpoint is not in the database"
    }
    incr shift_delays
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -buffer_name eco_shift_hold_$shift_delays -net_name eco_shift_hold_net_$shift_delays
  }
  unset_path_exceptions -to [get_clocks OCLK]
  connect_supplies
  legalize_changed $block $unchanged

  # Wires of every net whose pins changed
  set after [net_pins $block]
  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] eq [dict get $after $name])} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  global_route -end_incremental
  route_touched $block
  lappend hold_rounds "round $round: $changed nets routed again"
}

# Router markers and antennas after the last route
set markers 0
set drc_report $::env(FLOW_REPORTS)/6_eco_route_drc.rpt
if {[file exists $drc_report]} {
  set in [open $drc_report]
  foreach line [split [read $in] \n] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $in
}
set antenna_nets [check_antennas -report_file $::env(FLOW_REPORTS)/6_eco_antennas.rpt]
set summary [open $::env(FLOW_REPORTS)/6_eco_hold.txt w]
puts $summary "6_eco_hold: [join $hold_rounds {; }]; $markers router markers, $antenna_nets nets over the antenna ratio"
close $summary
puts "eco: $markers router markers, $antenna_nets nets over the antenna ratio"

# Fill, supplies and views
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose -report_file_name $::env(FLOW_REPORTS)/6_eco_check.rpt
connect_supplies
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

report_change $frozen [cell_snapshot $block] $::env(FLOW_REPORTS)/6_eco_change.txt

# Timing on the last extraction
write_stage_summary 6_eco_final
report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack \
  -fields {fanout cap slew} -digits 3 > $::env(FLOW_REPORTS)/6_eco_final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -sort_by_slack \
  -fields {fanout cap slew} -digits 3 > $::env(FLOW_REPORTS)/6_eco_final_hold_paths.rpt
