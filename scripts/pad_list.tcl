# Pad list with board timing margins, written as an RST table

# Each mode and corner is timed in an openroad session of its own, because
# with several corners loaded the latency of the forwarded OCLK mixes them.
# Without PAD_MODE the script reads the pads, extracts the wires once, runs
# itself for every mode and corner and joins the results.
set script [file normalize [info script]]
set database $::env(PAD_DB)
set out $::env(PAD_OUT)
set spef [file join $out pad_list.spef]
set modes {func shift}
set corners {slow fast}

# Budgets by mode and port
# Ports are named without their bus index. The kinds are input and output
# (external delay, max and min, to a clock at its pin), from and to (a
# max_delay bound on an asynchronous port), and clock, static or unused,
# which carry no data path. In test mode the ICLK and SCLK trees hang
# below CCLK and the SPI frame reset comes from rst_n, so iclk, sclk and
# spi_cs_n reach no register in shift mode.
set budgets {
  func  ingress   {in_data in_spe in_c1j1v1 in_par}     input  ICLK  5.5  1.0
  func  egress    {out_data out_spe out_c1j1v1 out_par} output OCLK  6.0  1.0
  func  spi_in    {spi_mosi spi_cs_n}                   input  SCLK  10.0 0.0
  func  spi_out   {spi_miso}                            output SCLK  10.0 0.0
  func  reset     {rst_n}                               from   {}    10.0 {}
  func  interrupt {irq_n}                               to     {}    10.0 {}
  func  clock     {cclk iclk sclk oclk}                 clock  clock {}   {}
  func  test      {test_mode scan_en}                   static {held 0} {} {}
  shift scan_in   {in_data in_spe in_c1j1v1 in_par spi_mosi} input CCLK 10.0 0.0
  shift scan_out  {out_data out_spe out_c1j1v1 out_par spi_miso}      output CCLK 10.0 0.0
  shift reset     {rst_n}                               from   {}    10.0 {}
  shift interrupt {irq_n}                               to     {}    10.0 {}
  shift clock     {cclk oclk}                           clock  clock {}   {}
  shift unused    {iclk sclk spi_cs_n}                  unused unused {} {}
  shift test      {test_mode scan_en}                   static {held 1} {} {}
}

proc budget_of {mode port} {
  set base [regsub {\[[0-9]+\]$} $port ""]
  set found {}
  foreach {row_mode class bases kind reference max min} $::budgets {
    if {$row_mode eq $mode && [lsearch -exact $bases $base] >= 0} {
      lappend found [list $class $kind $reference $max $min]
    }
  }
  return $found
}

proc checks_of {kind} {
  switch $kind {
    input - output { return {setup hold} }
    from - to { return {setup} }
    default { return {} }
  }
}

# One mode and corner
if {[info exists ::env(PAD_MODE)]} {
  set mode $::env(PAD_MODE)
  set corner $::env(PAD_CORNER)
  define_corners $corner
  set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
  foreach lib $libraries {
    read_liberty -corner $corner $lib
  }
  read_db $database
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc [expr {$mode eq "func" ? $::env(FLOW_SDC) : $::env(SHIFT_SDC)}]
  source $::env(IHP_PLATFORM)/setRC.tcl
  set_propagated_clock [all_clocks]
  read_spef $spef
  report_worst_slack -max

  set part [open [file join $out pad_list_${mode}_$corner.part] w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set budget [budget_of $mode $name]
    if {[llength $budget] != 1} {
      continue
    }
    lassign [lindex $budget 0] class kind reference max min
    set port [get_ports $name]
    foreach check [checks_of $kind] {
      set delay [expr {$check eq "setup" ? "max" : "min"}]
      if {$kind in {input from}} {
        set paths [find_timing_paths -from $port -path_delay $delay]
      } else {
        set paths [find_timing_paths -to $port -path_delay $delay]
      }
      # One path comes back for each path group, the worst counts.
      set worst ""
      foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst eq ""} {
        puts $part [list $name $check none]
        continue
      }

      # The external delay or bound that the timer applied, from the path report
      sta::redirect_string_begin
      sta::report_path_end $worst
      set report [sta::redirect_string_end]
      set line [dict get {input {input external delay} output {output external delay} from max_delay to max_delay} $kind]
      set applied none
      regexp [format {(-?[0-9.]+)\s+-?[0-9.]+\s+(?:[v^]\s+)?%s} $line] $report -> applied
      # A head latch that is open when the bit arrives lends time, so the
      # slack is zero and the borrowed time is kept beside it.
      set borrowed -
      set borrow_limit -
      regexp {actual time borrow\s+(-?[0-9.]+)} $report -> borrowed
      regexp {max time borrow\s+(-?[0-9.]+)} $report -> borrow_limit
      set clocks {}
      foreach side {startpoint_clock endpoint_clock} {
        set clock [get_property $worst $side]
        lappend clocks [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
      }
      puts $part [list $name $check [get_property $worst slack] $applied {*}$clocks \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
        $borrowed $borrow_limit]
    }
  }
  close $part
  exit
}

