# ---------------------------------------------------------------------------
# trunk_wires.tcl   Notches in the Metal2 wires of trunk-rule nets
# ---------------------------------------------------------------------------

# The detailed router reaches a clock pin from a double-width trunk wire by
# a taper of default width. Where the taper jogs beside the wide segment, the
# two can leave a notch narrower than the Metal2 spacing between shapes of
# one net (0.12 um at a gate output in the third-round probe on b0c1672,
# 0.18 um at a clone gate's output at 5dff0ff). The ECO finds such nets and
# routes them again.

# Metal2 rectangles of a wire, in database units: segments under the net's
# rule have half-width wide_half, tapers narrow_half. Segments end half a
# width beyond their points, as the router writes them.
proc metal2_rects {wire wide_half narrow_half} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set rects {}
  set last ""
  set half $narrow_half
  set layer ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == 12 || $opcode < 0} {
      break
    }
    if {$opcode in {0 1 2}} {
      set layer [[$decoder getLayer] getName]
      set half $narrow_half
      set last ""
    } elseif {$opcode == 11} {
      set half $wide_half
    } elseif {$opcode in {4 5}} {
      set point [$decoder getPoint]
      if {$last ne "" && $layer eq "Metal2"} {
        lassign $last x0 y0
        lassign $point x1 y1
        lappend rects [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
          [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
      }
      set last $point
    } elseif {$opcode in {6 7}} {
      set last ""
    }
  }
  return $rects
}

# Notches: two rectangles that face each other across a gap narrower than
# spacing, which no third rectangle of the same list fills. Returns the gaps
# as {x0 y0 x1 y1}.
proc notches {rects spacing} {
  set found {}
  set count [llength $rects]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $rects $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $rects $j] bx0 by0 bx1 by1
      set gx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gy [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {$gx > 0 && $gx < $spacing && $gy < 0} {
        set gap [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] \
          [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      } elseif {$gy > 0 && $gy < $spacing && $gx < 0} {
        set gap [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] \
          [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      } else {
        continue
      }
      lassign $gap x0 y0 x1 y1
      set filled 0
      foreach other $rects {
        lassign $other ox0 oy0 ox1 oy1
        if {$ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} {
          set filled 1
          break
        }
      }
      if {!$filled} {
        lappend found $gap
      }
    }
  }
  return $found
}

# Trunk-rule nets of the block with a notch in their Metal2 wires
proc notched_nets {block} {
  set tech [ord::get_db_tech]
  set metal2 [$tech findLayer Metal2]
  set narrow_half [expr {[$metal2 getWidth] / 2}]
  set spacing [$metal2 getSpacing]
  set found {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set wide_half [expr {[[$rule getLayerRule $metal2] getWidth] / 2}]
    set gaps [notches [metal2_rects [$net getWire] $wide_half $narrow_half] $spacing]
    if {[llength $gaps]} {
      puts "Metal2 notch in [$net getName] at $gaps"
      lappend found $net
    }
  }
  return $found
}
