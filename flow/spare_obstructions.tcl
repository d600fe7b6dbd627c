# ---------------------------------------------------------------------------
# spare_obstructions.tcl   Metal2 obstructions over the spare cells
# ---------------------------------------------------------------------------

# Sourced by spares.tcl. Metal2 is obstructed over every spare cell but a
# clearing around its wired pins, so that no other net can run over a
# spare's pins and a metal-only change finds them free. The change removes
# the obstructions of the cells that it uses before it routes.
#
# A clearing leaves room for a via, its Metal2 and the spacing to the
# obstruction, and the rails' via stacks stay clear of it. Clearings closer
# than SPARE_HOLE_GAP to each other are joined into one, so that no sliver
# of obstruction stands between two pins (a tie net's strap between the pins
# of one cell, or the router's jog beside a pin, met such slivers in the
# routed sample of runs/spares_150.rst). The obstructions take the layer's
# minimum width for their spacing rule, so that a clearing needs only the
# least spacing.

# Rectangles of a box less its holes, as {x0 y0 x1 y1}: bands between the
# holes' edges, and a band's pieces joined to the band below when they match
proc box_less_holes {box holes} {
  lassign $box bx0 by0 bx1 by1
  set edges [list $by0 $by1]
  foreach hole $holes {
    lappend edges [expr {max($by0, min($by1, [lindex $hole 1]))}] [expr {max($by0, min($by1, [lindex $hole 3]))}]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set open {}
  foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hy0 < $y1 && $hy1 > $y0} {
        lappend cuts [list [expr {max($bx0, $hx0)}] [expr {min($bx1, $hx1)}]]
      }
    }
    set pieces {}
    set x $bx0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if {$cx0 > $x} {
        lappend pieces [list $x $cx0]
      }
      set x [expr {max($x, $cx1)}]
    }
    if {$x < $bx1} {
      lappend pieces [list $x $bx1]
    }
    set next {}
    foreach piece $pieces {
      set found ""
      foreach entry $open {
        if {[lrange $entry 0 1] eq $piece && [lindex $entry 3] == $y0} {
          set found $entry
        }
      }
      if {$found ne ""} {
        lappend next [list {*}$piece [lindex $found 2] $y1]
      } else {
        lappend next [list {*}$piece $y0 $y1]
      }
    }
    foreach entry $open {
      if {[lsearch -exact $next [list {*}[lrange $entry 0 1] [lindex $entry 2] $y1]] < 0} {
        lappend rects [list [lindex $entry 0] [lindex $entry 2] [lindex $entry 1] [lindex $entry 3]]
      }
    }
    set open $next
  }
  foreach entry $open {
    lappend rects [list [lindex $entry 0] [lindex $entry 2] [lindex $entry 1] [lindex $entry 3]]
  }
  return $rects
}


# Joins holes {x0 y0 x1 y1} that lie closer than gap to each other, in both
# directions, into their bounding box, until none are
proc join_holes {holes gap} {
  set joined 1
  while {$joined} {
    set joined 0
    set out {}
    foreach hole $holes {
      set merged 0
      for {set i 0} {$i < [llength $out]} {incr i} {
        lassign [lindex $out $i] ax0 ay0 ax1 ay1
        lassign $hole bx0 by0 bx1 by1
        set dx [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
        set dy [expr {max($ay0, $by0) - min($ay1, $by1)}]
        if {$dx < $gap && $dy < $gap} {
          lset out $i [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
            [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
          set merged 1
          set joined 1
          break
        }
      }
      if {!$merged} {
        lappend out $hole
      }
    }
    set holes $out
  }
  return $holes
}

# Obstructs the layer over every cell named PREFIX_*; returns the count
proc spare_obstructions {block prefix} {
  set dbu   [$block getDbUnitsPerMicron]
  set tech  [[$block getDb] getTech]
  set layer [$tech findLayer $::env(SPARE_OBSTRUCTION_LAYER)]
  if {$layer eq "NULL"} {
    error "spare obstructions: no layer $::env(SPARE_OBSTRUCTION_LAYER)"
  }
  lassign $::env(SPARE_PIN_CLEARANCE) clear_x clear_y
  set clear_x [expr {round($clear_x * $dbu)}]
  set clear_y [expr {round($clear_y * $dbu)}]
  set rail    [expr {round($::env(SPARE_RAIL_CLEARANCE) * $dbu)}]
  set gap     [expr {round($::env(SPARE_HOLE_GAP) * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ${prefix}_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set holes {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      lappend holes [list [expr {[$pin xMin] - $clear_x}] [expr {[$pin yMin] - $clear_y}] \
        [expr {[$pin xMax] + $clear_x}] [expr {[$pin yMax] + $clear_y}]]
    }
    set holes [join_holes $holes $gap]
    set area [list [$box xMin] [expr {[$box yMin] + $rail}] [$box xMax] [expr {[$box yMax] - $rail}]]
    foreach rect [box_less_holes $area $holes] {
      set obstruction [odb::dbObstruction_create $block $layer {*}$rect]
      $obstruction setEffectiveWidth [$layer getWidth]
      incr count
    }
  }
  return $count
}