# Pads and bond pads
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "pad list: $text"
}
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]

set pads {}
set bonds {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_IOPad* $master]} {
    lappend pads $inst
  } elseif {[string match bondpad_* $master]} {
    lappend bonds $inst
  }
}
# The specification's pad count
if {[llength $pads] != 95} {
  fault "[llength $pads] pad cells, not 95"
}

# Each pad cell must touch exactly one bond pad along its outer side, and
# the two must be on the same net.
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}
set supply_of_cell {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set bond_users [dict create]
set rows {}
foreach pad $pads {
  set box [$pad getBBox]
  set matched {}
  foreach bond $bonds {
    set other [$bond getBBox]
    set overlap_x [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
    set overlap_y [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
    if {$overlap_x >= 0 && $overlap_y >= 0 && ($overlap_x > 0 || $overlap_y > 0)} {
      lappend matched $bond
    }
  }
  set name [$pad getName]
  set master [[$pad getMaster] getName]
  if {[llength $matched] != 1} {
    fault "$name touches [llength $matched] bond pads"
    continue
  }
  set bond [lindex $matched 0]
  dict lappend bond_users [$bond getName] $name
  set bond_net [net_of $bond pad]
  if {$bond_net eq ""} {
    fault "bond pad [$bond getName] is not connected"
    continue
  }

  # Edge from the nearest die side, then the place along a clockwise walk
  # from the south end of the west edge
  set distances [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set bond_box [$bond getBBox]
  set x [um [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0}]]
  set y [um [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0}]]
  set along [dict get {west 1 north 1 east -1 south -1} $edge]
  set key [expr {$edge in {west east} ? $along * $y : $along * $x}]

  if {[dict exists $supply_of_cell $master]} {
    set net [dict get $supply_of_cell $master]
    if {[$bond_net getName] ne $net} {
      fault "$name is a $net pad, its bond pad is on [$bond_net getName]"
    }
    set supply_port [$block findBTerm $net]
    if {$supply_port eq "NULL" || [$supply_port getSigType] eq "SIGNAL"} {
      fault "$name: no supply port $net"
      set direction supply
    } else {
      set direction [string tolower [$supply_port getSigType]]
    }
    lappend rows [list $edge $key $master $net $direction $x $y $name ""]
    continue
  }

  set pad_net [net_of $pad pad]
  if {$pad_net eq "" || [$pad_net getName] ne [$bond_net getName]} {
    fault "$name pad pin and bond pad [$bond getName] are on different nets"
    continue
  }
  set ports [$pad_net getBTerms]
  if {[llength $ports] != 1} {
    fault "$name pad net [$pad_net getName] has [llength $ports] ports"
    continue
  }
  set port [[lindex $ports 0] getName]
  set direction [dict get {INPUT in OUTPUT out INOUT inout} [[lindex $ports 0] getIoType]]
  if {[$pad findITerm c2p_en] ne "NULL"} {
    set direction "$direction, three-state"
  }
  lappend rows [list $edge $key $master $port $direction $x $y $name $port]
}
foreach bond $bonds {
  if {![dict exists $bond_users [$bond getName]]} {
    fault "bond pad [$bond getName] belongs to no pad cell"
  } elseif {[llength [dict get $bond_users [$bond getName]]] > 1} {
    fault "bond pad [$bond getName] is shared by [dict get $bond_users [$bond getName]]"
  }
}

# Every signal port must sit on one pad and have one budget in each mode.
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend signal_ports [$bterm getName]
  }
}
set padded [lmap row $rows {lindex $row 8}]
foreach port $signal_ports {
  set count [llength [lsearch -all -exact $padded $port]]
  if {$count != 1} {
    fault "port $port is on $count pads"
  }
  foreach mode $modes {
    if {[llength [budget_of $mode $port]] != 1} {
      fault "port $port has [llength [budget_of $mode $port]] budgets in $mode mode"
    }
  }
}

# Extracted wires, shared by the timing sessions
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  fault "$database has no routed wires"
  exit 1
}
file mkdir $out
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(IHP_PLATFORM)/IHP_rcx_patterns.rules
write_spef $spef

