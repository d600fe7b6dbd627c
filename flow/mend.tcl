# ---------------------------------------------------------------------------
# mend.tcl   Routes for nets that the last routed repair left without wires
# ---------------------------------------------------------------------------

source flow/common.tcl

# The second round of the routed repair left 12 of its new nets (hold and
# repair buffers' outputs) with neither guides nor wires. The routed repair
# reads its database back and calls the incremental global route, which has
# then routed nothing: the detailed router takes the touched nets along
# their old guides, and new nets get guides only where antenna repair routes
# globally, as it did in the first round. Here the whole design is routed
# globally again with the settings of the global route stage, which gives
# every net a guide, and the detailed router then routes the nets that have
# no wires and keeps the others. The stage stops if any net is still without
# wires.
set ::clock_tree_built 1
load_stage eco2
set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)
file mkdir $flow_dir/mend

proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

set open [unrouted_nets $block]
puts "nets without wires: [llength $open]"
foreach net $open {
  puts "  [$net getName]"
}

# Read back, routed nets of ports, macro pins and the clock trunk rule come
# out of the detailed router broken (the first try of this stage left dc_clk
# without a pin contact), as the routed repair found, so their wires are
# routed again as well.
if {[llength $open]} {
  # Diodes for the new routes need room, so the fill goes out and back in.
  remove_fillers
  set again $open
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL" && ![[$bterm getNet] isSpecial]} {
      lappend again [$bterm getNet]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend again $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend again $net
    }
  }
  set nets {}
  foreach net [lsort -unique $again] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  set again $nets
  foreach net $again {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets routed again: [llength $again]"

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
  foreach {layer adjustment} {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $flow_dir/mend/congestion.rpt
  foreach net $again {
    if {![llength [$net getGuides]]} {
      error "global route gave no guide to [$net getName]"
    }
  }

  detailed_route \
    -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -output_drc $flow_dir/mend/drc.rpt \
    -verbose 1

  set rounds 0
  while {[check_antennas] && $rounds < $::env(ANTENNA_ROUNDS)} {
    repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route \
      -droute_end_iter $::env(ROUTE_END_ITERATION) \
      -output_drc $flow_dir/mend/drc.rpt \
      -verbose 1
    incr rounds
  }
  puts "antenna rounds after detailed routing: $rounds"
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
}

set left [unrouted_nets $block]
if {[llength $left]} {
  error "[llength $left] nets still without wires, first [[lindex $left 0] getName]"
}
check_antennas -report_file $flow_dir/mend/antenna.rpt
connect_supplies
check_supplies
write_stage mend
