# ---------------------------------------------------------------------------
# cts.tcl   Clock trees, trunk rules and repair at both corners
# ---------------------------------------------------------------------------

source flow/common.tcl
source flow/repair.tcl
source flow/spares_clock.tcl
source flow/late_groups.tcl

load_stage place
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)

# ---------------------------------------------------------------------------
# Core clock tree
# ---------------------------------------------------------------------------

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Nodes are {x y object}. Groups of at most limit nodes, and no wider than
# reach (dbu) where one is given, by recursive cuts across the longer side.
# An even cut keeps the counts as even as the limit allows, and fills the
# leaf clusters. A middle cut goes through the middle
# of the side, so that a trunk group in a sparse area holds fewer nodes
# rather than reaching further, but it leaves at least half the limit on
# either side, since a lightly loaded buffer runs early.
proc split_nodes {nodes limit cut {reach 0}} {
  set count [llength $nodes]
  lassign [bounds $nodes] x0 y0 x1 y1
  set side [expr {max($x1 - $x0, $y1 - $y0)}]
  if {$count <= $limit && ($reach == 0 || $side <= $reach || $count == 1)} {
    return [list $nodes]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set sorted [lsort -real -index $axis $nodes]
  if {$cut eq "even" && $count > $limit} {
    set groups [expr {($count + $limit - 1) / $limit}]
    set first [expr {round(double($count) * (($groups + 1) / 2) / $groups)}]
  } else {
    set middle [expr {$axis ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
    set first 0
    while {$first < $count - 1 && [lindex $sorted $first $axis] <= $middle} {
      incr first
    }
    set least [expr {min($count / 2, ($limit + 1) / 2)}]
    set first [expr {min(max($first, $least), $count - $least)}]
  }
  return [concat [split_nodes [lrange $sorted 0 [expr {$first - 1}]] $limit $cut $reach] \
    [split_nodes [lrange $sorted $first end] $limit $cut $reach]]
}

proc bounds {nodes} {
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# A driver stands at the middle of its loads' bounding box, which keeps its
# longest branch as short as it can be.
proc middle {nodes} {
  lassign [bounds $nodes] x0 y0 x1 y1
  return [list [expr {round(($x0 + $x1) / 2.0)}] [expr {round(($y0 + $y1) / 2.0)}]]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Nodes may carry a fourth element, the longest wire from the node down to
# its registers (dbu). A balanced driver stands where the longest wire
# through it, to the node plus the node's own, is shortest. In rotated
# coordinates (x + y, x - y) the Manhattan distance is the larger of the two
# coordinate distances, so each coordinate is the middle of its own range.
proc balanced {nodes} {
  foreach axis {sum difference} {
    set low {}
    set high {}
    foreach node $nodes {
      lassign $node x y
      set down [expr {[llength $node] > 3 ? [lindex $node 3] : 0}]
      set value [expr {$axis eq "sum" ? $x + $y : $x - $y}]
      lappend low [expr {$value - $down}]
      lappend high [expr {$value + $down}]
    }
    set $axis [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2.0}]
  }
  return [list [expr {round(($sum + $difference) / 2.0)}] [expr {round(($sum - $difference) / 2.0)}]]
}

proc longest {nodes x y} {
  set length 0
  foreach node $nodes {
    set down [expr {[llength $node] > 3 ? [lindex $node 3] : 0}]
    set length [expr {max($length, abs($x - [lindex $node 0]) + abs($y - [lindex $node 1]) + $down)}]
  }
  return $length
}

# One buffer for each group, at the group's middle or balanced point (by
# CLOCK_DRIVER_PLACE), driving it. Returns the buffers' inputs as nodes of
# the next level.
proc drive_groups {groups master level} {
  set block [ord::get_db_block]
  set inputs {}
  set index 0
  foreach group $groups {
    set name "clock_${level}_$index"
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    set net [clock_net "${name}_net"]
    [$buffer findITerm X] connect $net
    foreach node $group {
      [lindex $node 2] disconnect
      [lindex $node 2] connect $net
    }
    if {$::env(CLOCK_DRIVER_PLACE) eq "balanced"} {
      lassign [balanced $group] x y
    } else {
      lassign [middle $group] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [list $x $y [$buffer findITerm A] [longest $group $x $y]]
    incr index
  }
  return $inputs
}

set db [ord::get_db]
set fanout       $::env(CTS_CLUSTER_SIZE)

# Leaf clusters are held to a reach, since clock nets keep to Metal3 and
# Metal4, which the macros block, and a wide cluster's wire detours around
# them.
set reach [expr {round($::env(CLOCK_LEAF_REACH) * [$block getDbUnitsPerMicron])}]
set leaf_master  [$db findMaster $::env(CLOCK_LEAF_BUFFER)]
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]

# Clock gates: each drives one leaf buffer and at most a cluster of
# registers behind it. A gate with more registers, or with registers beyond
# a cluster's reach, is cloned by location, with the same enable and test
# enable, and each clone takes one cluster.
# A gate then delays its registers about as much as a first trunk buffer,
# so its clock pin is a load of the second trunk level.
set gates {}
set gated_leaves {}
set clones 0
foreach gate [$block getInsts] {
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [spare_cell $gate]} {
    continue
  }
  set registers {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers [concat [iterm_xy $iterm] [list $iterm]]
    }
  }
  set index 0
  foreach group [split_nodes $registers $fanout even $reach] {
    if {$index == 0} {
      set cell $gate
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$cell findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      [$cell findITerm GCLK] connect [clock_net "[[$output getNet] getName]_clone_$index"]
      incr clones
    }
    set leaf [lindex [drive_groups [list $group] $leaf_master "gated_[llength $gates]"] 0]
    [lindex $leaf 2] disconnect
    [lindex $leaf 2] connect [[$cell findITerm GCLK] getNet]
    $cell setLocation {*}[lrange $leaf 0 1]
    $cell setPlacementStatus PLACED
    lappend gates [list {*}[lrange $leaf 0 1] [$cell findITerm CLK] [lindex $leaf 3]]
    lappend gated_leaves $leaf
    incr index
  }
}
puts "clock gates: [llength $gates], $clones of them clones, each driving one leaf buffer"

# Ungated sinks: the tree is built level by level from the sinks upwards.
# Registers are cut into clusters within the fanout limit, each with a leaf
# buffer. The leaf buffers form the next level, the clock gates join the one
# above, and so on up to one root, each level within its load limit
# (CLOCK_LEVEL_FANOUT). Every sink thus lies behind the same number of
# drivers, and every net above the leaves drives buffers or gates only.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
$port_net setSigType CLOCK

set sinks {}
set late_sinks [dict create]
set macro_sinks [dict create]
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal] || ([[$iterm getInst] findITerm GCLK] ne "NULL" && ![spare_cell [$iterm getInst]])} {
    continue
  }
  if {[spare_cell [$iterm getInst]]} {
    [$iterm getInst] setDoNotTouch 0
  }
  set node [concat [iterm_xy $iterm] [list $iterm]]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend macro_sinks [[$iterm getInst] getName] $node
    continue
  }
  set group [late_group_of [[$iterm getInst] getName]]
  if {$group ne ""} {
    dict lappend late_sinks $group $node
  } else {
    lappend sinks $node
  }
}
foreach group [late_groups] {
  if {![dict exists $late_sinks [lindex $group 0]]} {
    error "late group [lindex $group 0] matches no ungated clk sink"
  }
}

