# Scan chain stitching by location, between global and detailed placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan_clocks.tcl
load_stage_db

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count 8

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "library cell $name is not loaded"
  }
  return $master
}

set latch_master [find_master sg13g2_dllrq_1]
set head_latch_master [find_master sg13g2_dlhq_1]
set tie_master [find_master sg13g2_tiehi]
set mux_master [find_master sg13g2_mux2_1]
set test_mode [scan_pad_net test_mode]

# Flops by clock domain
# A domain is a clock root and an edge. In test mode every root carries CCLK,
# but each root has its own tree, so a change of root or edge along a chain
# gets a lockup latch.
set flops {}
foreach inst [$block getInsts] {
  if {![scan_is_flop [$inst getMaster]]} {
    continue
  }
  set name [$inst getName]
  if {[$inst findITerm SCD] eq "NULL"} {
    error "flop $name ([[$inst getMaster] getName]) has no scan input"
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "flop $name is already stitched"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set inst_of($name) $inst
  set clock_of($name) $clock_net
  set domain_of($name) [scan_clock_root $clock_net]
  set box [$inst getBBox]
  set x_of($name) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y_of($name) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops $name
}
puts "scan_stitch: [llength $flops] flops"

# Shift runs
# A flop whose output only feeds the D pin of one flop on the same clock net
# stays directly ahead of it in the chain. This keeps every synchronizer pair
# together, so no chain and no lockup latch starts from a first stage.
foreach name $flops {
  set q_net [[$inst_of($name) findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst_of($name)} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$q_net getBTerms]] > 0} {
    continue
  }
  set load [lindex $loads 0]
  set next [[$load getInst] getName]
  if {[[$load getMTerm] getName] eq "D" && [info exists clock_of($next)] &&
      $clock_of($next) eq $clock_of($name) && ![info exists previous_of($next)]} {
    set next_of($name) $next
    set previous_of($next) $name
  }
}

# Synchronizer first stages by name: a tsi_sync capture bit with its q bit,
# or stage 0 of a tsi_reset_sync. A pair that the structure missed is joined
# here, as long as both stages share a clock net.
foreach name $flops {
  set base_of([lindex [split $name \$] 0]) $name
}
set first_stages 0
foreach name $flops {
  set base [lindex [split $name \$] 0]
  set second ""
  if {[regexp {^(.*)\.capture(.*)$} $base -> path bit] && [info exists base_of($path.q$bit)]} {
    set second $base_of($path.q$bit)
  } elseif {[regexp {^(.*)\.stages(\\?\[)0(\\?\])$} $base -> path open close] &&
            [info exists base_of($path.stages${open}1$close)]} {
    set second $base_of($path.stages${open}1$close)
  }
  if {$second eq ""} {
    continue
  }
  set first_stage($name) $second
  incr first_stages
  if {![info exists next_of($name)] && ![info exists previous_of($second)] &&
      $clock_of($name) eq $clock_of($second)} {
    set next_of($name) $second
    set previous_of($second) $name
  }
}
puts "scan_stitch: $first_stages synchronizer first stages"

proc take_run {start} {
  global next_of unit_done
  set unit {}
  for {set flop $start} {$flop ne "" && ![info exists unit_done($flop)]} {} {
    lappend unit $flop
    set unit_done($flop) 1
    set flop [expr {[info exists next_of($flop)] ? $next_of($flop) : ""}]
  }
  return $unit
}

set units {}
foreach name $flops {
  if {![info exists previous_of($name)]} {
    lappend units [take_run $name]
  }
}
# Runs that close on themselves have no start, so they are opened anywhere.
foreach name $flops {
  if {![info exists unit_done($name)]} {
    lappend units [take_run $name]
  }
}

