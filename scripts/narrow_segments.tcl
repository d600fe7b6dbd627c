# ---------------------------------------------------------------------------
# narrow_segments.tcl   Trunk-rule wire segments under double width, traced
# ---------------------------------------------------------------------------
# Run: DB=build/flow/final/cyanite_sync.odb openroad -no_init -no_splash -exit scripts/narrow_segments.tcl
# Lists each wire segment of a trunk-rule net that is routed at the default
# width and that check_clocks counts as narrow (longer than its 3 um taper
# allowance, or ending on no cell or port of the net), with the cell pin of
# the net nearest to it. A listing for the run records; the check itself is
# scripts/check_clocks.py.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set found {}
  set last ""
  set rule 0
  set layer ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == 12 || $opcode < 0} {
      break
    }
    if {$opcode in {0 1 2}} {
      set layer [[$decoder getLayer] getName]
      set rule 0
      set last ""
    } elseif {$opcode == 11} {
      set rule 1
    } elseif {$opcode in {4 5}} {
      set point [$decoder getPoint]
      if {$last ne "" && $point ne $last} {
        lappend found [list $layer $rule {*}$last {*}$point]
      }
      set last $point
    }
  }
  return $found
}

proc inside {box x y} {
  return [expr {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]}]
}

set count 0
set total 0.0
puts [format "%-50s %-7s %7s  %-26s %-5s %s" net layer um "from (um)" "ends" "nearest pin"]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach segment [segments [$net getWire]] {
    lassign $segment layer rule x0 y0 x1 y1
    if {$rule} {
      continue
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set on 0
    foreach iterm [$net getITerms] {
      foreach {x y} [list $x0 $y0 $x1 $y1] {
        if {[inside [[$iterm getInst] getBBox] $x $y]} {
          set on 1
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          foreach {x y} [list $x0 $y0 $x1 $y1] {
            if {[inside $box $x $y]} {
              set on 1
            }
          }
        }
      }
    }
    if {$length <= 3.0 * $dbu && $on} {
      continue
    }
    set nearest ""
    set distance 1e18
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x0) + abs(([$box yMin] + [$box yMax]) / 2 - $y0)}]
      if {$d < $distance} {
        set distance $d
        set nearest "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
      }
    }
    incr count
    set total [expr {$total + $length / double($dbu)}]
    puts [format "%-50s %-7s %7.2f  %-26s %-5s %s" [$net getName] $layer [expr {$length / double($dbu)}] \
      [format "%.3f %.3f" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]] \
      [expr {$on ? "cell" : "none"}] $nearest]
  }
}
puts [format "narrow segments: %d, %.1f um" $count $total]
