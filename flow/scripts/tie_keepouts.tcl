# Routing keep-outs at the tied inputs of the spare cells and REVISION bits
#
# Design review E5 asks that every tie of a spare input reach one chosen
# metal layer, Metal2 here, on a segment of its own, so that a metal-only
# fix cuts that one mask. Left alone, the router brings most ties down to
# their pins through via stacks from a Metal3 trunk, and a pin's branch
# then has no Metal2 of its own (run record r21). The keep-outs made here
# are obstructions for the detailed route only and are removed before the
# database is written:
#
#   via2   a Via2 keep-out over each tied input pin, 0.2 um beyond its
#          Metal1 shape, so that no via stack lands on the pin and the tie
#          leaves its Via1 on Metal2
#   track  via2, and a Metal2 keep-out on each of the pin's own tracks,
#          0.45 um from the pin and 0.3 um long, on the side away from the
#          tie cell (the other side where that one is taken), against ties
#          that run on through the pin's Via1 pad along the track
#   jog    track, and Metal2 keep-outs on the tracks either side of the pin
#          over its height, against wrong-way Metal2 jogs into its pad
#
# A Metal2 keep-out is left out where it would come within 0.51 um (a Via1
# pad's reach and the Metal2 spacing) of another terminal's Metal1 shape on
# the same track, so that no pin loses its access.
#
# The flow's route stage uses track; flow/scripts/tie_trial.tcl runs the
# others. Needs tie_cut.tcl (tie_nets, iterm_rects).

namespace eval tie_keepouts {
  variable bucket
  variable grid
  variable clear
}

# Instances by 5 um bucket, for the clearance test
proc tie_keepouts::index_instances {block} {
  variable bucket
  variable grid
  set bucket [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set gx [expr {[$box xMin] / $grid}]} {$gx <= [$box xMax] / $grid} {incr gx} {
      for {set gy [expr {[$box yMin] / $grid}]} {$gy <= [$box yMax] / $grid} {incr gy} {
        dict lappend bucket $gx,$gy $inst
      }
    }
  }
}

# True when a Metal2 box on the track at its centre comes within clear of a
# Metal1 shape of another signal terminal that the track crosses
proc tie_keepouts::near_pin {self x0 y0 x1 y1} {
  variable bucket
  variable grid
  variable clear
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

proc tie_keepouts::metal2 {block m2 half_width iterm x y0 y1} {
  if {[near_pin $iterm [expr {$x - $half_width}] $y0 [expr {$x + $half_width}] $y1]} {
    return ""
  }
  return [odb::dbObstruction_create $block $m2 [expr {$x - $half_width}] $y0 [expr {$x + $half_width}] $y1]
}

# Makes the keep-outs of one variant and returns {keep-outs sinks left-out}
proc tie_keepouts_create {variant} {
  if {[lsearch -exact {via2 track jog} $variant] < 0} {
    error "tie_keepouts: variant $variant is not via2, track or jog"
  }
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
  set tie_keepouts::clear [expr {round(0.51 * $dbu)}]
  set tie_keepouts::grid [expr {5 * $dbu}]
  tie_keepouts::index_instances $block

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
      if {$variant eq "via2"} {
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
          set placed [tie_keepouts::metal2 $block $m2 $half_width $iterm $x {*}$side]
          if {$placed ne ""} {
            lappend keepouts $placed
            break
          }
        }
        if {$placed eq ""} {
          incr left_out
        }
      }
      if {$variant eq "jog"} {
        foreach x [list [expr {$first - $pitch}] [expr {$last + $pitch}]] {
          set placed [tie_keepouts::metal2 $block $m2 $half_width $iterm $x [expr {[$box yMin] - 150}] [expr {[$box yMax] + 150}]]
          if {$placed ne ""} {
            lappend keepouts $placed
          } else {
            incr left_out
          }
        }
      }
    }
  }
  return [list $keepouts $sinks $left_out]
}

proc tie_keepouts_remove {keepouts} {
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
}
