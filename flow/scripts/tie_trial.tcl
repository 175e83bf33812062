# Tie routing trial for design review E5, outside the flow
#
# Routes the global-routed database again with keep-outs that push every
# tie of a spare input and of a REVISION bit onto a Metal2 segment of its
# own, then counts the sinks that can be cut on Metal2 and Metal3. The
# flow does not use this script: it writes only build/trials/.
#
#   TIE_TRIAL  via2   Via2 keep-outs over each tied input pin, 0.2 um
#                     beyond its Metal1 shape, so no via stack lands on the
#                     pin and the tie leaves its Via1 on Metal2
#              track  via2, and a Metal2 keep-out on each of the pin's own
#                     tracks, 0.45 um from the pin and 0.3 um long, on the
#                     side away from the tie cell (the other side where that
#                     one is taken), against ties that run through the pin's
#                     pad along the track
#              jog    track, and Metal2 keep-outs on the tracks either side
#                     of the pin over its height, against wrong-way Metal2
#                     jogs into its pad
#              oneway track, with Metal2 routed in its preferred direction
#                     only (the whole chip), against those jogs
#
# A Metal2 keep-out is left out where it would come within 0.51 um (a Via1
# pad's reach and the Metal2 spacing) of another terminal's Metal1 shape on
# the same track, so that no pin loses its access. The keep-outs are
# removed before the database is written.

source [file dirname [info script]]/tie_cut.tcl

set trial $::env(TIE_TRIAL)
if {[lsearch -exact {via2 track jog oneway} $trial] < 0} {
  error "tie_trial: TIE_TRIAL is $trial, not via2, track, jog or oneway"
}
read_db $::env(TIE_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set via2 [$tech findLayer Via2]
set m2 [$tech findLayer Metal2]
set pitch [$m2 getPitch]
set half_width [expr {[$m2 getWidth] / 2}]
set margin [expr {round(0.2 * $dbu)}]
set gap [expr {round(0.45 * $dbu)}]
set length [expr {round(0.3 * $dbu)}]
set clear [expr {round(0.51 * $dbu)}]

# Instances by 5 um bucket, for the clearance test
set grid [expr {5 * $dbu}]
set bucket [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set gx [expr {[$box xMin] / $grid}]} {$gx <= [$box xMax] / $grid} {incr gx} {
    for {set gy [expr {[$box yMin] / $grid}]} {$gy <= [$box yMax] / $grid} {incr gy} {
      dict lappend bucket $gx,$gy $inst
    }
  }
}

# True when a Metal2 box on the track at its centre comes within clear of a
# Metal1 shape of another signal terminal that the track crosses
proc near_pin {self x0 y0 x1 y1} {
  global bucket grid clear
  set track [expr {($x0 + $x1) / 2}]
  set seen [dict create]
  for {set gx [expr {($x0 - $clear) / $grid}]} {$gx <= ($x1 + $clear) / $grid} {incr gx} {
    for {set gy [expr {($y0 - $clear) / $grid}]} {$gy <= ($y1 + $clear) / $grid} {incr gy} {
      if {![dict exists $bucket $gx,$gy]} {
        continue
      }
      foreach inst [dict get $bucket $gx,$gy] {
        if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} {
          continue
        }
        dict set seen $inst 1
        foreach iterm [$inst getITerms] {
          if {$iterm eq $self || [lsearch {POWER GROUND} [$iterm getSigType]] >= 0} {
            continue
          }
          foreach rect [iterm_rects $iterm] {
            lassign $rect layer rx0 ry0 rx1 ry1
            if {$layer ne "Metal1" || $track < $rx0 - 100 || $track > $rx1 + 100} {
              continue
            }
            if {$ry0 < $y1 + $clear && $ry1 > $y0 - $clear} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

proc metal2_keepout {iterm x y0 y1} {
  global block m2 half_width
  if {[near_pin $iterm [expr {$x - $half_width}] $y0 [expr {$x + $half_width}] $y1]} {
    return ""
  }
  return [odb::dbObstruction_create $block $m2 [expr {$x - $half_width}] $y0 [expr {$x + $half_width}] $y1]
}

set keepouts {}
set sinks 0
set left_out 0
foreach net [tie_nets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set tie_y [expr {([[$driver getBBox] yMin] + [[$driver getBBox] yMax]) / 2}]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    incr sinks
    foreach rect [iterm_rects $iterm] {
      lassign $rect layer x0 y0 x1 y1
      lappend keepouts [odb::dbObstruction_create $block $via2 \
        [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
    if {$trial eq "via2"} {
      continue
    }
    set box [$iterm getBBox]
    set first [expr {int(ceil(([$box xMin] - 100) / double($pitch))) * $pitch}]
    set last [expr {int(floor(([$box xMax] + 100) / double($pitch))) * $pitch}]
    set south [list [expr {[$box yMin] - $gap - $length}] [expr {[$box yMin] - $gap}]]
    set north [list [expr {[$box yMax] + $gap}] [expr {[$box yMax] + $gap + $length}]]
    set sides [expr {$tie_y >= ([$box yMin] + [$box yMax]) / 2 ? [list $south $north] : [list $north $south]}]
    for {set x $first} {$x <= $last} {incr x $pitch} {
      set placed ""
      foreach side $sides {
        set placed [metal2_keepout $iterm $x {*}$side]
        if {$placed ne ""} {
          lappend keepouts $placed
          break
        }
      }
      if {$placed eq ""} {
        incr left_out
      }
    }
    if {$trial eq "jog"} {
      foreach x [list [expr {$first - $pitch}] [expr {$last + $pitch}]] {
        set placed [metal2_keepout $iterm $x [expr {[$box yMin] - 150}] [expr {[$box yMax] + 150}]]
        if {$placed ne ""} {
          lappend keepouts $placed
        } else {
          incr left_out
        }
      }
    }
  }
}
puts "tie_trial: $trial, $sinks tie sinks, [llength $keepouts] keep-outs, $left_out Metal2 keep-outs left out beside other pins"

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_thread_count $::env(THREADS)
if {$trial eq "oneway"} {
  detailed_route_set_unidirectional_layer Metal2
}
detailed_route -output_drc $::env(TIE_OUT)/tie_$trial.drc.rpt -verbose 1
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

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
