# Tie nets of the spare clusters and of REVISION, and the layer they can be cut on
#
# Used by the tie routing trials (flow/scripts/tie_trial.tcl) to measure
# design review E5: a spare input's tie should reach one chosen metal layer,
# so that a metal-only fix cuts and joins there. A sink counts as cut on a
# layer when removing one wire point or via pad on that layer separates it,
# and no other pin, from the tie output, and as cut on a segment of its own
# when removing one wire segment on that layer does. Only the segment count
# is a cut that changes that one mask alone.

proc tie_nets { } {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] && ![string match *g_revision*u_high $name]
        && ![string match *g_revision*u_low $name]} {
      continue
    }
    if {[lsearch -exact {sg13g2_tiehi sg13g2_tielo} [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# Pin shapes of an instance terminal in chip coordinates
proc iterm_rects {iterm} {
  set inst [$iterm getInst]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq "NULL"} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      switch $orient {
        R0 { }
        MX { lassign [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] x0 y0 x1 y1 }
        MY { lassign [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] x0 y0 x1 y1 }
        R180 {
          lassign [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] x0 y0 x1 y1
        }
        default { error "ties: [$inst getName] has orientation $orient" }
      }
      lappend rects [list [[$shape getTechLayer] getName] \
        [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] [expr {$x1 + [$box xMin]}] [expr {$y1 + [$box yMin]}]]
    }
  }
  return $rects
}

# Wire graph of a net
# Nodes are wire points named x,y,layer and one node per pin. Each routed
# segment is split at every other point of the net that lies on it, so a
# branch that leaves a segment midway gets its own edge.
proc net_wire_graph {net} {
  set segments {}
  set edges {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous ""
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
          || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
        set previous ""
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {$previous ne ""} {
          lappend segments [list $layer {*}$previous $x $y]
        }
        set previous [list $x $y]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        lassign $previous x y
        lappend edges [list "$x,$y,$bottom" "$x,$y,$top" via]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
    }
  }

  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    lappend points($layer) [list $x0 $y0] [list $x1 $y1]
  }
  foreach edge $edges {
    foreach node [lrange $edge 0 1] {
      lassign [split $node ,] x y layer
      lappend points($layer) [list $x $y]
    }
  }
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    set along {}
    foreach point [lsort -unique $points($layer)] {
      lassign $point x y
      if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)
          && ($x1 - $x0) * ($y - $y0) == ($y1 - $y0) * ($x - $x0)} {
        lappend along [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y]
      }
    }
    set along [lsort -real -index 0 -unique $along]
    for {set i 1} {$i < [llength $along]} {incr i} {
      lassign [lindex $along [expr {$i - 1}]] distance xa ya
      lassign [lindex $along $i] distance xb yb
      lappend edges [list "$xa,$ya,$layer" "$xb,$yb,$layer" $layer]
    }
  }

  foreach iterm [$net getITerms] {
    set pin "pin:[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach rect [iterm_rects $iterm] {
      lassign $rect layer rx0 ry0 rx1 ry1
      if {![info exists points($layer)]} {
        continue
      }
      foreach point [lsort -unique $points($layer)] {
        lassign $point x y
        if {$x >= $rx0 && $x <= $rx1 && $y >= $ry0 && $y <= $ry1} {
          lappend edges [list $pin "$x,$y,$layer" pin]
        }
      }
    }
  }

  # Parallel edges between the same two nodes count once
  set unique {}
  foreach edge $edges {
    lassign $edge a b kind
    set key [expr {[string compare $a $b] < 0 ? "$a|$b" : "$b|$a"}]
    if {![dict exists $unique $key]} {
      dict set unique $key $edge
    }
  }
  return [dict values $unique]
}

# Nodes reached from start, with one edge (by index) or one node left out
proc reached_nodes {edges start {skip_edge -1} {skip_node ""}} {
  set adjacent [dict create]
  set index 0
  foreach edge $edges {
    lassign $edge a b
    if {$index != $skip_edge && $a ne $skip_node && $b ne $skip_node} {
      dict lappend adjacent $a $b
      dict lappend adjacent $b $a
    }
    incr index
  }
  set seen [dict create $start 1]
  set queue [list $start]
  while {[llength $queue] > 0} {
    set queue [lassign $queue node]
    if {![dict exists $adjacent $node]} {
      continue
    }
    foreach next [dict get $adjacent $node] {
      if {![dict exists $seen $next]} {
        dict set seen $next 1
        lappend queue $next
      }
    }
  }
  return $seen
}

proc lost_sinks {whole reached sinks} {
  set lost {}
  foreach sink $sinks {
    if {[dict exists $whole $sink] && ![dict exists $reached $sink]} {
      lappend lost $sink
    }
  }
  return $lost
}

# Cut check
# A sink passes when some shape on the cut layer, a wire point or a via
# pad, once removed, separates that sink and no other pin from the tie
# output. Sinks that also have a whole segment of their own on the cut
# layer are counted apart. One-pin nets pass when their output reaches the
# cut layer.
proc tie_cut_check {nets layer} {
  set result [dict create sinks 0 cut 0 segment 0 failed {} single 0 stubs 0 bare {}]
  foreach net $nets {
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
    set on_layer [lsearch -all -inline [dict keys $whole] "*,$layer"]
    if {[llength $sinks] == 0} {
      dict incr result single
      if {[llength $on_layer] > 0} {
        dict incr result stubs
      } else {
        dict lappend result bare [$net getName]
      }
      continue
    }
    dict incr result sinks [llength $sinks]
    set by_node [dict create]
    set by_segment [dict create]
    foreach node $on_layer {
      set lost [lost_sinks $whole [reached_nodes $edges $driver -1 $node] $sinks]
      if {[llength $lost] == 1} {
        dict set by_node [lindex $lost 0] 1
      }
    }
    set index 0
    foreach edge $edges {
      if {[lindex $edge 2] eq $layer} {
        set lost [lost_sinks $whole [reached_nodes $edges $driver $index] $sinks]
        if {[llength $lost] == 1} {
          dict set by_segment [lindex $lost 0] 1
        }
      }
      incr index
    }
    foreach sink $sinks {
      if {[dict exists $by_node $sink]} {
        dict incr result cut
      } else {
        dict lappend result failed "[$net getName] [string range $sink 4 end]"
      }
      if {[dict exists $by_segment $sink]} {
        dict incr result segment
      }
    }
  }
  return $result
}

# Sinks and outputs that fail go to the report, one a line
proc tie_cut_report {file layer} {
  set check [tie_cut_check [tie_nets] $layer]
  set misses [concat [dict get $check failed] [dict get $check bare]]
  set out [open $file w]
  foreach miss $misses {
    puts $out $miss
  }
  close $out
  set line [format "%d of %d tie sinks can be cut on %s (%d on a segment of their own), %d of %d unused tie outputs reach it" \
    [dict get $check cut] [dict get $check sinks] $layer [dict get $check segment] \
    [dict get $check stubs] [dict get $check single]]
  return [list $line [llength $misses]]
}
