# Hold repair in scan shift mode, against the built trees

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_db $::env(FLOW_INPUT)
read_sdc $::env(SHIFT_SDC)
source $::env(IHP_PLATFORM)/setRC.tcl
set_propagated_clock [all_clocks]

set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
set_routing_layers -signal Metal2-Metal5

# In test mode all three trees start at the cclk pad, so the line-clock and
# SPI registers are clocked as late as in normal operation, while the tester
# may change inputs right at the shift edge (minimum input delay 0 against 1.0
# ns in normal operation). Those inputs need delay that the functional repair
# never adds. The margin covers the change from placement estimates to
# extracted wires on these long input wires.
estimate_parasitics -placement
write_stage_summary 5_1_shift_first
set margin 0.15

# Inputs at the register pins
# The first eight data inputs also enter the scan chains, and the chain's
# first register is in another clock in functional mode, where that path is
# a crossing bounded to 10 ns. Delay on the shared wire would break the
# bound, and functional setup repair then strips it again. Each endpoint of
# an input therefore gets its delay cells right at its own pin, one a round.
set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0]
set input_delays 0
for {set round 0} {$round < 16} {incr round} {
  set pins [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -from [all_inputs] -path_delay min -scenes $corner \
        -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      dict set pins [get_full_name $pin] $pin
    }
  }
  if {[dict size $pins] == 0} {
    break
  }
  dict for {name pin} $pins {
    incr input_delays
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -buffer_name hold_input_$input_delays -net_name hold_input_net_$input_delays
  }
  estimate_parasitics -placement
  puts "shift_hold: round $round, [dict size $pins] input endpoints given a delay cell"
}

# Everything else, with the functional repair's margin, since these paths
# are short register-to-register wires
repair_timing -hold -hold_margin 0.08 -verbose
connect_supplies

detailed_placement
check_placement -verbose -report_file_name $::env(FLOW_REPORTS)/5_1_shift_check.rpt

estimate_parasitics -placement
write_stage_summary 5_1_shift

write_db $::env(FLOW_OUTPUT)
