# ---------------------------------------------------------------------------
# spares_clock.tcl   Spare clock gates hung on clk leaf nets
# ---------------------------------------------------------------------------

proc spare_cell {inst} {
  return [string match $::env(SPARE_PREFIX)_* [$inst getName]]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Until the clk tree is built, each spare gate's CLK sits on the clk port
# net, so that its flops are clocked for timing. A gate that the tree took
# into a leaf cluster stays there. Any other moves to the leaf net with a
# free slot under the fanout limit whose nearest pin lies closest to its CLK
# pin, in Manhattan distance. The gate keeps its enable and test enable tied
# low, so its flops never see an edge.
proc hang_spare_gates {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set limit $::env(SPARE_FANOUT)
  set port_net [[$block findBTerm clk] getNet]

  # Leaf nets: net, free slots, pin places
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clock_leaf_*_buffer [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [pin_xy $iterm]
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    lappend leaves [list $net [expr {$limit - $loads}] $places]
  }
  if {![llength $leaves]} {
    error "hang_spare_gates: no clk leaf nets (clock_leaf_*_buffer)"
  }

  set clustered 0
  set hung 0
  set longest 0.0
  set total 0.0
  foreach gate [$block getInsts] {
    if {![spare_cell $gate] || [[$gate getMaster] getName] ne $::env(SPARE_CLOCK_GATE)} {
      continue
    }
    set clock [$gate findITerm CLK]
    set net [$clock getNet]
    if {$net ne "NULL" && [lsearch -exact -index 0 $leaves $net] >= 0} {
      $gate setDoNotTouch 1
      incr clustered
      continue
    }
    if {$net ne $port_net} {
      error "hang_spare_gates: [$gate getName]/CLK is on neither the clk port net nor a leaf net"
    }
    lassign [pin_xy $clock] x y
    set best ""
    set index 0
    foreach leaf $leaves {
      if {[lindex $leaf 1] > 0} {
        foreach place [lindex $leaf 2] {
          set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
          if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $index $distance]
          }
        }
      }
      incr index
    }
    if {$best eq ""} {
      error "hang_spare_gates: no clk leaf net has a free slot for [$gate getName]"
    }
    lassign $best index distance
    set net [lindex $leaves $index 0]

    # The gate is dont_touch, which bars any change of its connections
    $gate setDoNotTouch 0
    $clock disconnect
    $clock connect $net
    $gate setDoNotTouch 1

    lset leaves $index 1 [expr {[lindex $leaves $index 1] - 1}]
    lset leaves $index 2 [concat [lindex $leaves $index 2] [list [list $x $y]]]
    set distance [expr {$distance / double($dbu)}]
    set longest [expr {max($longest, $distance)}]
    set total [expr {$total + $distance}]
    incr hung
  }
  if {!$hung && !$clustered} {
    error "hang_spare_gates: no spare clock gates ($::env(SPARE_CLOCK_GATE))"
  }
  puts [format "spare clock gates: %d in leaf clusters, %d hung on leaf nets with a free slot,\
    to the nearest pin mean %.1f um, longest %.1f um" \
    $clustered $hung [expr {$hung ? $total / $hung : 0.0}] $longest]
}
