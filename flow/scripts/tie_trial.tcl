# Tie routing trial for design review E5, outside the flow
#
# Routes the global-routed database again with one variant of the tie
# keep-outs (flow/scripts/tie_keepouts.tcl), then counts the sinks that can
# be cut on Metal2 and Metal3. The flow's route stage uses the track
# variant; this script writes only build/trials/.
#
#   TIE_TRIAL  via2, track or jog   the keep-outs of that variant
#              oneway               track, with Metal2 routed in its
#                                   preferred direction only (the whole
#                                   chip), against wrong-way jogs
#              redeal               track, then up to three passes that
#                                   deal each spare input still without a
#                                   Metal2 segment of its own to the
#                                   cluster's other tie of the same
#                                   polarity and route the two nets again
#                                   (a sink moves at most once)

source [file dirname [info script]]/tie_cut.tcl
source [file dirname [info script]]/tie_keepouts.tcl

set trial $::env(TIE_TRIAL)
if {[lsearch -exact {via2 track jog oneway redeal} $trial] < 0} {
  error "tie_trial: TIE_TRIAL is $trial, not via2, track, jog, oneway or redeal"
}
# Spare inputs with no Metal2 segment of their own, as {net pin}
proc sinks_apart {} {
  set apart {}
  foreach net [tie_nets] {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set pin "pin:[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver $pin
      } else {
        lappend sinks $pin
      }
    }
    set edges [net_wire_graph $net]
    set whole [reached_nodes $edges $driver]
    set own [dict create]
    set index 0
    foreach edge $edges {
      if {[lindex $edge 2] eq "Metal2"} {
        set lost [lost_sinks $whole [reached_nodes $edges $driver $index] $sinks]
        if {[llength $lost] == 1} {
          dict set own [lindex $lost 0] 1
        }
      }
      incr index
    }
    foreach sink $sinks {
      if {![dict exists $own $sink]} {
        lappend apart [list [$net getName] [string range $sink 4 end]]
      }
    }
  }
  return $apart
}

proc redeal_ties {drc_report passes} {
  set block [ord::get_db_block]
  set moved [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set todo {}
    foreach miss [sinks_apart] {
      lassign $miss from pin
      if {[regexp {^(spare_[0-9]+)_(low|high)([01])$} $from -> prefix polarity index] && ![dict exists $moved $pin]} {
        lappend todo [list $from $pin ${prefix}_${polarity}[expr {1 - $index}]]
      }
    }
    puts "tie_trial: redeal pass $pass, [llength $todo] sinks to move"
    if {[llength $todo] == 0} {
      break
    }
    global_route -start_incremental
    set touched [dict create]
    foreach item $todo {
      lassign $item from pin to
      set iterm [$block findITerm $pin]
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      [$block findNet $from] setDoNotTouch 0
      [$block findNet $to] setDoNotTouch 0
      $iterm disconnect
      $iterm connect [$block findNet $to]
      $inst setDoNotTouch $kept
      dict set touched $from 1
      dict set touched $to 1
      dict set moved $pin $to
    }
    foreach name [dict keys $touched] {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
    foreach name [dict keys $touched] {
      [$block findNet $name] setDoNotTouch 1
    }
  }
  puts "tie_trial: redeal, [dict size $moved] sinks moved"
}

read_db $::env(TIE_INPUT)
lassign [tie_keepouts_create [expr {$trial in {oneway redeal} ? "track" : $trial}]] keepouts sinks left_out
puts "tie_trial: $trial, $sinks tie sinks, [llength $keepouts] keep-outs, $left_out Metal2 keep-outs left out beside other pins"

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_thread_count $::env(THREADS)
if {$trial eq "oneway"} {
  detailed_route_set_unidirectional_layer Metal2
}
detailed_route -output_drc $::env(TIE_OUT)/tie_$trial.drc.rpt -verbose 1
if {$trial eq "redeal"} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  redeal_ties $::env(TIE_OUT)/tie_$trial.drc.rpt 3
}
tie_keepouts_remove $keepouts

set markers 0
if {[file exists $::env(TIE_OUT)/tie_$trial.drc.rpt]} {
  set in [open $::env(TIE_OUT)/tie_$trial.drc.rpt]
  foreach line [split [read $in] \n] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $in
}
set out [open $::env(TIE_OUT)/tie_$trial.txt w]
puts $out "tie_trial: $trial, $markers router markers"
foreach layer {Metal2 Metal3} {
  lassign [tie_cut_report $::env(TIE_OUT)/tie_$trial.$layer.misses $layer] line misses
  puts $out "tie_trial: $trial, $line"
}
close $out
write_db $::env(TIE_OUT)/tie_$trial.odb
