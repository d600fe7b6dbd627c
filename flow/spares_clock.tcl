# ---------------------------------------------------------------------------
# spares_clock.tcl   Spare clock gates hung on their neighbours' clock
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

# Clock port behind a net, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
        if {$input eq "NULL"} {
          set input [[$iterm getInst] findITerm CLK]
        }
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Leaf nets of the built trees, as net, clock and free slots under the
# fanout limit: nets driven by a buffer whose loads are register clock pins
# and spare gates only
proc spare_leaves {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver ""
    set loads 0
    set clocked 0
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $master
      } elseif {[$iterm isInputSignal]} {
        incr loads
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          set clocked 1
        }
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
            [string match sg13g2_dlygate* $master] || ([$inst findITerm GCLK] ne "NULL" && ![spare_cell $inst])} {
          set leaf 0
        }
      }
    }
    if {$driver eq "" || !$clocked || !$leaf || ![string match sg13g2_buf_* $driver]} {
      continue
    }
    set source [clock_source $net]
    if {$source ne ""} {
      lappend leaves [list $net $source [expr {$::env(SPARE_FANOUT) - $loads}]]
    }
  }
  return $leaves
}

# Nearest pin of a net to a point, leaving out one pin, in dbu
proc net_distance {net x y skip} {
  set best ""
  foreach iterm [$net getITerms] {
    if {$iterm eq $skip} {
      continue
    }
    lassign [pin_xy $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# The gate stays on its own leaf of the clock if that lies within reach,
# else it moves to the nearest leaf of the clock with a free slot where that
# is nearer. Distances run from its CLK pin to the leaf's nearest other pin.
# Returns whether it moved and the distance in um.
proc hang_on_leaf {gate wanted leaves_name} {
  upvar $leaves_name leaves
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {($::env(SPARE_CLOCK_REACH) - $::env(SPARE_CLOCK_MARGIN)) * $dbu}]
  set clock [$gate findITerm CLK]
  lassign [pin_xy $clock] x y

  set net [$clock getNet]
  set best ""
  if {$net ne "NULL" && [lsearch -exact -index 0 $leaves $net] >= 0 &&
      [lindex [lsearch -exact -inline -index 0 $leaves $net] 1] eq $wanted} {
    set distance [net_distance $net $x $y $clock]
    if {$distance ne ""} {
      set best [list $net $distance]
    }
  }
  if {$best eq "" || [lindex $best 1] > $reach} {
    foreach leaf $leaves {
      if {[lindex $leaf 1] ne $wanted || [lindex $leaf 2] <= 0} {
        continue
      }
      set distance [net_distance [lindex $leaf 0] $x $y $clock]
      if {$distance ne "" && ($best eq "" || $distance < [lindex $best 1])} {
        set best [list [lindex $leaf 0] $distance]
      }
    }
  }
  if {$best eq "" || [lindex $best 1] > $reach} {
    set own [own_leaf $gate $wanted $leaves]
    if {$own ne ""} {
      lappend leaves [list $own $wanted [expr {$::env(SPARE_FANOUT) - 1}]]
      return [list 1 [expr {[net_distance $own $x $y $clock] / double($dbu)}]]
    }
  }
  if {$best eq ""} {
    error "hang_spare_gates: no $wanted leaf net has a free slot for [$gate getName]"
  }
  lassign $best target distance
  set distance [expr {$distance / double($dbu)}]
  if {$distance > $::env(SPARE_CLOCK_REACH)} {
    puts [format "hang_spare_gates: %s is %.1f um from the nearest pin of the nearest %s leaf it can take,\
      over %s um" [$gate getName] $distance $wanted $::env(SPARE_CLOCK_REACH)]
  }
  if {$target eq $net} {
    $gate setDoNotTouch 1
    return [list 0 $distance]
  }

  # The gate is dont_touch, which bars any change of its connections
  $gate setDoNotTouch 0
  if {$net ne "NULL"} {
    $clock disconnect
  }
  $clock connect $target
  $gate setDoNotTouch 1
  set index [lsearch -exact -index 0 $leaves $target]
  lset leaves $index 2 [expr {[lindex $leaves $index 2] - 1}]
  return [list 1 $distance]
}

# Where every leaf of the clock within reach is full, the gate gets a leaf
# of its own: a buffer like that of a near leaf, beside the gate and driven
# by the same net, so that it arrives with its neighbours. The nearest leaf
# whose driving net has a free slot is taken. Returns the new leaf net, or
# nothing.
proc own_leaf {gate wanted leaves} {
  set block [ord::get_db_block]
  set clock [$gate findITerm CLK]
  lassign [pin_xy $clock] x y
  set near {}
  foreach leaf $leaves {
    if {[lindex $leaf 1] ne $wanted} {
      continue
    }
    set distance [net_distance [lindex $leaf 0] $x $y $clock]
    if {$distance ne ""} {
      lappend near [list [lindex $leaf 0] $distance]
    }
  }

  # The nearest leaf whose driver's input net has a free slot
  set driver ""
  foreach leaf [lsort -integer -index 1 $near] {
    foreach iterm [[lindex $leaf 0] getITerms] {
      if {[$iterm isOutputSignal]} {
        set candidate [$iterm getInst]
      }
    }
    set loads 0
    foreach iterm [[[$candidate findITerm A] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads < $::env(SPARE_FANOUT)} {
      set driver $candidate
      break
    }
  }
  if {$driver eq ""} {
    return ""
  }
  set parent [[$driver findITerm A] getNet]

  set name [string map {_gate ""} [$gate getName]]
  set buffer [odb::dbInst_create $block [$driver getMaster] clock_${name}_buffer]
  set net [odb::dbNet_create $block clock_${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  $gate setDoNotTouch 0
  if {[$clock getNet] ne "NULL"} {
    $clock disconnect
  }
  $clock connect $net
  $gate setDoNotTouch 1
  puts [format "hang_spare_gates: %s on a leaf of its own, driven from %s beside %s" [$gate getName] \
    [$parent getName] [$driver getName]]
  return $net
}

# Gates that wait for a tree, as name and clock, hung once its builder
# returns
set ::spare_gates_waiting {}

proc hang_waiting_gates {args} {
  trace remove execution clock_tree_synthesis leave hang_waiting_gates
  set block [ord::get_db_block]
  set leaves [spare_leaves]
  set longest 0.0
  foreach entry $::spare_gates_waiting {
    lassign $entry name wanted
    lassign [hang_on_leaf [$block findInst $name] $wanted leaves] moved distance
    set longest [expr {max($longest, $distance)}]
  }
  puts [format "spare clock gates: %d hung on the leaves of the trees just built, longest to the leaf's\
    nearest pin %.1f um" [llength $::spare_gates_waiting] $longest]
  set ::spare_gates_waiting {}
}

# Each spare gate's CLK joins the clock that most of its nearest registers
# use, so that a later change can clock a spare flop with its neighbours. A
# gate of a clock whose tree is built is hung on a leaf at once. A gate of a
# clock whose tree is not built yet is taken off the clock, because the tree
# builder would cluster it with registers far away, and is hung on a leaf as
# soon as the builder returns. The gate keeps its enable and test enable
# tied low, so its flops never see an edge.
proc hang_spare_gates {} {
  set block [ord::get_db_block]

  # Registers and their clocks
  set registers {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [spare_cell $inst] || [$inst findITerm GCLK] ne "NULL" ||
        [[$inst getMaster] isBlock] || [$clock getNet] eq "NULL"} {
      continue
    }
    set source [clock_source [$clock getNet]]
    if {$source ne ""} {
      lappend registers [list {*}[pin_xy $clock] $source]
    }
  }
  set leaves [spare_leaves]

  set stayed 0
  set moved 0
  set longest 0.0
  foreach gate [$block getInsts] {
    if {![spare_cell $gate] || [[$gate getMaster] getName] ne $::env(SPARE_CLOCK_GATE)} {
      continue
    }
    set clock [$gate findITerm CLK]
    lassign [pin_xy $clock] x y

    # The clock of most of the nearest registers
    set near [lrange [lsort -real -index 0 [lmap register $registers {
      list [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}] [lindex $register 2]
    }]] 0 [expr {$::env(SPARE_CLOCK_NEIGHBOURS) - 1}]]
    set votes [dict create]
    foreach entry $near {
      dict incr votes [lindex $entry 1]
    }
    set wanted [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]

    if {[lsearch -index 1 $leaves $wanted] < 0} {
      $gate setDoNotTouch 0
      if {[$clock getNet] ne "NULL"} {
        $clock disconnect
      }
      lappend ::spare_gates_waiting [list [$gate getName] $wanted]
      continue
    }
    lassign [hang_on_leaf $gate $wanted leaves] change distance
    incr [expr {$change ? "moved" : "stayed"}]
    set longest [expr {max($longest, $distance)}]
  }
  if {[llength $::spare_gates_waiting]} {
    trace add execution clock_tree_synthesis leave hang_waiting_gates
  }
  if {!$stayed && !$moved && ![llength $::spare_gates_waiting]} {
    error "hang_spare_gates: no spare clock gates ($::env(SPARE_CLOCK_GATE))"
  }
  puts [format "spare clock gates: %d kept on their leaf, %d moved to a leaf with a free slot, %d waiting for\
    the tree of their clock, longest to the leaf's nearest pin %.1f um" $stayed $moved \
    [llength $::spare_gates_waiting] $longest]
}