# Late groups take their clock after the registers that launch into them,
# each by its own lateness, where the next stage has time to give (the
# specification lists them). Each group forms leaf clusters of its own, and
# each leaf buffer has a buffer and a delay cell ahead of it, so the delay
# sits on no net that also clocks registers. The delay cells of a group get
# their size once the tree is balanced, and hold into the groups is repaired
# below.
set late_master  [$db findMaster $::env(LATE_CLOCK_BUFFER)]
set delay_master [$db findMaster [lindex $::env(LATE_CLOCK_DELAYS) 0]]
set late_nodes {}
dict for {group nodes} $late_sinks {
  set index 0
  foreach leaf [drive_groups [split_nodes $nodes $fanout even $reach] $late_master late_$group] {
    set stage [lindex [drive_groups [list [list $leaf]] $late_master "late_${group}_stage_$index"] 0]
    lappend late_nodes [lindex [drive_groups [list [list $stage]] $delay_master "late_${group}_delay_$index"] 0]
    incr index
  }
}

# Each macro's clock pins lie together on its pin edge and get a leaf
# buffer of their own, so no register cluster reaches round a macro.
set macro_nodes [drive_groups [dict values $macro_sinks] $leaf_master macro]

set leaf_nodes [drive_groups [split_nodes $sinks $fanout even $reach] $leaf_master leaf]
set nodes [concat $leaf_nodes $late_nodes $macro_nodes]
set counts [list [llength $sinks] [llength $nodes]]
set level 1
while {[llength $nodes] > 1} {
  set limit [lindex $::env(CLOCK_LEVEL_FANOUT) [expr {min($level, [llength $::env(CLOCK_LEVEL_FANOUT)]) - 1}]]
  if {$level == 2} {
    set nodes [concat $nodes $gates]
    set gates_and_trunk1 $nodes
  }
  set trunk_reach [lindex $::env(CLOCK_TRUNK_REACH) [expr {min($level, [llength $::env(CLOCK_TRUNK_REACH)]) - 1}]]
  set trunk_reach [expr {round($trunk_reach * [$block getDbUnitsPerMicron])}]
  set nodes [drive_groups [split_nodes $nodes $limit $::env(CLOCK_TRUNK_CUT) $trunk_reach] $trunk_master trunk$level]
  lappend counts [llength $nodes]
  incr level
}

