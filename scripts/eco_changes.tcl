# Cell and net changes of the ECO against the frozen chip
#
# Usage: openroad -no_init -exit scripts/eco_changes.tcl
# with FROZEN_DB (default build/flow/6_final.odb) and ECO_DB (default
# build/eco/6_final.odb)

set frozen_file [expr {[info exists ::env(FROZEN_DB)] ? $::env(FROZEN_DB) : "build/flow/6_final.odb"}]
set eco_file [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "build/eco/6_final.odb"}]
foreach file [list $frozen_file $eco_file] {
  if {![file exists $file]} {
    puts stderr "eco-changes: no database $file"
    exit 1
  }
}

# Both databases in one session
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $frozen_file
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $eco_file

# Signal pins of every instance but fill
# A cell without a signal output (an antenna diode) is flagged, because the
# sign-off frozen check leaves such cells out as it does fill.
proc instances {db} {
  set found [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set pins [dict create]
    set drives {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      set name [expr {$net eq "NULL" ? "-" : [string map {\\ ""} [$net getName]]}]
      dict set pins [[$iterm getMTerm] getName] $name
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL"} {
        lappend drives $name
      }
    }
    set logic [expr {[llength $drives] > 0 || ![$master isCore]}]
    dict set found [string map {\\ ""} [$inst getName]] [dict create \
      master [$master getName] core [$master isCore] logic $logic \
      place [$inst getLocation] pins $pins drives $drives]
  }
  return $found
}

set was [instances $frozen_db]
set now [instances $eco_db]
set common 0
foreach name [dict keys $now] {
  incr common [dict exists $was $name]
}
if {$common == 0} {
  puts stderr "eco-changes: $frozen_file and $eco_file share no instance"
  exit 1
}

# Changes, one row a pin
# Each row is {instance master change pin net was}.
set rows {}
set added 0
set removed 0
set moved 0
set resized 0
set added_logic 0
set removed_logic 0
set moved_logic 0
dict for {name cell} $now {
  set master [dict get $cell master]
  set core [dict get $cell core]
  set logic [dict get $cell logic]
  if {![dict exists $was $name]} {
    incr added $core
    incr added_logic [expr {$core && $logic}]
    dict for {pin net} [dict get $cell pins] {
      if {!$logic || [lsearch -exact [dict get $cell drives] $net] >= 0} {
        lappend rows [list $name $master added $pin $net ""]
      }
    }
    continue
  }
  set old [dict get $was $name]
  if {[dict get $old master] ne $master} {
    incr resized $core
    lappend rows [list $name $master resized "" "" [dict get $old master]]
  }
  if {[dict get $old place] ne [dict get $cell place]} {
    incr moved $core
    incr moved_logic [expr {$core && $logic}]
    lappend rows [list $name $master moved "" "" ""]
  }
  dict for {pin net} [dict get $cell pins] {
    set before [expr {[dict exists $old pins $pin] ? [dict get $old pins $pin] : "-"}]
    if {$before ne $net} {
      lappend rows [list $name $master reconnected $pin $net $before]
    }
  }
}
dict for {name cell} $was {
  if {![dict exists $now $name]} {
    incr removed [dict get $cell core]
    incr removed_logic [expr {[dict get $cell core] && [dict get $cell logic]}]
    lappend rows [list $name [dict get $cell master] removed "" "" ""]
  }
}

# Rows that differ only in bit indices and synthesis numbers are merged
proc pattern {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {^_[0-9]+_$} $name {_*_} name
  regsub {_[0-9]+$} $name {_*} name
  return $name
}
set groups [dict create]
foreach row $rows {
  lassign $row name master change pin net before
  dict lappend groups [list [pattern $name] $master $change $pin [pattern $net]] [list $name $net $before]
}
set lines {}
dict for {key members} $groups {
  lassign $key name master change pin net
  set names [lsort -unique [lmap member $members {lindex $member 0}]]
  set befores [lsort -unique [lmap member $members {lindex $member 2}]]
  if {[llength $names] == 1} {
    lassign [lindex $members 0] name net
  }
  if {[llength $befores] == 1 && [lindex $befores 0] ne ""} {
    set change "$change from ``$befores``"
  }
  lappend lines [list "``$name``" $master [llength $names] $change $pin [expr {$net eq "" ? "" : "``$net``"}]]
}

# Added cells by name, reconnected pins by the net that they moved to
set lines [lsort -command {apply {{a b} {
  lassign $a name_a - - change_a - net_a
  lassign $b name_b - - change_b - net_b
  set kind_a [lindex $change_a 0]
  set kind_b [lindex $change_b 0]
  set key_a [expr {$kind_a eq "reconnected" ? "$kind_a $net_a $name_a" : "$kind_a $name_a"}]
  set key_b [expr {$kind_b eq "reconnected" ? "$kind_b $net_b $name_b" : "$kind_b $name_b"}]
  return [string compare -nocase $key_a $key_b]
}}} $lines]

# Table
set header {instance master count change pin net}
set widths {}
foreach column {0 1 2 3 4 5} {
  set width [string length [lindex $header $column]]
  foreach line $lines {
    set width [expr {max($width, [string length [lindex $line $column]])}]
  }
  lappend widths $width
}
proc line {widths row} {
  set cells {}
  foreach width $widths text $row {
    lappend cells [format "%-*s" $width $text]
  }
  return [string trimright [join $cells "  "]]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
puts $rule
puts [line $widths $header]
puts $rule
foreach row $lines {
  puts [line $widths $row]
}
puts $rule

# Instance change
# Ours takes every standard cell but fill, against the frozen count. The
# sign-off frozen check leaves out cells without a signal output, and its
# goal divides by the placed cells after the ECO.
set frozen_cells 0
foreach cell [dict values $was] {
  incr frozen_cells [dict get $cell core]
}
set eco_cells 0
foreach cell [dict values $now] {
  incr eco_cells [dict get $cell core]
}
puts ""
puts [format "ECO script count: %d added, %d removed, %d moved, %d resized, of %d frozen cells, change %.3f%% against 2%%" \
  $added $removed $moved $resized $frozen_cells [expr {100.0 * ($added + $removed + $moved) / $frozen_cells}]]
puts [format "sign-off count: %d added, %d removed, %d moved, of %d placed cells after the ECO, change %.3f%% against 2%%" \
  $added_logic $removed_logic $moved_logic $eco_cells [expr {100.0 * ($added_logic + $removed_logic + $moved_logic) / $eco_cells}]]
puts [format "left out of the sign-off count: %d added, %d removed and %d moved cells without a signal output" \
  [expr {$added - $added_logic}] [expr {$removed - $removed_logic}] [expr {$moved - $moved_logic}]]
puts [format "frozen %s, ECO %s, %d instances in both" $frozen_file $eco_file $common]
exit 0
