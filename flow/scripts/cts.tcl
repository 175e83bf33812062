# Clock trees, then setup and hold repair against the built trees

source [file dirname [info script]]/setup.tcl
load_stage_db

set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
set_routing_layers -signal Metal2-Metal5

# Trees
# The kit's Liberty limits every pin to a fanout of 8, clock nets included,
# so leaf clusters hold at most 8 sinks. The ICLK and SCLK trees start at
# the output of their test clock mux, and the macros hang on their own clock
# gates. Clusters of 150 um with a buffer every 300 um took a third fewer
# buffers than 60 um clusters with a buffer every 100 um, with 0.4 ns less
# mean ICLK latency and a smaller spread.
# Test clock taps
# In test mode the ICLK and SCLK trees take cclk through their muxes. The
# muxes' test inputs are taken off the cclk net while the trees are built
# and joined to the pad's net ahead of the CCLK root afterwards, so all three
# trees start at the cclk pad. Left on the net, each test input became a
# leaf of the CCLK tree, and both trees were clocked a whole CCLK insertion
# late in shift mode.
set block [ord::get_db_block]
set test_taps {}
foreach mux {u_core.u_iclk_mux.u_cell u_core.u_sclk_mux.u_cell} {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    error "no clock mux $mux"
  }
  set pin [$inst findITerm A1]
  lappend test_taps [list $pin [$pin getNet]]
  $pin disconnect
}

repair_clock_inverters
clock_tree_synthesis \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 150 \
  -distance_between_buffers 300 \
  -repair_clock_nets
connect_supplies

foreach tap $test_taps {
  lassign $tap pin net
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} {
    error "test clock net [$net getName] is no longer driven by its pad"
  }
  $pin connect $net
  puts "cts: [[$pin getInst] getName]/A1 joined to [$net getName] at the cclk pad"
}

