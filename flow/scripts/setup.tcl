# Libraries, parasitics and common floorplan dimensions for every stage

# Macro halo and the width of the vertical routing strips beside the macros
# The strips are what the 52% outline leaves beside two data macros and the
# 40 um gap between them, and lie within the halos. Wires that cross a
# macro row pass there and through the gap (run record r10).
set macro_halo 20.0
set routing_strip 16.9

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

proc load_stage_db { } {
  read_db $::env(FLOW_INPUT)
  read_sdc $::env(FLOW_SDC)
  source $::env(IHP_PLATFORM)/setRC.tcl
}

# global_connect skips cells marked do-not-touch, so the mark is lifted from
# the instantiated cells while their supply pins are joined.
proc connect_supplies { } {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}

# Stage summary
# Worst slack and the sum of negative endpoint slacks of each clock at each
# corner, with the cell count and the area, are appended to the stage's
# report for the run records.
proc clock_slack {clock corner delay} {
  set worst ""
  set total 0.0
  set paths [find_timing_paths -to [get_clocks $clock] -path_delay $delay -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  foreach path $paths {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
  }
  set first [find_timing_paths -to [get_clocks $clock] -path_delay $delay -scenes $corner -sort_by_slack]
  if {[llength $first] > 0} {
    set worst [get_property [lindex $first 0] slack]
  }
  return [list $worst $total [llength $paths]]
}

proc write_stage_summary {stage} {
  set report $::env(FLOW_REPORTS)/$stage.txt
  set file [open $report w]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller]} {
      incr cells
    }
  }
  puts $file "$stage: $cells standard cells"
  close $file
  tee -file $report -append -quiet report_design_area
  set file [open $report a]
  puts $file [format "%-6s %-5s %9s %10s %6s %9s %10s %6s" \
    clock corner setup_wns setup_tns fails hold_wns hold_tns fails]
  foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    if {[get_property $clock_object is_generated]} {
      puts $file "$clock: forwarded, timed one corner at a time by scripts/egress_window.tcl"
      continue
    }
    foreach corner {slow fast} {
      lassign [clock_slack $clock $corner max] setup_worst setup_total setup_fails
      lassign [clock_slack $clock $corner min] hold_worst hold_total hold_fails
      puts $file [format "%-6s %-5s %9s %10.3f %6d %9s %10.3f %6d" $clock $corner \
        [format_slack $setup_worst] $setup_total $setup_fails \
        [format_slack $hold_worst] $hold_total $hold_fails]
    }
  }
  close $file
  puts [read [set in [open $report]]]
  close $in
}

proc format_slack {slack} {
  if {$slack eq "" || abs($slack) > 1e20} {
    return "-"
  }
  return [format %.3f $slack]
}

# Worst setup paths of each clock at the slow corner, and hold paths at the
# fast one, for the stage's report
proc write_stage_paths {stage} {
  set report $::env(FLOW_REPORTS)/${stage}_paths.rpt
  file delete $report
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      continue
    }
    report_checks -to $clock -path_delay max -scenes slow -group_path_count 3 -sort_by_slack \
      -fields {fanout cap slew} -digits 3 >> $report
    report_checks -to $clock -path_delay min -scenes fast -group_path_count 1 -sort_by_slack \
      -fields {fanout cap slew} -digits 3 >> $report
  }
}
