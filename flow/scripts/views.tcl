# Hand-off views of one level at one corner

# Each corner runs in a session of its own, since with several corners
# loaded write_timing_model takes the slow corner's delays.
set name $::env(VIEW_NAME)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# The SDC holds scan_en low only when SIGNOFF_MODE is set, as sign-off and
# the board do, so the model is the functional one.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Abstract, once
# It is written before extraction, which drops the router's patches at the
# macro pins.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef $::env(VIEW_LEF)
}

# Parasitics
# The platform's rules hold one extraction model, so every corner gets the
# same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(IHP_PLATFORM)/IHP_rcx_patterns.rules
set spef $out/${name}_$corner.spef
write_spef $spef
read_spef $spef

# Corner summary on the extracted wires
set summary [open $out/logs/${name}_${corner}_slack.txt w]
puts $summary "$name $corner, functional mode, extracted wires, OCV derate and uncertainty of the SDC"
puts $summary "setup [format %.3f [worst_slack -max]] ns"
puts $summary "hold [format %.3f [worst_slack -min]] ns"
close $summary

# Timing model
# The forwarded clock is dropped first, because write_timing_model times
# the oclk pin against a clock defined on that same pin. Its arcs then
# start at iclk, and no other arc changes.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}
# The cell keeps the design's own name at both levels, as the LEF, the
# netlist and the GDS do.
set cell [[ord::get_db_block] getName]
set liberty $out/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner -cell_name $cell $liberty

# Every port that case analysis leaves free must carry an arc, and every
# clock port must be a clock pin of the model.
set in [open $liberty]
set text [read $in]
close $in
set groups [dict create]
foreach chunk [lrange [split [string map [list "\n    pin(\"" \x01] $text] \x01] 1 end] {
  dict set groups [lindex [split $chunk \"] 0] $chunk
}
set related [dict create]
foreach {match pin} [regexp -all -inline {related_pin : "([^"]+)"} $text] {
  dict set related $pin 1
}
set faults {}
if {![string match "*cell (\"$cell\")*" $text]} {
  lappend faults "no cell $cell"
}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {![dict exists $groups $port_name]} {
    lappend faults "no pin $port_name"
  } elseif {[sta::pin_sim_logic_value [sta::find_pin $port_name]] eq "X" &&
            ![string match "*timing()*" [dict get $groups $port_name]] && ![dict exists $related $port_name]} {
    lappend faults "no arc at $port_name"
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port_name [get_full_name $source]
    if {[dict exists $groups $port_name] && ![string match "*clock : true;*" [dict get $groups $port_name]]} {
      lappend faults "$port_name is no clock pin"
    }
  }
}
set arcs [regexp -all {timing\(\)} $text]
puts "views: $liberty has [dict size $groups] pins for [llength [get_ports *]] ports and $arcs arcs"
if {[llength $faults] > 0} {
  puts "views: FAIL, timing model of $name at $corner: [join [lrange $faults 0 9] {, }]"
  exit 1
}