# Test clock buffer
# Joined straight to the pad's net, the two test inputs lay up to 2.2 mm
# from the cclk pad: the net carried 559 fF, its slew at the muxes was
# 1.4 ns at slow, and the SCLK mux alone took 1.65 ns in shift mode, which
# put spi_miso 0.432 ns past its shift budget (run r11). One buffer of the
# trees' root cell, at the muxes' centre, now drives both test inputs from
# the pad's net, so the test trees still start at the cclk pad.
set test_pins {}
set sum_x 0.0
set sum_y 0.0
foreach tap $test_taps {
  set pin [lindex $tap 0]
  lassign [$pin getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  lappend test_pins [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {$sum_x / [llength $test_taps] / $dbu}] [expr {$sum_y / [llength $test_taps] / $dbu}]]
set made [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $test_pins -location $location \
  -buffer_name cclk_test_buf -net_name cclk_test_net]
[[[$block findInst [get_full_name $made]] findITerm X] getNet] setSigType CLOCK
puts "cts: test inputs driven by cclk_test_buf at $location"

# Pad buffer
# The cclk pad's input cell drove the whole net to the CCLK root and the test
# buffer, 0.39 pF at placement, and its 0.94 ns edge made each cell that it
# drove slow: the test buffer took 1.25 ns of the shift-mode SCLK insertion.
# A buffer of the same cell at the pad, on the core's edge, takes the net,
# so the pad drives a short wire only. It is common to every CCLK register
# and to both test trees, and changes no skew.
set pad [$block findInst u_pad_cclk.u_cell]
set pad_net [[$pad findITerm p2c] getNet]
set pad_loads {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend pad_loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
lassign [[$pad findITerm p2c] getAvgXY] found pad_x pad_y
set core [$block getCoreArea]
set edge_y [expr {$pad_y < [$core yMin] ? [$core yMin] + 10 * $dbu : [$core yMax] - 10 * $dbu}]
set location [list [expr {$pad_x / double($dbu)}] [expr {$edge_y / double($dbu)}]]
set made [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pad_loads -location $location \
  -buffer_name cclk_pad_buf -net_name cclk_pad_net]
[[[$block findInst [get_full_name $made]] findITerm X] getNet] setSigType CLOCK
puts "cts: [llength $pad_loads] loads of the cclk pad driven by cclk_pad_buf at $location"

# Fanout of the top levels
# A compact gated branch gets H-tree levels shorter than the buffer
# distance, which stay unbuffered, so its root buffer drives all of its leaf
# buffers (16 on the map capture gates and some SPI branches). Such a
# buffer's loads are split by position into groups of at most 8, each behind
# a buffer of the root's cell. The branch is one level deeper, and repair
# below sees the added latency.
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set count [llength $loads]
  if {$count <= 8} {
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {($count + 7) / 8}]
  set size [expr {($count + $groups - 1) / $groups}]
  set cell [[[$driver getInst] getMaster] getName]
  for {set first 0} {$first < $count} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      lassign $load iterm x y
      lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
    incr split
    set made [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name clkbuf_split_$split -net_name clknet_split_$split]
    set buffer [$block findInst [get_full_name $made]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
  }
  puts "cts: [$net getName] drove $count loads, split into $groups groups"
}
connect_supplies

# Clock buffers far from their loads
# The tree builder puts each level at a branch point of its sinks' bounding
# box. The SCLK register tree has about 120 sinks south of the upper map
# macro and two beside the SPI pads in the north, so its branch points fell
# on the macros, and the legalizer moved 22 of its buffers into the channel
# above copy 1, up to 1.3 mm from their registers (run r11: 38 SPI register
# clock pins at 493 ps of slew at the typical corner). A tree buffer with two
# or more loads whose loads' centre lies more than 400 um away is moved onto
# that centre, leaves first, one level a pass. The CCLK leaves lay at most
# 397 um from their loads' centre in r11 and met the clock slew limit, so
# they stay where the builder put them; trunk buffers with one load stay too.
proc relocate_clock_buffers {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  for {set pass 0} {$pass < 8} {incr pass} {
    set count 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr loads
        }
      }
      if {$loads < 2} {
        continue
      }
      set inst [$driver getInst]
      set box [$inst getBBox]
      set centre_x [expr {$sum_x / $loads}]
      set centre_y [expr {$sum_y / $loads}]
      set distance [expr {(abs($centre_x - ([$box xMin] + [$box xMax]) / 2.0) + \
        abs($centre_y - ([$box yMin] + [$box yMax]) / 2.0)) / $dbu}]
      if {$distance <= $limit} {
        continue
      }
      $inst setLocation [expr {int($centre_x - [$box getDX] / 2.0)}] [expr {int($centre_y - [$box getDY] / 2.0)}]
      lappend moved [format "%s %.0f um" [$inst getName] $distance]
      incr count
    }
    if {$count == 0} {
      break
    }
  }
  return $moved
}
set moved [relocate_clock_buffers 400.0]
puts "cts: [llength $moved] clock buffers moved onto their loads' centre: [join $moved {, }]"

# Early clock for the MISO register
# spi_miso has the tightest output budget of the chip: in shift mode the
# register launches on the falling cclk edge, the pad takes 4.34 ns into
# 8 pF, and the external delay is 10 ns of the 40 ns period. The register
# sits beside its pad in the north, on the last leaf of the SCLK register
# tree, 1.22 ns below the mux. Its clock inverter now takes the mux output
# through a buffer of its own at the mux, ahead of the register tree. The
# hold repair below covers the paths into it from the later registers.
set miso [$block findInst {u_core.u_spi.miso$_DFF_NN0_}]
if {$miso eq "NULL"} {
  error "no MISO register u_core.u_spi.miso"
}
set miso_clock [[$miso findITerm CLK] getNet]
set miso_inverter [[$miso_clock getFirstOutput] getInst]
if {![string match sg13g2_inv_* [[$miso_inverter getMaster] getName]]} {
  error "the MISO register's clock is not driven by a clock inverter"
}
set mux [$block findInst u_core.u_sclk_mux.u_cell]
set mux_net [[$mux findITerm X] getNet]
set inverter_input [$miso_inverter findITerm A]
$inverter_input disconnect
$inverter_input connect $mux_net
lassign [[$mux findITerm X] getAvgXY] found mux_x mux_y
set made [insert_buffer -buffer_cell sg13g2_buf_16 \
  -load_pins [sta::find_pin "[$miso_inverter getName]/A"] \
  -location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]] \
  -buffer_name miso_clock_buf -net_name miso_clock_net]
