# Electrical repair and legalization after global placement

source [file dirname [info script]]/setup.tcl
load_stage_db

# Pads and the platform's excluded cells are never chosen by repair.
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]

set_routing_layers -signal Metal2-Metal5

# Repair
# Every port sits on a pad whose core pin drives or loads the logic directly,
# so no port buffers are added. Wires are buffered every 400 um at most,
# because the cross-core paths and the spokes from the egress delay lines to
# the pads would otherwise hang on one weak driver.
# test_mode is held at 0 by case analysis, and repair leaves a constant net
# alone, so the case is lifted while its pad's wide fanout is buffered.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length 400
set_case_analysis 0 [get_ports test_mode]
connect_supplies

detailed_placement

# Setup repair at both corners
# OCLK has no latency until the tree carries ICLK to the oclk pad, so the
# egress bus fails here by the whole pad delay. It is left out of this repair
# and judged after the clock tree.
estimate_parasitics -placement
set_false_path -setup -to [get_clocks OCLK]
repair_timing -setup -repair_tns 100 -verbose
unset_path_exceptions -setup -to [get_clocks OCLK]
connect_supplies

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $::env(FLOW_REPORTS)/4_place_check.rpt

# Spare clusters are fixed where they were legalized, since the
# legalizations after the clock tree and the repairs spread them otherwise.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

estimate_parasitics -placement
write_stage_summary 4_place
write_stage_paths 4_place

write_db $::env(FLOW_OUTPUT)
