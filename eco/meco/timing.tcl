# Extracted timing of the metal-only ECO, one mode and one corner a session

set corner $::env(TIMING_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(IHP_PLATFORM)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

set out [open $::env(TIMING_OUT) w]
set mode $::env(TIMING_MODE)

# Whole chip, OCLK left to the egress window check
set_false_path -to [get_clocks -quiet OCLK]
foreach delay {max min} {
  # A path found here is gone once the next search runs, so its figures
  # are read at once.
  set first [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  set worst [get_property $first slack]
  set endpoint [get_full_name [get_property $first endpoint]]
  set failing [llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
  puts $out [format "%s %s %s worst %.3f ns at %s, %d endpoints under 0" $mode $corner \
    [expr {$delay eq "max" ? "setup" : "hold"}] $worst $endpoint $failing]
}

# Paths through the new nets and the moved REVISION bit
foreach name $::env(TIMING_NETS) {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "timing: net $name is not in the database"
  }
  foreach delay {max min} {
    set paths [find_timing_paths -through $net -path_delay $delay -sort_by_slack]
    if {[llength $paths] == 0} {
      puts $out [format "%s %s %s through %s: untimed" $mode $corner [expr {$delay eq "max" ? "setup" : "hold"}] $name]
      continue
    }
    set path [lindex $paths 0]
    puts $out [format "%s %s %s through %s: %.3f ns to %s" $mode $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] $name [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  report_checks -through $net -path_delay min_max -fields {fanout cap slew} -digits 3 >> $::env(TIMING_PATHS)
}

# Slew, load and fanout, with the violators on the changed nets picked out
tee -quiet -file $::env(TIMING_CHECKS) {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set pins {}
foreach name $::env(TIMING_NETS) {
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    lappend pins [get_full_name $pin]
  }
}
set in [open $::env(TIMING_CHECKS)]
set report [read $in]
close $in
set hits 0
foreach line [split $report \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] > 0 && [lsearch -exact $pins [lindex $words 0]] >= 0} {
    puts $out "$mode $corner electrical violation: $line"
    incr hits
  }
}
puts $out "$mode $corner slew, load and fanout violations on the changed nets: $hits"
close $out