# Timing, one session a mode and corner
set results [dict create]
foreach mode $modes {
  foreach corner $corners {
    set part [file join $out pad_list_${mode}_$corner.part]
    set log [file join $out pad_list_${mode}_$corner.log]
    file delete $part
    puts "pad list: timing $mode at $corner"
    if {[catch {exec env PAD_MODE=$mode PAD_CORNER=$corner openroad -no_init -no_splash -exit $script >& $log}] \
      || ![file exists $part]} {
      fault "the $mode session at $corner failed, see $log"
      continue
    }
    set in [open $part]
    foreach line [split [string trim [read $in]] \n] {
      dict set results $mode,$corner,[lindex $line 0],[lindex $line 1] [lrange $line 2 end]
    }
    close $in
    file delete $part
  }
}
file delete $spef

# Margins against the budgets
# A check counts only if it found a path that applied the budget, against
# the budget's clock.
set margins [dict create]
foreach port $signal_ports {
  foreach mode $modes {
    set budget [budget_of $mode $port]
    if {[llength $budget] != 1} {
      continue
    }
    lassign [lindex $budget 0] class kind reference max min
    foreach check [checks_of $kind] {
      foreach corner $corners {
        set key $mode,$corner,$port,$check
        if {![dict exists $results $key]} {
          fault "$port $check in $mode at $corner was not timed"
          continue
        }
        set result [dict get $results $key]
        if {[lindex $result 0] eq "none"} {
          fault "$port $check in $mode at $corner: no path"
          continue
        }
        lassign $result slack applied launch capture start end borrowed borrow_limit
        set wanted [expr {$check eq "setup" ? $max : $min}]
        if {$applied eq "none" || abs(abs($applied) - $wanted) > 0.005} {
          fault "$port $check in $mode at $corner: the timer applied $applied ns, the budget is $wanted ns"
        }
        set clock [expr {$kind eq "input" ? $launch : $capture}]
        if {$kind in {input output} && $clock ne $reference} {
          fault "$port $check in $mode at $corner is timed to $clock, not $reference"
        }
        if {$slack < 0} {
          fault [format "%s %s in %s at %s misses its budget by %.3f ns" $port $check $mode $corner [expr {-$slack}]]
        }
        dict set margins $key [list $slack $class $start $end $launch $capture $borrowed $borrow_limit]
      }
    }
  }
}

# Table in pad order
set order {west north east south}
set rows [lsort -command {apply {{a b} {
  set edge [expr {[lsearch $::order [lindex $a 0]] - [lsearch $::order [lindex $b 0]]}]
  expr {$edge != 0 ? $edge : ([lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1])}
}}} $rows]

proc margin_cell {mode corner port kind} {
  set values {}
  foreach check [checks_of $kind] {
    if {![dict exists $::margins $mode,$corner,$port,$check]} {
      return "n/a"
    }
    set margin [dict get $::margins $mode,$corner,$port,$check]
    lappend values [format %.3f%s [lindex $margin 0] [expr {[lindex $margin 6] eq "-" ? "" : " latch"}]]
  }
  return [join $values " / "]
}
proc budget_cell {mode port} {
  set budget [budget_of $mode $port]
  if {[llength $budget] != 1} {
    return "n/a"
  }
  lassign [lindex $budget 0] class kind reference max min
  switch $kind {
    input - output { return [format "%.1f / %.1f %s" $max $min $reference] }
    from - to { return [format "%.1f bound" $max] }
    default { return $reference }
  }
}

set header {no. edge pos cell net direction x y {func budget} {func slow} {func fast} {shift budget} {shift slow} {shift fast}}
set table [list $header]
set number 0
set position 0
set last_edge ""
set edge_count [dict create west 0 north 0 east 0 south 0]
foreach row $rows {
  lassign $row edge key master net direction x y name port
  incr number
  set position [expr {$edge eq $last_edge ? $position + 1 : 1}]
  set last_edge $edge
  dict incr edge_count $edge
  set cells [list $number $edge $position $master "``$net``" $direction [format %.1f $x] [format %.1f $y]]
  foreach mode $modes {
    if {$port eq ""} {
      lappend cells "" "" ""
      continue
    }
    set kind [lindex [lindex [budget_of $mode $port] 0] 1]
    lappend cells [budget_cell $mode $port]
    foreach corner $corners {
      lappend cells [margin_cell $mode $corner $port $kind]
    }
  }
  lappend table $cells
}

