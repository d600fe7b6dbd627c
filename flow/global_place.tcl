# ---------------------------------------------------------------------------
# global_place.tcl   Global placement and scan stitching by location
# ---------------------------------------------------------------------------

source flow/common.tcl

load_stage grid
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Ties
# ---------------------------------------------------------------------------

# One tie cell for each constant pin, placed with its load. Registers
# without a reset tie their RESET_B high, so there are thousands.
repair_tie_fanout -separation 5 [lindex $::env(TIE_HIGH) 0]/[lindex $::env(TIE_HIGH) 1]
repair_tie_fanout -separation 5 [lindex $::env(TIE_LOW) 0]/[lindex $::env(TIE_LOW) 1]

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Cells first with the floorplan's pins, then the pins again along their
# edges from where their cells landed, then the final placement.
global_placement -skip_io -density $::env(PLACE_DENSITY)
restore_pin_constraints
place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V)
global_placement -density $::env(PLACE_DENSITY) -timing_driven

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Clock port that reaches a pin, through buffers and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# A register whose output feeds exactly one register input may be a
# synchronizer stage, so no chain ends on it.
proc may_end_chain {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set bterms [$net getBTerms]
  if {[llength $loads] == 1 && [llength $bterms] == 0} {
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCE] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The last register of a chain drives scan_out in functional mode too, so it
# must leave the functional reset with a known value: its reset pin is on a
# net that no tie cell drives.
proc has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$reset getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# The last register of a chain must also stay known after the reset while no
# scan shift runs: every register in its functional input cone, followed back
# through registers as well as gates, has a reset, and no memory output or
# undriven net feeds it. Ports and tie cells are known. A cone larger than
# the limit counts as open.
proc closed_reset_cone {inst limit} {
  set visited [dict create]
  set stack [list $inst]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set name [$current getName]
    if {[dict exists $visited $name]} {
      continue
    }
    dict set visited $name 1
    if {[dict size $visited] > $limit} {
      return 0
    }
    set master [$current getMaster]
    if {[$master isBlock] || [string match sg13g2_dl* [$master getName]]} {
      return 0
    }
    if {[$current findITerm CLK] ne "NULL"} {
      if {![has_reset $current] || [$current findITerm D] eq "NULL"} {
        return 0
      }
      set inputs [list [$current findITerm D]]
    } else {
      set inputs {}
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    foreach iterm $inputs {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return 0
      }
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set driven [llength [$net getBTerms]]
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          lappend stack [$candidate getInst]
          set driven 1
        }
      }
      if {!$driven} {
        return 0
      }
    }
  }
  return 1
}

# A net left without loads loses its driver, and so on up the driver's
# inputs, so that no cell keeps driving a net that carries a port's name.
proc remove_dead_drivers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_drivers $input
  }
}

# Scan flops by clock domain, with their places
set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock from a port"
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [$box xMin] [$box yMin]]
}

# The chains of a domain split its flops into bands of equal count from west
# to east. Each band is walked in strips of two rows from south to north,
# turning at the end of every strip.
set chain_clocks $::env(SCAN_CHAINS)
set strip [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set indices [lsearch -all $chain_clocks $clock]
  if {![dict exists $domains $clock]} {
    error "no scan flops on $clock"
  }
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  set count [llength $flops]
  set bands [llength $indices]
  foreach chain $indices band [lsearch -all $indices *] {
    set first [expr {$band * $count / $bands}]
    set last  [expr {($band + 1) * $count / $bands - 1}]
    set strips [dict create]
    foreach flop [lrange $flops $first $last] {
      dict lappend strips [expr {[lindex $flop 2] / $strip}] $flop
    }
    set order {}
    set turn 0
    foreach row [lsort -integer [dict keys $strips]] {
      set along [lsort -integer -index 1 [dict get $strips $row]]
      if {$turn} {
        set along [lreverse $along]
      }
      set turn [expr {!$turn}]
      foreach flop $along {
        lappend order [lindex $flop 0]
      }
    }
    dict set chains $chain $order
  }
}
foreach clock [dict keys $domains] {
  if {$clock ni $chain_clocks} {
    error "scan flops on $clock belong to no chain"
  }
}

# Chain ends. Each chain ends on the last register of its own walk that may
# end it. Registers with a closed reset cone are few outside the register
# file, so a chain whose band holds none takes the nearest one of its clock
# from another chain, which then runs without it.
proc may_end {inst} {
  global cone_cache
  set name [$inst getName]
  if {![info exists cone_cache($name)]} {
    set cone_cache($name) [expr {[may_end_chain $inst] && [has_reset $inst] && [closed_reset_cone $inst 3000]}]
  }
  return $cone_cache($name)
}

set ends [dict create]
dict for {chain order} $chains {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {[may_end [lindex $order $index]]} {
      dict set ends $chain [lindex $order $index]
      break
    }
  }
}
dict for {chain order} $chains {
  if {[dict exists $ends $chain]} {
    continue
  }
  set clock [lindex $chain_clocks $chain]
  set last [[lindex $order end] getBBox]
  set best ""
  set best_distance 0
  dict for {other other_order} $chains {
    if {$other == $chain || [lindex $chain_clocks $other] ne $clock} {
      continue
    }
    foreach inst $other_order {
      if {$inst in [dict values $ends] || ![may_end $inst]} {
        continue
      }
      set box [$inst getBBox]
      set distance [expr {abs([$box xMin] - [$last xMin]) + abs([$box yMin] - [$last yMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
        set owner $other
      }
    }
  }
  if {$best eq ""} {
    error "chain $chain has no register of $clock with a closed reset cone that may end it"
  }
  set other_order [dict get $chains $owner]
  dict set chains $owner [lreplace $other_order [lsearch -exact $other_order $best] [lsearch -exact $other_order $best]]
  dict set chains $chain [concat $order [list $best]]
  dict set ends $chain $best
  puts [format "chain %d ends on %s from chain %d, %.1f um from its walk's end" $chain [$best getName] $owner \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Stitch: scan_in[k], then each flop's output into the next flop's SCD, and
# the last flop's output to scan_out[k], whose constant driver is removed.
set summary {}
dict for {chain order} $chains {
  set end [lsearch -exact $order [dict get $ends $chain]]
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $net
    }
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    remove_dead_drivers $old
  }
  $port connect $net
  lappend summary [format "chain %d  %-7s %5d flops  ends at %s" $chain [lindex $chain_clocks $chain] \
    [llength $order] [[lindex $order end] getName]]
}

# Legal placement, so that the checkpoint can be checked against the floorplan
detailed_placement
check_placement

puts [join $summary "\n"]
write_stage global_place
