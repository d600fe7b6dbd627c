# ---------------------------------------------------------------------------
# global_place.tcl   Global placement and scan stitching by location
# ---------------------------------------------------------------------------

source flow/common.tcl

load_stage spares
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Placement regions
# ---------------------------------------------------------------------------

# Two register-to-register cones are given regions of their own for global
# placement, so that none of their wires crosses a macro. They are found by
# connectivity from the macros' data outputs, with the end registers taken
# by instance name, so that they hold when the logic inside changes.
set dbu  [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set site [[lindex [$block getRows] 0] getSite]

proc microns {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  return $area
}

proc db_insts {cells} {
  set insts {}
  foreach cell $cells {
    lappend insts [sta::sta_to_db_inst $cell]
  }
  return [lsort -unique $insts]
}

# Registers whose data input a macro's outputs reach. Each macro is looked up
# on its own, since a list of escaped names is not matched.
proc macro_registers {macros} {
  set outputs {}
  foreach inst $macros {
    lappend outputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  }
  if {[llength $outputs] == 0} {
    error "no outputs on [llength $macros] macros"
  }
  set ends {}
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend ends [get_cells -of_objects $pin]
    }
  }
  return $ends
}

# Registers named by pattern whose data input the given registers reach, and
# the combinational cells between. Scan inputs are no part of a cone.
proc register_cone {starts pattern} {
  set outputs [get_pins -of_objects $starts -filter "direction == output"]
  set ends {}
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] eq "D" && [string match $pattern [get_full_name $cell]]} {
      lappend ends $cell
    }
  }
  set ends [db_insts $ends]
  set reached {}
  foreach cell [get_fanout -from $outputs -flat -only_cells] {
    dict set reached [get_full_name $cell] 1
  }
  set inputs {}
  foreach inst $ends {
    lappend inputs [get_pins [$inst getName]/D]
  }
  set cone {}
  foreach cell [get_fanin -to $inputs -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $reached [get_full_name $cell]] && ![[$inst getMaster] isSequential]} {
      lappend cone $inst
    }
  }
  return [list $ends $cone]
}

# A region of global placement for the cells, whose width is set by their
# area at the given density
proc place_region {name insts x0 y0 x1 y1} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %-28s %5d cells %8.0f um2  (%s %s) (%s %s)" $name [llength $insts] \
    [expr {[cell_area $insts] / double($::dbu) / $::dbu}] [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
  return $group
}

proc snap {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}

set buffer_macros {}
set survivor_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match $::env(SAMPLE_BUFFER_MACROS) [$inst getName]]} {
    lappend buffer_macros $inst
  } elseif {[string match $::env(SURVIVOR_MACROS) [$inst getName]]} {
    lappend survivor_macros $inst
  }
}

# Interpolator S2. The window select and the sums read all four sample-buffer
# macros, whose read registers lie in the two channels of the column, so the
# cone is placed east of the column between the channels' mouths. The trial
# put it in two bands on either side of the top macro, and one select output
# there took 161 fF on its way around that macro. A region holding the whole
# interpolator over the column's height placed better, but the tree stage's
# estimate route then stopped twice on a clock trunk net (GRT-0183).
set column_x1 0
set mouth_y0 ""
set mouth_y1 ""
foreach inst $buffer_macros {
  set box [$inst getBBox]
  set column_x1 [expr {max($column_x1, [$box xMax])}]
  if {$mouth_y0 eq "" || [$box yMax] < $mouth_y0} {
    set mouth_y0 [$box yMax]
  }
  if {$mouth_y1 eq "" || [$box yMin] > $mouth_y1} {
    set mouth_y1 [$box yMin]
  }
}
set read_registers [macro_registers $buffer_macros]
lassign [register_cone $read_registers $::env(S2_CONE_ENDS)] ends cone
set insts [concat $ends $cone]
if {[llength $ends] == 0 || [llength $cone] == 0} {
  error "no S2 cone from the sample-buffer read registers to $::env(S2_CONE_ENDS)"
}
set width [snap [expr {[cell_area $insts] / $::env(S2_REGION_DENSITY) / ($mouth_y1 - $mouth_y0)}] [$site getWidth]]
set x0 [expr {$column_x1 + $halo}]
set groups [list [place_region s2_cone $insts $x0 $mouth_y0 [expr {$x0 + $width}] $mouth_y1]]

# Traceback state chains. Each engine's DOUT registers, its state chain and
# the result registers that the chain loads are placed in the channel beside
# its survivor macro's pins, in the half of the channel next to the macro,
# centred on the DOUT pins.
set depth [snap [expr {round($::env(TRACE_REGION_DEPTH) * $dbu)}] [$site getHeight]]
foreach inst $survivor_macros {
  set dout_registers [macro_registers [list $inst]]
  lassign [register_cone $dout_registers $::env(TRACE_CHAIN_ENDS)] ends cone
  set dout_insts [db_insts $dout_registers]
  set chain {}
  foreach end $ends {
    if {$end ni $dout_insts} {
      lappend chain $end
    }
  }
  if {[llength $chain] == 0} {
    error "no state chain from the DOUT registers of [$inst getName]"
  }
  set insts [concat $dout_insts $chain $cone]

  set pins_x {}
  set pins_y 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lassign [$iterm getAvgXY] found x y
      lappend pins_x $x
      incr pins_y $y
    }
  }
  set pins_y [expr {$pins_y / [llength $pins_x]}]
  set box [$inst getBBox]
  if {$pins_y < ([$box yMin] + [$box yMax]) / 2} {
    set y1 [expr {[$box yMin] - $halo}]
    set y0 [expr {$y1 - $depth}]
  } else {
    set y0 [expr {[$box yMax] + $halo}]
    set y1 [expr {$y0 + $depth}]
  }
  set width [snap [expr {[cell_area $insts] / $::env(TRACE_REGION_DENSITY) / $depth}] [$site getWidth]]
  set centre [expr {([tcl::mathfunc::min {*}$pins_x] + [tcl::mathfunc::max {*}$pins_x]) / 2}]
  set x0 [expr {max([$box xMin], $centre - $width / 2)}]
  set x1 [expr {min([$box xMax], $x0 + $width)}]
  set x0 [expr {$x1 - $width}]
  set name trace_chain_[llength $groups]
  lappend groups [place_region $name $insts $x0 $y0 $x1 $y1]
}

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

# Global placement counts every placement blockage against each region as
# if it lay inside it (the keep-out's 135,483 um2 gave a region a density of
# -0.38, and the placement diverged, GPL-0307). The rows stop at the
# keep-out, so its blockage is lifted for this step and put back after.
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]]
  odb::dbBlockage_destroy $blockage
}
global_placement -density $::env(PLACE_DENSITY) -timing_driven
foreach saved $blockages {
  lassign $saved x0 y0 x1 y1 soft density
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setMaxDensity $density
  if {$soft} {
    $blockage setSoft
  }
}

foreach net $split_list {
  $net setDoNotTouch 0
}

# The regions bind global placement alone. Later repair places its buffers
# freely, so the groups are removed, and each group's cells that legalization
# leaves inside its region are reported.
set placed {}
foreach group $groups {
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  set inside 0
  foreach inst [$group getInsts] {
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      incr inside
    }
  }
  lappend placed [list [$group getName] [llength [$group getInsts]] $inside]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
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
foreach row $placed {
  puts [format "region %-28s %5d cells, %5d inside after global placement" {*}$row]
}
write_stage global_place