# Pin trunk: a buffer beside the pin drives the wire to the root, so that
# the port's driver sees a short net.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set pin_buffer [odb::dbInst_create $block $trunk_master clock_pin_buffer]
set root_net [clock_net clock_root_net]
[$pin_buffer findITerm X] connect $root_net
[lindex $nodes 0 2] connect $root_net
[$pin_buffer findITerm A] connect $port_net
$pin_buffer setLocation [$pin_box xMin] [$core yMin]
$pin_buffer setPlacementStatus PLACED
puts "clk tree: [llength $sinks] ungated sinks and [llength $gates] gates, nodes by level $counts,\
  root at [format "%.1f %.1f" [um [lindex $nodes 0 0]] [um [lindex $nodes 0 1]]] um"
hang_spare_gates

detailed_placement

# ---------------------------------------------------------------------------
# Other trees
# ---------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds clock nets too, so leaf clusters hold at
# most 8 sinks. The tree builder's own rules are left off: trunks get the
# double width and spacing rule below, and leaf nets keep the default. Only
# the listed nets get a tree, so clk keeps its own.
set other_nets {}
foreach clock {dc_clk pclk} {
  lappend other_nets [[[$block findBTerm $clock] getNet] getName]
}
clock_tree_synthesis \
  -clk_nets $other_nets \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -dont_use_dummy_load \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -apply_ndr none \
  -repair_clock_nets

# ---------------------------------------------------------------------------
# Trunk rule
# ---------------------------------------------------------------------------

# A clock net is a trunk when it drives a buffer, an inverter, a delay cell or
# a clock gate's clock pin. Each tree is walked down from its port, since the
# clock gates' own output nets are signal nets in the netlist and the rule
# would otherwise miss them.
create_ndr -name cys_clock_ndr -width {*2} -spacing {*2}
set ndr [$block findNonDefaultRule cys_clock_ndr]

