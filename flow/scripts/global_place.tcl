# Global placement

source [file dirname [info script]]/setup.tcl
load_stage_db

set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Timing-driven mode is left off, since scan insertion on this kit needs the
# placer without it.
global_placement -routability_driven -density 0.65

# Three-state pad registers
# The placer pulls the MISO and interrupt registers towards the register
# file in the middle of the core, 1.5 mm from their north pads. In shift
# mode MISO leaves on the falling test clock edge with half a period less
# the tester's budget, so the registers that drive each three-state pad are
# moved to the core edge under it. Legalization follows in the next stage.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach pad [$block getInsts] {
  if {![string match sg13g2_IOPadTriOut* [[$pad getMaster] getName]]} {
    continue
  }
  set pad_box [$pad getBBox]
  set x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  if {[$pad_box yMin] >= [$core yMax]} {
    set y [expr {[$core yMax] - 4 * $row_height}]
  } else {
    set y [expr {[$core yMin] + 2 * $row_height}]
  }
  foreach pin {c2p c2p_en} {
    set driver [[[$pad findITerm $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set register [$driver getInst]
    if {![[$register getMaster] isSequential]} {
      continue
    }
    $register setLocation $x $y
    puts [format "global_place: %s moved beside %s" [$register getName] [$pad getName]]
  }
}

# Egress launch registers
# Each out_* pad is driven through a delay line fixed at the east end of the
# centre channel. On the narrow core the placer spread the launch registers
# up to 330 um west of their lines, and repair must then buffer a net whose
# load is a do-not-touch delay cell, which it refuses (RSZ-3006). Each launch
# register is moved to the row of its line, just west of the first stage.
foreach pad [$block getInsts] {
  if {![string match sg13g2_IOPadOut* [[$pad getMaster] getName]]} {
    continue
  }
  set first ""
  set net [[$pad findITerm c2p] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![[$driver getInst] isDoNotTouch]} {
      break
    }
    set first [$driver getInst]
    set net [[$first findITerm A] getNet]
  }
  if {$first eq "" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
    continue
  }
  set register [$driver getInst]
  set first_box [$first getBBox]
  $register setLocation [expr {[$first_box xMin] - 2 * [[$register getMaster] getWidth]}] [$first_box yMin]
  puts [format "global_place: %s moved beside %s" [$register getName] [$first getName]]
}

write_db $::env(FLOW_OUTPUT)
