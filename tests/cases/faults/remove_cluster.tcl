# Deliberate test fault: takes one spare cluster out of the placed database,
# which the floorplan check must report.
read_db build/flow/4_place.odb
set block [ord::get_db_block]

# The tie nets and gates are do-not-touch, so the marks are lifted first.
foreach net [$block getNets] {
  if {[string match spare_05_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_05_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_05_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
puts "removed $removed cells of spare_05"
write_db build/flow/4_place.odb