proc carries {iterm} {
  if {![$iterm isInputSignal]} {
    return 0
  }
  set inst [$iterm getInst]
  set driven 0
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      set driven 1
    }
  }
  set master [[$inst getMaster] getName]
  if {!$driven || [spare_cell $inst]} {
    return 0
  }
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
      [string match sg13g2_dlygate* $master]} {
    return 1
  }
  return [expr {[$inst findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"}]
}

# The tree builder of dc_clk and pclk leaves registers on nets that also
# drive the next level's buffers or clock gates, where they see the trunk's
# slew and every diode that antenna repair adds to it. Each such group of
# registers gets a leaf buffer of its own, which also puts them one buffer
# later, level with the other registers of their tree.
set lifted 0
foreach clock {dc_clk pclk} {
  set queue [list [[$block findBTerm $clock] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set trunk 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[carries $iterm]} {
        set trunk 1
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {!$trunk || ![llength $sinks]} {
      continue
    }
    set loads {}
    set x 0.0
    set y 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm in $sinks} {
        lappend loads $pin
        lassign [iterm_xy $iterm] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
    }
    if {[llength $loads] != [llength $sinks]} {
      error "cts: [llength $loads] of [llength $sinks] sinks of [$net getName] found"
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $loads] / $dbu}] [expr {$y / [llength $loads] / $dbu}]]
    insert_buffer -buffer_cell $::env(CLOCK_SINK_BUFFER) -load_pins $loads -location $location \
      -buffer_name clock_sink_buffer_$lifted -net_name clock_sink_net_$lifted
    puts "sinks lifted off trunk net [$net getName]: [llength $loads]"
    incr lifted
  }
}
puts "trunk nets whose registers got a leaf buffer: $lifted"

set trunks 0
set leaves 0
set mixed {}
foreach clock {clk dc_clk pclk} {
  set queue [list [[$block findBTerm $clock] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set trunk 0
    set sinks_on_net 0
    foreach iterm [$net getITerms] {
      if {[carries $iterm]} {
        set trunk 1
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$iterm isInputSignal]} {
        incr sinks_on_net
      }
    }
    $net setSigType CLOCK
    if {$trunk} {
      $net setNonDefaultRule $ndr
      incr trunks
      if {$sinks_on_net} {
        lappend mixed "[$net getName] ($sinks_on_net sinks)"
      }
    } else {
      incr leaves
    }
  }
}
puts "clock nets: $trunks trunks with the double rule, $leaves leaf nets"

# A sink on a trunk net sees the trunk's slew, so it is listed
puts "trunk nets with register or macro sinks: [llength $mixed]"
foreach entry [lrange $mixed 0 20] {
  puts "  $entry"
}

# ---------------------------------------------------------------------------
# Core clock balance
# ---------------------------------------------------------------------------

# Branches that run short of the sparse areas' long wires arrive early. A
# branch whose registers arrive more than the balance target ahead of the
# latest one gets a pad cell ahead of it: the shortest that lifts its
# earliest register to the target, within the room that its own latest
# register leaves.
# Arrivals are judged on a global route of the tree, with the layers and
# adjustments of the global route stage. The placement wire model of clock
# nets is one fit over all of them, leaf nets included, and it put up to
# 0.13 ns too much on the long double-width trunks of the eastern half, so
# pads chosen on it left 0.40 ns of skew at sign-off.
set ::clock_tree_built 1
read_constraints

# The tree's own estimate routes run without the trunk rule, which is put
# back after them. With it, the installed router's 3D maze search stopped on
# a first-level trunk net of the 150 MHz placement at 20, 30 and 40
# congestion iterations (GRT-0183, a fault of this OpenROAD version).
set ruled_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend ruled_nets $net
    $net setNonDefaultRule NULL
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)

#   layer       adjustment
set adjustments {
    Metal2      0.65
    Metal3      0.50
    Metal4      0.15
    Metal5      0.15
    TopMetal1   0.15
}
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Routing is not timing driven here: each slack query would update the
# placement estimate of every net the router has touched so far. With 50
# congestion iterations the installed router stopped on the 150 MHz
# placement with a heap underflow in its 3D maze search on the top clk trunk
# net (GRT-0183, a fault of this OpenROAD version), and a second call in the
# same session fails too, so this estimate runs 40.
global_route -congestion_iterations 40 -critical_nets_percentage 0
estimate_parasitics -global_routing