# Order by location
# Falling-edge domains come first, so a chain only ever passes from a falling
# to a rising edge. Each domain is walked as a serpentine of horizontal strips
# one mean flop pitch high. On the chip netlist that gave 146 mm of chain in
# all, against 168 mm with strips of 1.7 pitches.
set domains {}
foreach unit $units {
  set domain $domain_of([lindex $unit 0])
  if {![info exists domain_units($domain)]} {
    lappend domains $domain
  }
  lappend domain_units($domain) $unit
}
set domains [lsort -index 0 [lsort -index 1 $domains]]
set falling {}
set rising {}
foreach domain $domains {
  if {[lindex $domain 1] eq "fall"} {
    lappend falling $domain
  } else {
    lappend rising $domain
  }
}

set sequence {}
foreach domain [concat $falling $rising] {
  set xs {}
  set ys {}
  foreach unit $domain_units($domain) {
    lappend xs $x_of([lindex $unit 0])
    lappend ys $y_of([lindex $unit 0])
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set area [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - $x_min) * max(1.0, [tcl::mathfunc::max {*}$ys] - $y_min)}]
  set strip [expr {max(5.0, sqrt($area / [llength $domain_units($domain)]))}]
  set keyed {}
  foreach unit $domain_units($domain) {
    set row [expr {int(($y_of([lindex $unit 0]) - $y_min) / $strip)}]
    set along [expr {$row % 2 ? -$x_of([lindex $unit 0]) : $x_of([lindex $unit 0])}]
    lappend keyed [list $row $along $unit]
  }
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend sequence [lindex $entry 2]
  }
  puts [format "scan_stitch: domain %-4s %-4s %5d flops, %5d units, strip %.1f um" \
    {*}$domain [llength [concat {*}$domain_units($domain)]] [llength $domain_units($domain)] $strip]
}

# Balanced cuts
# Each cut falls on the unit boundary nearest to an equal share, so runs are
# never split and lengths differ by a few flops at most.
set total [llength $flops]
set boundaries {}
set count 0
foreach unit $sequence {
  incr count [llength $unit]
  lappend boundaries $count
}
set cuts {}
set last_cut 0
for {set k 1} {$k < $chain_count} {incr k} {
  set target [expr {round(double($k) * $total / $chain_count)}]
  set best -1
  foreach boundary $boundaries {
    if {$boundary > $last_cut && ($best < 0 || abs($boundary - $target) < abs($best - $target))} {
      set best $boundary
    }
  }
  lappend cuts $best
  set last_cut $best
}
lappend cuts $total

set chain_units {}
set chain {}
set count 0
set k 0
foreach unit $sequence {
  lappend chain $unit
  incr count [llength $unit]
  if {$count == [lindex $cuts $k]} {
    lappend chain_units $chain
    set chain {}
    incr k
  }
}
if {[llength $chain_units] != $chain_count} {
  error "cut the flops into [llength $chain_units] chains instead of $chain_count"
}

