# Fill cells, supplies, final views and extracted timing

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage_db
set_propagated_clock [all_clocks]

# Fill cells
# Plain fill only, because the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose -report_file_name $::env(FLOW_REPORTS)/6_final_check.rpt
connect_supplies

# Views
# The database and the DEF are written before extraction, which drops the
# router's patches.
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

# Ties that a metal-only fix can cut on Metal2 alone (design review E5),
# on the final wires; the misses are listed
source [file dirname [info script]]/tie_cut.tcl
lassign [tie_cut_report $::env(FLOW_REPORTS)/6_final_ties.misses Metal2] tie_line tie_misses
set summary [open $::env(FLOW_REPORTS)/6_final_ties.txt w]
puts $summary "6_final: $tie_line"
close $summary
puts "finish: $tie_line"

# Extracted timing
# extract_parasitics fills the database only, so the timer reads the wires
# back from SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(IHP_PLATFORM)/IHP_rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
write_stage_summary 6_final
write_stage_paths 6_final