[[[$block findInst [get_full_name $made]] findITerm X] getNet] setSigType CLOCK
puts "cts: [$miso_inverter getName] of the MISO register taken off the register tree onto [get_full_name $made]"

# Long clock wires
# The builder's own wire repair leaves the nets from the cclk pad buffer to
# the CCLK root and the test buffer at up to 2 mm. Repeaters go on every
# clock net longer than 1,000 um; the resizer reads 1,471 um as the length
# past which a repeater pays for itself with these cells.
repair_clock_nets -max_wire_length 1000

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Constraints against the tree
# Port budgets and the forwarded clock count from the built tree once the
# SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency balance across clock gates
# The tree builder gives each clock a subtree for its ungated registers
# (clkbuf_regs_*) beside a tree to its clock gates, and the gates' own
# subtrees come out two to five buffers deep. Their mean latencies spread
# over most of a nanosecond, while the builder inserts no delay buffers
# (CTS-0033). The spread costs the copy-to-copy self-test paths and
# the macro hold budgets. Each gate or register subtree that is early gets
# one clock buffer at its input in each round, until its mean is within the tolerance
# of the target, the 90th percentile of the gate means of its clock. A few
# deep subtrees stay later than that, which keeps the buffer count down.
proc subtree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[subtree_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

proc gate_latencies {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm GCLK] ne "NULL"} {
      set input CLK
      set output [$inst findITerm GCLK]
    } elseif {[string match clkbuf_regs_* [$inst getName]]} {
      set input A
      set output [$inst findITerm X]
    } else {
      continue
    }
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set input_pin [sta::find_pin "[$inst getName]/$input"]
    set clocks [lsort [lmap clock [get_property $input_pin clocks] {get_name $clock}]]
    set sum 0.0
    set count 0
    foreach pin [subtree_sinks [$output getNet]] {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
    if {$count > 0} {
      lappend rows [list $inst $clocks [expr {$sum / $count}] $input_pin]
    }
  }
  return $rows
}

set balance_tolerance 0.06
set balance_cell [lindex [get_lib_cells */sg13g2_buf_2] 0]
set balanced 0
for {set round 0} {$round < 10} {incr round} {
  set rows [gate_latencies]
  set means [dict create]
  foreach row $rows {
    lassign $row inst clocks mean
    dict lappend means $clocks $mean
  }
  if {$round == 0} {
    set target [dict create]
    dict for {clocks values} $means {
      set values [lsort -real $values]
      dict set target $clocks [lindex $values [expr {int(0.9 * ([llength $values] - 1))}]]
    }
  }
  set early {}
  foreach row $rows {
    lassign $row inst clocks mean input_pin
    if {$mean < [dict get $target $clocks] - $balance_tolerance} {
      lappend early $input_pin
    }
  }
  puts [format "cts: balance round %d, %d of %d gates early" $round [llength $early] [llength $rows]]
  if {[llength $early] == 0} {
    break
  }
  foreach input_pin $early {
    incr balanced
    set made [insert_buffer -buffer_cell $balance_cell -load_pins $input_pin \
      -buffer_name clkbuf_balance_$balanced -net_name clknet_balance_$balanced]
    set buffer [$block findInst [get_full_name $made]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
  }
  estimate_parasitics -placement
}
puts "cts: $balanced balance buffers at clock gate inputs"
connect_supplies
detailed_placement
estimate_parasitics -placement
write_stage_summary 5_1_cts_tree

# Setup, then hold at both corners
# The hold margin covers the difference between placement estimates and
# extracted wires on the macro inputs, which need up to 1.11 ns of hold.
# With both corners loaded, the latency of the forwarded OCLK mixes them
# (slow data against a fast OCLK), so the egress bus would be repaired
# against a false window. It is left out here and measured one corner at a
# time by scripts/egress_window.tcl.
set_false_path -to [get_clocks OCLK]
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.08 -verbose
unset_path_exceptions -to [get_clocks OCLK]
connect_supplies

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $::env(FLOW_REPORTS)/5_1_cts_check.rpt

estimate_parasitics -placement
write_stage_summary 5_1_cts
write_stage_paths 5_1_cts

write_db $::env(FLOW_OUTPUT)