# Order along each chain
# Every chain enters from its in_data pad on the west edge and leaves by its
# out_data pad on the east edge. Each run of one clock domain is walked west
# to east as a serpentine of square tiles, and within a tile the flops of
# one clock net (one clock gate) are taken together. A hop between two
# gates' subtrees carries their skew on a bare Q to SCD wire: with the flops
# walked by position alone, most shift-mode hold repair fell on such hops,
# and with each gate's flops walked as one group the chains grew fourfold.
# The domain order, and with it the lockup latches, stays as cut.
set tile 40.0
set chains {}
foreach units $chain_units {
  set segments {}
  set segment {}
  foreach unit $units {
    if {[llength $segment] > 0 && $domain_of([lindex $segment end 0]) ne $domain_of([lindex $unit 0])} {
      lappend segments $segment
      set segment {}
    }
    lappend segment $unit
  }
  lappend segments $segment
  set chain {}
  foreach segment $segments {
    set x_min [tcl::mathfunc::min {*}[lmap unit $segment {set x_of([lindex $unit 0])}]]
    set y_min [tcl::mathfunc::min {*}[lmap unit $segment {set y_of([lindex $unit 0])}]]
    set keyed {}
    foreach unit $segment {
      set first [lindex $unit 0]
      set column [expr {int(($x_of($first) - $x_min) / $tile)}]
      set row [expr {int(($y_of($first) - $y_min) / $tile)}]
      set along [expr {$column % 2 ? -$row : $row}]
      set within [expr {$column % 2 ? -$y_of($first) : $y_of($first)}]
      lappend keyed [list $column $along [$clock_of($first) getName] $within $unit]
    }
    set keyed [lsort -real -index 3 $keyed]
    set keyed [lsort -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    foreach entry [lsort -integer -index 0 $keyed] {
      lappend chain {*}[lindex $entry 4]
    }
  }
  lappend chains $chain
}

proc distance {x0 y0 x1 y1} {
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc place_near {inst x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc iterm_location {iterm} {
  set dbu [[ord::get_db_block] getDefUnits]
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Launch flop and output path of a chip output, walked back from its pad
# through the delay line to the first register
proc launch_path {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set sink ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      set sink [[$iterm getInst] findITerm c2p]
    }
  }
  if {$sink eq "" || $sink eq "NULL"} {
    error "port $port has no output pad"
  }
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver [scan_driver [$sink getNet]]
    if {$driver eq ""} {
      error "output $port: undriven net [[$sink getNet] getName]"
    }
    set inst [$driver getInst]
    if {[scan_is_flop [$inst getMaster]]} {
      return [list $inst $sink]
    }
    if {![get_property [scan_lib_cell [$inst getMaster]] is_buffer]} {
      error "output $port: [$inst getName] ([[$inst getMaster] getName]) lies between the launch flop and the pad"
    }
    set sink [$inst findITerm A]
  }
  error "output $port: no launch flop within 50 cells"
}

# Stitching
set lockups {}
set chain_wire {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set scan_in [scan_pad_net "in_data\[$k\]"]
  lassign [iterm_location [scan_driver $scan_in]] x y
  set previous_net $scan_in
  set previous ""
  set wire 0.0
  set latch_count 0
  foreach name $chain {
    set inst $inst_of($name)
    lassign $domain_of($name) root edge
    if {$previous eq "" && $edge eq "rise" && $root ne "iclk"} {
      # Head latch
      # The data inputs are line-clock inputs in normal operation, where the
      # path to a first register on another tree is a crossing bounded to
      # 10 ns, and the tester may change them right after the shift edge,
      # which needs delay at that register. A latch open while the first
      # register's clock is high takes the bit at the falling edge instead,
      # half a period later, so the path needs no delay at all.
      set latch [odb::dbInst_create $block $head_latch_master scan_lockup_head_$k]
      set latch_net [odb::dbNet_create $block scan_lockup_head_q_$k]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE] connect $clock_of($name)
      [$latch findITerm Q] connect $latch_net
      place_near $latch $x_of($name) $y_of($name)
      lappend lockups [list scan_lockup_head_$k $k -1 "in_data\[$k\]" $name {scan in} $domain_of($name)]
      set previous_net $latch_net
    }
    if {$previous ne "" && $domain_of($previous) ne $domain_of($name)} {
      # Lockup latch
      # It is open while the launching flop's clock is low, so a bit launched
      # on a rising edge reaches the next domain half a cycle later, which
      # covers the skew between the two trees.
      set suffix "${k}_$latch_count"
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$suffix]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$suffix]
      set tie_net [odb::dbNet_create $block scan_lockup_high_$suffix]
      set latch_net [odb::dbNet_create $block scan_lockup_q_$suffix]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect $clock_of($previous)
      [$latch findITerm Q] connect $latch_net
      place_near $latch $x_of($previous) $y_of($previous)
      place_near $tie $x_of($previous) $y_of($previous)
      lappend lockups [list scan_lockup_$suffix $k [lsearch -exact $chain $previous] $previous $name \
        $domain_of($previous) $domain_of($name)]
      set previous_net $latch_net
      incr latch_count
    }
    [$inst findITerm SCD] connect $previous_net
    set wire [expr {$wire + [distance $x $y $x_of($name) $y_of($name)]}]
    set x $x_of($name)
    set y $y_of($name)
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      set q_net [odb::dbNet_create $block scan_q_$name]
      [$inst findITerm Q] connect $q_net
    }
    set previous_net $q_net
    set previous $name
  }

  # Scan output
  # A mux beside the launch flop, ahead of the delay line, passes the chain
  # end to out_data[k] while test_mode is high.
  lassign [launch_path "out_data\[$k\]"] launch path_pin
  set core_net [$path_pin getNet]
  set mux [odb::dbInst_create $block $mux_master scan_out_mux_$k]
  set mux_net [odb::dbNet_create $block scan_out_$k]
  [$mux findITerm A0] connect $core_net
  [$mux findITerm A1] connect $previous_net
  [$mux findITerm S] connect $test_mode
  [$mux findITerm X] connect $mux_net
  # The delay line cells are do-not-touch, so the mark is lifted while the
  # first one moves to the mux output.
  set delay_cell [$path_pin getInst]
  set kept [$delay_cell isDoNotTouch]
  $delay_cell setDoNotTouch 0
  $path_pin disconnect
  $path_pin connect $mux_net
  $delay_cell setDoNotTouch $kept
  lassign [iterm_location [$launch findITerm Q]] launch_x launch_y
  place_near $mux $launch_x $launch_y
  set wire [expr {$wire + [distance $x $y $launch_x $launch_y]}]
  set last_of($k) $previous
  lappend chain_wire [expr {$wire / 1000.0}]
}

