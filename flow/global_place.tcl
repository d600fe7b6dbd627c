# ---------------------------------------------------------------------------
# global_place.tcl   Global placement and scan stitching by location
# ---------------------------------------------------------------------------

source flow/common.tcl

load_stage spares
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Ties
# ---------------------------------------------------------------------------

# One tie cell for each constant pin, placed with its load. Registers
# without a reset tie their RESET_B high, so there are thousands.
repair_tie_fanout -separation 5 [lindex $::env(TIE_HIGH) 0]/[lindex $::env(TIE_HIGH) 1]
repair_tie_fanout -separation 5 [lindex $::env(TIE_LOW) 0]/[lindex $::env(TIE_LOW) 1]

# ---------------------------------------------------------------------------
# Macro pin fanout
# ---------------------------------------------------------------------------

# The memory test's pair registers drive up to 64 macro data pins with one
# flop, since every bit of a word carries the same value, and the resizer's
# buffering stops on such a net (RSZ-2008, wire step options empty). Macro
# pins of a net beyond the fanout limit are therefore split into groups of
# eight in pin order, each behind its own buffer, before any repair. Only
# register outputs are split: the clock and the tie cells are left alone.
set buffer_master [[ord::get_db] findMaster $::env(MACRO_FANOUT_BUFFER)]
set fanout_limit  8
set split_nets    0
set split_list    {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pins {}
  set registered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    } elseif {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
      set registered 1
    }
  }
  if {!$registered || [llength $pins] <= $fanout_limit} {
    continue
  }
  set pins [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
  }}} $pins]
  set name [$net getName]
  for {set first 0} {$first < [llength $pins]} {incr first $fanout_limit} {
    set group [expr {$first / $fanout_limit}]
    set buffer [odb::dbInst_create $block $buffer_master "macro_fanout_${split_nets}_$group"]
    set branch [odb::dbNet_create $block "macro_fanout_${split_nets}_${group}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm [lrange $pins $first [expr {$first + $fanout_limit - 1}]] {
      $iterm disconnect
      $iterm connect $branch
    }
  }
  puts [format "macro pin fanout: %s split into %d groups" $name [expr {($group + 1)}]]
  lappend split_list $net
  incr split_nets
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Pins stay where the floorplan fixed them, so the cells are placed once
# around them. The timing-driven rebuffering stops on the split nets'
# drivers as well (RSZ-2008), so they are held for this step only. Their
# branches have fanout 8 and the trunk four loads.
foreach net $split_list {
  $net setDoNotTouch 1
}
global_placement -density $::env(PLACE_DENSITY) -timing_driven
foreach net $split_list {
  $net setDoNotTouch 0
}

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
  if {[$inst findITerm SCD] eq "NULL" || [string match $::env(SPARE_PREFIX)_* [$inst getName]]} {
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
# end it.
set ends [dict create]
dict for {chain order} $chains {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {[may_end_chain [lindex $order $index]]} {
      dict set ends $chain [lindex $order $index]
      break
    }
  }
  if {![dict exists $ends $chain]} {
    error "chain $chain has no register that may end it"
  }
}

# Stitch: scan_in[k], then each flop's output into the next flop's SCD, and
# the last flop's output to scan_out[k], whose constant driver is removed.
# Each scan_out[k] is gated by test_mode, so it stays low in the functional
# mode whatever reset state its register holds, and every chain can end in
# its own band.
set gate_master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)]
set test_mode [[$block findBTerm test_mode] getNet]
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
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set box [[lindex $order end] getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  set net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $net
  $port connect $net
  lappend summary [format "chain %d  %-7s %5d flops  ends at %s" $chain [lindex $chain_clocks $chain] \
    [llength $order] [[lindex $order end] getName]]
}

# Legal placement, so that the checkpoint can be checked against the floorplan
detailed_placement
check_placement

puts [join $summary "\n"]
write_stage global_place
