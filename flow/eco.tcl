# ---------------------------------------------------------------------------
# eco.tcl   Routed timing repair on the detailed route
# ---------------------------------------------------------------------------

source flow/common.tcl

# Clocks are propagated through the built tree, and port budgets follow its
# mean arrival.
set ::clock_tree_built 1

# The typical corner joins the slow and fast ones here, because sign-off
# also judges slew there and the macros' inputs allow only 0.476 ns at it.
define_corners slow typical fast
foreach {corner libraries} [list slow $::env(SLOW_LIBS) typical $::env(TYPICAL_LIBS) fast $::env(FAST_LIBS)] {
  foreach lib $libraries {
    read_liberty -corner $corner $lib
  }
}
read_db $flow_dir/route/$top.odb
read_constraints
set_wire_model
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)
set_thread_count $::env(ECO_THREADS)
file mkdir $flow_dir/eco

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

foreach corner {slow typical fast} {
  read_spef -corner $corner $flow_dir/parasitics/route/$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Worst slack per corner, for the stage's closing lines
proc worst_slacks {label} {
  set line [format "%-24s" $label]
  foreach {delay corner} {max slow max fast min slow min fast} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    append line [format " %8.3f" $worst]
  }
  return $line
}
set entry [worst_slacks "extracted, on entry"]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Cells are resized, a few buffers added and hold buffers added on the
# extracted figures. Every cell keeps its place but those that legalization
# has to move or flip, and each net of a resized, added, moved or flipped cell
# loses its wires. Read back from the database, the incremental global route
# routes nothing, so the whole design is routed globally again below, which
# gives a guide to every net without wires and leaves the others alone, and
# the detailed router then routes only those nets.
remove_fillers
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Routed detours around the macro strips leave some nets far longer than
# placement estimated, with slews of up to 3 ns, so slew, capacitance and
# fanout are repaired first, by buffering and sizing. Sign-off extracts with
# the same rules and via resistances but scales the wire load by about 11% at
# the slow corner, so the repairs here keep margins for that.
global_route -start_incremental
repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set repaired [worst_slacks "estimated, after repair"]
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq \
        [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}

# Pins of ports and macros lie off the routing grid, and the first detailed
# route reached them with jogs that the router rejects as non-orthogonal when
# it reads them back (DRT-1010), so their nets are routed again too.
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && ![[$bterm getNet] isSpecial]} {
    lappend touched [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
# The router mends routed nets of a non-default rule badly when it reads them
# back: the first round left 335 of them open and others short of minimum
# area. Those nets are routed again from their guides. A leaf net whose only
# other load is a dummy load of the tree builder is no trunk and drops the
# rule.
proc is_dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set leaves 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  lappend touched $net
  set trunk 0
  foreach iterm [$net getITerms] {
    if {!([$iterm isInputSignal] || [$iterm getIoType] eq "INPUT")} {
      continue
    }
    set inst [$iterm getInst]
    set pin [get_lib_pins -quiet "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"]
    if {[[$inst getMaster] isBlock] || ([llength $pin] && [get_property [lindex $pin 0] is_register_clock])} {
      continue
    }
    if {![is_dummy_load $inst]} {
      set trunk 1
      break
    }
  }
  if {!$trunk} {
    $net setNonDefaultRule NULL
    incr leaves
  }
}
puts "leaf nets without the double rule: $leaves"

set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets rerouted: [llength $touched]"
global_route -end_incremental

# Whole global route with the settings of the global route stage
foreach {layer adjustment} {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $flow_dir/eco/congestion.rpt
foreach net $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
    error "global route gave no guide to [$net getName]"
  }
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

detailed_route \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -output_drc $flow_dir/eco/drc.rpt \
  -verbose 1

# Nets over the antenna ratio get diodes on the detailed routes, each round
# followed by a detailed route of the changed nets, in this session, since
# read back from the database the router rejects its jogs to off-grid pins.
set rounds 0
while {[check_antennas] && $rounds < $::env(ANTENNA_ROUNDS)} {
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -output_drc $flow_dir/eco/drc.rpt \
    -verbose 1
  incr rounds
}
puts "antenna rounds after detailed routing: $rounds"

filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Every net with two pins or more must have wires
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  puts [join [lrange $open 0 20] "\n"]
  error "[llength $open] nets without wires"
}

check_antennas -report_file $flow_dir/eco/antenna.rpt
connect_supplies
check_supplies

write_stage eco

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

# The estimate of the global route stage comes first, for comparison with
# the extraction of the detailed route. The final stage times the routed
# repair on its own extraction.
puts [exec cat $flow_dir/global_route/estimate.rpt]
puts [format "%-24s %8s %8s %8s %8s" "worst slack (ns)" "setup" "setup" "hold" "hold"]
puts [format "%-24s %8s %8s %8s %8s" "" "slow" "fast" "slow" "fast"]
puts $entry
puts $repaired