proc judged_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_* [get_property $cell ref_name]] || [string match $::env(SPARE_PREFIX)_* [get_full_name $cell]]} {
      continue
    }
    if {[late_group_of [get_full_name $cell]] eq ""} {
      dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# Register clock pins below a clock cell, through buffers, delay cells and gates
proc branch_sinks {inst} {
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[$load findITerm GCLK] ne "NULL" || [$load findITerm X] ne "NULL"} {
        set found [concat $found [branch_sinks $load]]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc pad_branches {nodes} {
  global block db ndr pads
  set arrivals [judged_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set floor [expr {$latest - $::env(CLOCK_BALANCE_TARGET)}]
  foreach node $nodes {
    lassign $node inst_name term_name
    set inst [$block findInst $inst_name]
    set input [$inst findITerm $term_name]

    # A pad into a sg13g2_buf_16 input runs well past its listed delay, and
    # only a late branch is upsized to it, so such a branch takes no pad
    if {[[$inst getMaster] getName] eq "sg13g2_buf_16"} {
      continue
    }
    set times {}
    foreach sink [branch_sinks $inst] {
      if {[dict exists $arrivals $sink]} {
        lappend times [dict get $arrivals $sink]
      }
    }
    if {![llength $times]} {
      continue
    }
    set early [expr {$floor - [tcl::mathfunc::min {*}$times]}]
    set room  [expr {$latest - [tcl::mathfunc::max {*}$times]}]
    if {$early <= 0} {
      continue
    }
    set chosen ""
    foreach {cell delay} $::env(CLOCK_PAD_CELLS) {
      if {$delay <= $room} {
        set chosen $cell
        if {$delay >= $early} {
          break
        }
      }
    }
    if {$chosen eq ""} {
      continue
    }
    set pad [odb::dbInst_create $block [$db findMaster $chosen] "clock_pad_${pads}_buffer"]
    set net [clock_net "clock_pad_${pads}_net"]
    lappend ::pad_nets $net
    set parent [$input getNet]
    $input disconnect
    $input connect $net
    [$pad findITerm X] connect $net
    [$pad findITerm A] connect $parent
    $pad setLocation {*}[$inst getLocation]
    $pad setPlacementStatus PLACED
    incr pads
  }
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  puts "clk balance: $pads pad cells, arrivals before [format %.3f $earliest] to [format %.3f $latest] ns,\
    floor [format %.3f $floor] ns"
}

# ---------------------------------------------------------------------------
# Clock buffer sizing
# ---------------------------------------------------------------------------

# Tree buffers are built large and then take the smallest size whose loads
# still see a slew within CLOCK_SIZE_SLEW at the slow corner, on the global
# route of the tree, from the leaves up, since a smaller leaf lightens the
# net above it. Only the leaves and the first two trunk levels of clk are
# sized: a weaker buffer higher up adds insertion delay that the bar can't
# spare. A first or second trunk buffer whose net spans more than
# CLOCK_TRUNK_WIRE keeps sg13g2_buf_16, so each driver is sized to its wire.
# The dc_clk and pclk trees are sized at every level. The pin buffer, pads
# and the late groups keep their cells.
proc load_slew {name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc tree_depths {} {
  set block [ord::get_db_block]
  set depths [dict create]
  foreach clock {clk dc_clk pclk} {
    set queue [list [list [[$block findBTerm $clock] getNet] 0]]
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net depth
      foreach iterm [$net getITerms] {
        if {![carries $iterm]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $depths [$inst getName]]} {
          continue
        }
        dict set depths [$inst getName] $depth
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $depths
}

# Half perimeter of the pins of an output's net (um)
proc net_span {output} {
  set box [[$output getNet] getTermBBox]
  return [um [expr {[$box dx] + [$box dy]}]]
}

proc size_clock_buffers {} {
  set block [ord::get_db_block]
  set depths [tree_depths]
  set order [lsort -integer -decreasing -stride 2 -index 1 $depths]
  set sizes [dict create]
  foreach {name depth} $order {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      continue
    }
    set candidates {}
    foreach {pattern masters} $::env(CLOCK_SIZES) {
      if {[string match $pattern $name]} {
        set candidates [split $masters ,]
        break
      }
    }
    set chosen $master
    if {[llength $candidates] && [string match clock_trunk* $name] &&
        [net_span [$inst findITerm X]] > $::env(CLOCK_TRUNK_WIRE)} {
      set candidates {}
      lappend ::upsized [list $name $master [format "net span %.0f um" [net_span [$inst findITerm X]]]]
    }
    foreach candidate $candidates {
      if {$candidate eq $master} {
        break
      }
      replace_cell [get_cells $name] $candidate
      if {[load_slew $name] <= $::env(CLOCK_SIZE_SLEW)} {
        set chosen $candidate
        break
      }
    }
    if {[[$inst getMaster] getName] ne $chosen} {
      replace_cell [get_cells $name] $chosen
    }
    dict incr sizes "$master to $chosen"
  }
  dict for {change count} $sizes {
    puts "clock buffers sized, $change: $count"
  }
}

# Branches that arrive after the insertion target take the next size up of
# their highest driver that has one: the second trunk buffer first, then the
# first and the leaf buffer below it, since a buffer higher up speeds more
# registers for its power. A clock gate has one size, so a gated branch
# passes from its leaf buffer to the trunk above its gate.
set size_ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc next_size {name} {
  set master [get_property [get_cells $name] ref_name]
  set largest ""
  foreach {pattern cell} $::env(CLOCK_SPEED_SIZES) {
    if {[string match $pattern $name]} {
      set largest $cell
      break
    }
  }
  set index [lsearch $::size_ladder $master]
  if {$largest eq "" || $index < 0 || $index >= [lsearch $::size_ladder $largest]} {
    return ""
  }
  return [lindex $::size_ladder [expr {$index + 1}]]
}

proc clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

set upsized {}

proc speed_late_branches {} {
  set upsized [dict create]
  for {set round 1} {$round <= $::env(CLOCK_SPEED_ROUNDS)} {incr round} {
    estimate_parasitics -global_routing
    set chosen [dict create]
    dict for {iterm arrival} [judged_arrivals] {
      if {$arrival <= $::env(CLOCK_INSERTION_TARGET)} {
        continue
      }
      set driver [clock_driver $iterm]
      set highest ""
      while {$driver ne "NULL" && [$driver getName] ne "clock_pin_buffer"} {
        set name [$driver getName]
        set next [next_size $name]
        if {$next ne ""} {
          set highest [list $name $next]
        }
        set input [clock_input $driver]
        if {$input eq "NULL"} {
          break
        }
        set driver [clock_driver $input]
      }
      if {$highest ne ""} {
        dict set chosen {*}$highest
      }
    }
    if {![dict size $chosen]} {
      break
    }
    dict for {name next} $chosen {
      dict incr upsized "[get_property [get_cells $name] ref_name] to $next"
      lappend ::upsized [list $name $next "late branch, round $round"]
      replace_cell [get_cells $name] $next
    }
  }
  dict for {change count} $upsized {
    puts "late branches upsized, $change: $count"
  }
}

# Sizing swaps masters, so the pad step finds its nodes by name
proc node_names {nodes} {
  return [lmap node $nodes {
    set iterm [lindex $node 2]
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}
set pad_groups [list [node_names $gates_and_trunk1] [node_names [concat $leaf_nodes $gated_leaves]]]

global_route -start_incremental
size_clock_buffers
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

global_route -start_incremental
speed_late_branches
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ---------------------------------------------------------------------------
# Balance pads
# ---------------------------------------------------------------------------

# First trunk buffers and gates first, then the leaf buffers, whose own
# registers lie close together and leave a pad more room
set pads 0
set ::pad_nets {}
foreach nodes $pad_groups {
  global_route -start_incremental
  pad_branches $nodes
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# ---------------------------------------------------------------------------
# Late group delays
# ---------------------------------------------------------------------------

# Each group's delay cells take the size whose lateness, the group's mean
# arrival less that of its launch registers, comes nearest the group's own,
# on the balanced tree
proc tune_late_groups {} {
  set block [ord::get_db_block]
  foreach group [late_groups] {
    lassign $group name lateness
    set cells {}
    foreach inst [$block getInsts] {
      if {[string match "clock_late_${name}_delay_*" [$inst getName]]} {
        lappend cells [$inst getName]
      }
    }
    set kept ""
    foreach master $::env(LATE_CLOCK_DELAYS) {
      foreach cell $cells {
        replace_cell [get_cells $cell] $master
      }
      estimate_parasitics -global_routing
      set figures [late_group_lateness $name]
      set miss [expr {abs([dict get $figures lateness] - $lateness)}]
      if {$kept eq "" || $miss < $kept_miss} {
        set kept $master
        set kept_miss $miss
        set kept_figures $figures
      }
    }
    foreach cell $cells {
      replace_cell [get_cells $cell] $kept
    }
    puts [format "late group %s: %d delay cells of %s, lateness %.3f ns against %.3f, least %.3f" $name \
      [llength $cells] $kept [dict get $kept_figures lateness] $lateness [dict get $kept_figures least]]
  }
}

global_route -start_incremental
tune_late_groups
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set routed_arrivals [lsort -real [dict values [judged_arrivals]]]

# The trunk and pad nets take the trunk rule only now (GRT-0183, above)
foreach net [concat $ruled_nets $::pad_nets] {
  $net setNonDefaultRule $ndr
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Port budgets follow the mean arrival of the built tree, so the constraints
# are read again with propagated clocks.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_design
estimate_parasitics -placement

repair_setup -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

connect_supplies
check_supplies
check_constrained

write_stage cts

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

source flow/report.tcl
write_summary cts
report_clock_skew -setup -corner slow > $flow_dir/cts/skew.rpt
report_clock_skew -hold -corner fast >> $flow_dir/cts/skew.rpt
report_clock_min_period >> $flow_dir/cts/skew.rpt

# clk tree: arrivals at the register clock pins at the slow corner (the
# latest of both), as the clock check judges them, without macros and the
# late branch
set arrivals {}
set worst_slew 0.0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  set cell [get_cells -of_objects $pin]
  if {[string match RM_* [get_property $cell ref_name]] || [string match $::env(SPARE_PREFIX)_* [get_full_name $cell]]} {
    continue
  }
  if {[late_group_of [get_full_name $cell]] eq ""} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set report [open $flow_dir/cts/clock_tree.rpt w]
puts $report "clk nodes by level, sinks first: $counts"
puts $report "clk clock gates:                 [llength $gates] ($clones clones)"
puts $report [format "clk arrivals at slow (ns):       %d pins, min %.3f, mean %.3f, max %.3f, skew %.3f" \
  [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] \
  [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
puts $report [format "clk arrivals, global route:      %d pins, min %.3f, mean %.3f, max %.3f, skew %.3f" \
  [llength $routed_arrivals] [lindex $routed_arrivals 0] \
  [expr {[tcl::mathop::+ {*}$routed_arrivals] / [llength $routed_arrivals]}] [lindex $routed_arrivals end] \
  [expr {[lindex $routed_arrivals end] - [lindex $routed_arrivals 0]}]]
puts $report [format "clock pin slew, worst (ns):      %.3f at %s" $worst_slew $worst_pin]
foreach group [late_groups] {
  lassign $group name lateness
  set figures [late_group_lateness $name]
  puts $report [format "late group %-9s at slow (ns): %d registers, lateness %.3f against %.3f, least %.3f" \
    $name [dict get $figures count] [dict get $figures lateness] $lateness [dict get $figures least]]
}
close $report
puts [exec cat $flow_dir/cts/clock_tree.rpt]

# Clock cells above their level's size, for the power budget: a cell
# upsized in several rounds is listed once, at its last size
set report [open $flow_dir/cts/clock_upsized.rpt w]
set last [dict create]
foreach entry $upsized {
  dict set last [lindex $entry 0] [lrange $entry 1 end]
}
dict for {name entry} $last {
  puts $report [format "%-36s %-16s %s" $name [lindex $entry 0] [lindex $entry 1]]
}
close $report
puts "clock cells upsized: [dict size $last] (cts/clock_upsized.rpt)"
