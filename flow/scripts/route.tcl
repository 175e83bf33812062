# Detailed route and antenna repair on the routed wires

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage_db
set_propagated_clock [all_clocks]

# Entry gate
# A detailed route takes most of an hour here, so it starts only from a
# global route that met setup within 5% of each period at the slow corner.
# The global stage itself stops on any overflow.
if {![grt::have_routes]} {
  error "route: the input database holds no global route"
}
estimate_parasitics -global_routing
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    continue
  }
  set path [lindex [find_timing_paths -to $clock -path_delay max -scenes slow -sort_by_slack] 0]
  set slack [get_property $path slack]
  set floor [expr {-0.05 * [get_property $clock period]}]
  puts [format "route: %s setup slack %.3f ns at global route, floor %.3f ns" [get_name $clock] $slack $floor]
  if {$slack < $floor} {
    error "route: [get_name $clock] misses setup by more than 5% of its period"
  }
}

# Tie keep-outs (design review E5)
# Keep-outs at the tied inputs of the spare cells and REVISION bits bring
# each tie onto a Metal2 segment of its own (flow/scripts/tie_keepouts.tcl,
# the track variant of run record r21). They hold for this first detailed
# route only.
source [file dirname [info script]]/tie_cut.tcl
source [file dirname [info script]]/tie_keepouts.tcl
lassign [tie_keepouts_create track] tie_keepouts tie_sinks tie_left_out
puts "route: $tie_sinks tie sinks, [llength $tie_keepouts] tie keep-outs, $tie_left_out Metal2 keep-outs left out beside other pins"

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set drc_report $::env(FLOW_REPORTS)/5_3_route_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -drc_report_iter_step 5 \
  -save_guide_updates \
  -verbose 1
tie_keepouts_remove $tie_keepouts

# Antennas
# Diodes are placed where the routed wires still break the ratio, and the
# touched nets are routed again, at most three times.
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file $::env(FLOW_REPORTS)/5_3_route_antennas.rpt]} {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  connect_supplies
  detailed_route \
    -output_drc $drc_report \
    -verbose 1
}
set antenna_nets [check_antennas -report_file $::env(FLOW_REPORTS)/5_3_route_antennas.rpt]

# Router markers left in the last report
set markers 0
if {[file exists $drc_report]} {
  set in [open $drc_report]
  foreach line [split [read $in] \n] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $in
}
# Ties that a metal-only fix can cut on Metal2 alone; the misses are listed
lassign [tie_cut_report $::env(FLOW_REPORTS)/5_3_route_ties.misses Metal2] tie_line tie_misses
set summary [open $::env(FLOW_REPORTS)/5_3_route.txt w]
puts $summary "5_3_route: $markers router markers, $antenna_nets nets over the antenna ratio"
puts $summary "5_3_route: $tie_line"
close $summary
puts "route: $markers router markers, $antenna_nets nets over the antenna ratio"
puts "route: $tie_line"

write_db $::env(FLOW_OUTPUT)
