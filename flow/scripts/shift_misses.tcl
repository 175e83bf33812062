# Scan shift hold on extracted wires, in a session with the shift SDC

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_db $::env(SHIFT_DB)
read_sdc $::env(SHIFT_SDC)
source $::env(IHP_PLATFORM)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SHIFT_SPEF)

# One line a corner for the worst endpoint, then one for each endpoint
# under the margin
set margin $::env(SHIFT_MARGIN)
set out [open $::env(SHIFT_MISSES) w]
foreach corner {slow fast} {
  set first [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0]
  puts $out [format "worst %s %.4f %s" $corner [get_property $first slack] [get_full_name [get_property $first endpoint]]]
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] {
    puts $out [format "miss %s %.4f %s" $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
close $out