# Checks
# No chain and no lockup latch may start from the first stage of a
# synchronizer.
set launchers {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend launchers $last_of($k)
}
foreach lockup $lockups {
  if {[lindex $lockup 2] >= 0} {
    lappend launchers [lindex $lockup 3]
  }
}
foreach name $launchers {
  if {[info exists first_stage($name)]} {
    error "a chain or a lockup latch starts from synchronizer first stage $name"
  }
}

connect_supplies

# Reports
set chain_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "$::env(FLOW_REPORTS)/scan_chains.txt"}]
set report [open $chain_file w]
puts $report "# chain position instance clock edge x_um y_um"
for {set k 0} {$k < $chain_count} {incr k} {
  set position 0
  foreach name [lindex $chains $k] {
    puts $report [format "%d %d %s %s %s %.2f %.2f" $k $position $name {*}$domain_of($name) $x_of($name) $y_of($name)]
    incr position
  }
}
close $report

set lengths {}
foreach chain $chains {
  lappend lengths [llength $chain]
}
set summary [open [file join [file dirname $chain_file] scan_summary.txt] w]
puts $summary [format "%d flops in %d chains, lengths %d to %d, %d lockup latches" \
  $total $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [llength $lockups]]
puts $summary ""
puts $summary [format "%-5s %-6s %-7s %-8s %-12s %-13s %s" chain length lockups wire_mm scan_in scan_out "last flop"]
for {set k 0} {$k < $chain_count} {incr k} {
  set count 0
  foreach lockup $lockups {
    if {[lindex $lockup 1] == $k} {
      incr count
    }
  }
  puts $summary [format "%-5d %-6d %-7d %-8.2f %-12s %-13s %s" $k [lindex $lengths $k] $count \
    [lindex $chain_wire $k] "in_data\[$k\]" "out_data\[$k\]" $last_of($k)]
}
puts $summary ""
foreach lockup $lockups {
  lassign $lockup latch k position from to from_domain to_domain
  puts $summary [format "%s chain %d after position %d: %s %s to %s %s (%s to %s)" \
    $latch $k $position {*}$from_domain {*}$to_domain $from $to]
}
close $summary
puts "scan_stitch: chain lengths $lengths, [llength $lockups] lockup latches"

if {[info exists ::env(SCAN_NETLIST)]} {
  write_verilog $::env(SCAN_NETLIST)
} else {
  write_verilog [file rootname [file rootname $::env(FLOW_OUTPUT)]].v
}
write_db $::env(FLOW_OUTPUT)
