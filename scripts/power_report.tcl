# Power by group from the workload's activity

set corner $::env(POWER_CORNER)
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# Reference total
set reference_file [file join $::env(POWER_OUT) report_power.txt]
report_power -digits 6 > $reference_file
set in [open $reference_file]
set reference_text [read $in]
close $in
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $reference_text -> ref_internal ref_switching ref_leakage ref_total]} {
  puts "power report: FAIL, no total line in $reference_file"
  exit 1
}

# Activity coverage
# A pin that the SAIF misses falls back to the default activity, so a SAIF
# of another netlist or scope would still give a plausible total. Pins of an
# ungated clock take the clock's own activity, which the SAIF agrees with.
# The macros' read-data pins and their loads stay unknown, because OpenSTA
# takes a pin with a rising_edge arc for a register output and drops its
# annotation.
set annotated 0
set pins 0
foreach pin [get_pins -of_objects [get_cells *]] {
  if {[get_nets -quiet -of_objects $pin] eq ""} {
    continue
  }
  incr pins
  if {[lindex [get_property $pin activity] 2] in {saif clock constant}} {
    incr annotated
  }
}

# Groups
set groups {macro clock register delay logic pad_out pad_in}
set labels {
  macro    "SRAM macros"
  clock    "clock trees"
  register "registers"
  delay    "hold and delay cells"
  logic    "other logic"
  pad_out  "pads, output"
  pad_in   "pads, input and supply"
}
foreach group $groups {
  dict set power $group {0.0 0.0 0.0}
  dict set cells $group 0
}

# A cell that drives a clock net counts as clock tree, so the clock nets'
# switching is there too. The clock input pads stay with the pads.
proc clock_driver {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      return 1
    }
  }
  return 0
}

set physical {CORE_SPACER PAD_SPACER COVER CORE_ANTENNACELL}
foreach register [all_registers -cells] {
  set is_register([get_full_name $register]) 1
}
set pad_toggles 0.0
set scene [sta::cmd_scene]

foreach inst [get_cells *] {
  set type [[[sta::sta_to_db_inst $inst] getMaster] getType]
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {$type eq "BLOCK"} {
    set group macro
  } elseif {$type eq "PAD_OUTPUT"} {
    set group pad_out
    set pad_toggles [expr {$pad_toggles + [lindex [get_property [get_pins -of_objects $inst -filter "lib_pin_name==pad"] activity] 0]}]
  } elseif {[string match PAD* $type]} {
    set group pad_in
  } elseif {[clock_driver $inst]} {
    set group clock
  } elseif {[string match hold* $name] || [string match sg13g2_dlygate* $cell]} {
    set group delay
  } elseif {[info exists is_register($name)]} {
    set group register
  } else {
    set group logic
  }
  set sums {}
  foreach value [lrange [sta::instance_power $inst $scene] 0 2] total [dict get $power $group] {
    lappend sums [expr {$total + $value}]
  }
  dict set power $group $sums
  if {$type ni $physical} {
    dict incr cells $group
  }
}

# Table, mW
set table_file [file join $::env(POWER_OUT) power.txt]
set out [open $table_file w]
puts $out "Power by group, mW, $corner, from $::env(POWER_DB) and $::env(POWER_SAIF)"
puts $out [format "%-24s %6s %9s %9s %9s %9s %6s" group cells internal switching leakage total share]
set sum {0.0 0.0 0.0}
foreach group $groups {
  set sum [lmap total $sum value [dict get $power $group] {expr {$total + $value}}]
}
set grand [expr [join $sum +]]
foreach group $groups {
  lassign [dict get $power $group] internal switching leakage
  set total [expr {$internal + $switching + $leakage}]
  puts $out [format "%-24s %6d %9.3f %9.3f %9.3f %9.3f %5.1f%%" [dict get $labels $group] [dict get $cells $group] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] [expr {100.0 * $total / $grand}]]
}
lassign $sum internal switching leakage
puts $out [format "%-24s %6s %9.3f %9.3f %9.3f %9.3f" total "" \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$grand * 1e3}]]
puts $out [format "%-24s %6s %9.3f %9.3f %9.3f %9.3f" report_power "" \
  [expr {$ref_internal * 1e3}] [expr {$ref_switching * 1e3}] [expr {$ref_leakage * 1e3}] [expr {$ref_total * 1e3}]]
puts $out [format "Activity known on %d of %d pins" $annotated $pins]
puts $out [format "Output pad pins toggle %.4g times a second in all" $pad_toggles]
close $out
puts [exec cat $table_file]

# Verdict
set failures 0
set deviation [expr {abs($grand - $ref_total) / $ref_total}]
if {$deviation > 0.01} {
  puts [format "power report: groups sum to %.3f mW, report_power gives %.3f mW (%.2f%% apart, 1%% allowed)" \
    [expr {$grand * 1e3}] [expr {$ref_total * 1e3}] [expr {100.0 * $deviation}]]
  incr failures
}
if {$pins == 0 || $annotated < 0.95 * $pins} {
  puts "power report: activity is known on $annotated of $pins pins, under 95%"
  incr failures
}
if {$failures > 0} {
  puts "power report: FAIL"
  exit 1
}
puts [format "power report: PASS, %.3f mW, within %.3f%% of report_power" [expr {$grand * 1e3}] [expr {100.0 * $deviation}]]
