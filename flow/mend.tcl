# ---------------------------------------------------------------------------
# mend.tcl   Routes for nets that the last routed repair left without wires
# ---------------------------------------------------------------------------

source flow/common.tcl

# The second round of the routed repair once left 12 of its new nets (hold
# and repair buffers' outputs) with neither guides nor wires: the incremental
# global route did not take them up, and the detailed router does not route a
# net without guides. Each such net is marked for the incremental global
# route by reconnecting one of its pins, then routed in detail. The stage
# stops if any net is still without wires.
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

if {[llength $open]} {
  global_route -start_incremental
  foreach net $open {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental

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
}

set left [unrouted_nets $block]
if {[llength $left]} {
  error "[llength $left] nets still without wires, first [[lindex $left 0] getName]"
}
check_antennas -report_file $flow_dir/mend/antenna.rpt
connect_supplies
check_supplies
write_stage mend