set widths {}
foreach column [lindex $table 0] {
  lappend widths 0
}
foreach cells $table {
  set index 0
  foreach cell $cells {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
set rule [join [lmap width $widths {string repeat = $width}] " "]
proc table_line {cells widths} {
  set parts {}
  foreach cell $cells width $widths {
    lappend parts [format "%-*s" $width $cell]
  }
  return [string trimright [join $parts " "]]
}

set run ""
if {[info exists ::env(PAD_RUN)]} {
  set run $::env(PAD_RUN)
}
set checksum [string range [lindex [exec sha256sum $database] 0] 0 11]
if {$run eq ""} {
  set title "Pad list from scripts/pad_list.tcl, $database"
  set origin $database
} else {
  set title "Pad list from scripts/pad_list.tcl, run $run"
  set origin "$database of run $run"
}
set rst [open [file join $out pad_list.rst] w]
puts $rst ".. Generated by scripts/pad_list.tcl, replaced as a whole by make pad-list"
puts $rst ""
puts $rst $title
puts $rst [string repeat ~ [string length $title]]
puts $rst ""
puts $rst "Generated by scripts/pad_list.tcl from $origin"
puts $rst "(sha256 $checksum...). Margins are the worst slack in ns, setup / hold."
puts $rst ""
puts $rst $rule
puts $rst [table_line [lindex $table 0] $widths]
puts $rst $rule
foreach cells [lrange $table 1 end] {
  puts $rst [table_line $cells $widths]
}
puts $rst $rule
puts $rst ""
puts $rst ".. End of the generated pad list"
close $rst

# Margin summary
proc borrow_note {borrowed limit} {
  if {$borrowed eq "-"} {
    return ""
  }
  return [format ", latch borrows %.2f of %.2f ns, %.2f ns left" $borrowed $limit [expr {$limit - $borrowed}]]
}
# Among latch ends, which all have zero slack, the one with the least
# borrow left is the worst.
proc rank {entry} {
  lassign $entry slack port start end launch capture borrowed limit
  return [expr {$borrowed eq "-" ? $slack : $slack + 1e-6 * ($limit - $borrowed)}]
}
set text [open [file join $out pad_list.txt] w]
puts $text "Pad list and board timing margins, ns, from $database (sha256 $checksum...)"
puts $text "[llength $rows] pads: west [dict get $edge_count west], north [dict get $edge_count north],\
  east [dict get $edge_count east], south [dict get $edge_count south]; [llength $bonds] bond pads;\
  [llength $signal_ports] signal ports"
puts $text ""
puts $text "Worst margin by budget"
puts $text [format "%-5s %-6s %-9s %-5s %8s  %-14s %s" mode corner budget check margin port path]
foreach mode $modes {
  foreach corner $corners {
    foreach {row_mode class bases kind reference max min} $budgets {
      if {$row_mode ne $mode} {
        continue
      }
      foreach check [checks_of $kind] {
        set worst ""
        dict for {key value} $margins {
          lassign [split $key ,] key_mode key_corner key_port key_check
          if {$key_mode eq $mode && $key_corner eq $corner && $key_check eq $check && [lindex $value 1] eq $class} {
            set candidate [list [lindex $value 0] $key_port {*}[lrange $value 2 end]]
            if {$worst eq "" || [rank $candidate] < [rank $worst]} {
              set worst $candidate
            }
          }
        }
        if {$worst eq ""} {
          continue
        }
        lassign $worst slack port start end launch capture borrowed borrow_limit
        puts $text [format "%-5s %-6s %-9s %-5s %8.3f  %-14s %s (%s) to %s (%s)%s" \
          $mode $corner $class $check $slack $port $start $launch $end $capture [borrow_note $borrowed $borrow_limit]]
      }
    }
  }
}
puts $text ""
puts $text "Every port"
foreach key [lsort -dictionary [dict keys $margins]] {
  lassign [split $key ,] mode corner port check
  lassign [dict get $margins $key] slack class start end launch capture borrowed borrow_limit
  puts $text [format "%-5s %-6s %-14s %-5s %8.3f  %s (%s) to %s (%s)%s" \
    $mode $corner $port $check $slack $start $launch $end $capture [borrow_note $borrowed $borrow_limit]]
}
close $text
set in [open [file join $out pad_list.txt]]
set summary [read $in]
close $in
puts [string range $summary 0 [string first "\nEvery port" $summary]]
puts "pad list: table in [file join $out pad_list.rst], margins in [file join $out pad_list.txt]"

if {[llength $faults] > 0} {
  puts "pad list: FAIL ([llength $faults] faults)"
  exit 1
}
puts "pad list: PASS ([llength $rows] pads, [dict size $margins] timing checks)"
