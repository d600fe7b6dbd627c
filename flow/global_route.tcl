# ---------------------------------------------------------------------------
# global_route.tcl   Global routing, antenna repair and fill
# ---------------------------------------------------------------------------

source flow/common.tcl

# Clocks are propagated through the built tree from here on, and port budgets
# follow its mean arrival.
set ::clock_tree_built 1

load_stage shift_hold
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)
unset_dont_use $::env(REPAIR_FLOPS)

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

# Metal2 carries the pin access of every cell and detailed routing slows once
# it is crowded, so it keeps the most capacity in reserve. Clock nets stay on
# Metal3 and Metal4.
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

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

file mkdir $flow_dir/global_route
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $flow_dir/global_route/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Slew, capacitance, setup and hold are repaired on the routed lengths with
# the margins of the routing settings, so the estimate meets timing before
# detailed routing. The global router follows every change and reroutes the
# touched nets at the end of each round; a full new route of every net moved
# the long traceback state nets across the survivor macros by up to 1.3 ns
# from one round to the next. Legalization after the first round moves some
# upsized cells in the crowded channels by up to 160 um, so a second round
# repairs what the new routes show. Setup is repaired without rebuffering: it
# strung over 30 rebuffer cells (4 ns) on one failing path here, and the
# chains can't be removed afterwards, since removing them once the design is
# routed globally crashes the router. Buffer removal is left out as well:
# with it the incremental router stopped on an edge usage that had wrapped
# below zero (GRT-0229, usage 65535).
proc repair_round {name} {
  global_route -start_incremental
  repair_design -slew_margin $::env(GROUTE_ELECTRICAL_MARGIN) -cap_margin $::env(GROUTE_ELECTRICAL_MARGIN)
  repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
    -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(GROUTE_HOLD_MARGIN)
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::flow_dir/global_route/congestion_$name.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

repair_round repair1
repair_round repair2

# Power recovery sizes cells down on paths with slack beyond the setup
# margin, without regard to slew (a fanout buffer into 255 fF went from
# sg13g2_buf_4 to sg13g2_buf_1), so a third round repairs after it.
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(GROUTE_SETUP_MARGIN) -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/global_route/congestion_recovery.rpt
estimate_parasitics -global_routing
repair_round repair3

# Each antenna violation gets a diode; the reroute is incremental.
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Fill goes in before detailed routing, where it stays clean. Decap cells are
# left out: their Metal1 breaks spacing to routed pins on this kit.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

connect_supplies
check_supplies
estimate_parasitics -global_routing
check_constrained

write_stage global_route
write_guides $flow_dir/global_route/route.guide

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

source flow/report.tcl
write_summary global_route

# Worst slack of the estimate, which the routed repair prints again
set estimate [open $flow_dir/global_route/estimate.rpt w]
foreach {delay corner} {max slow max fast min slow min fast} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $estimate [format "global route estimate  %-5s %-4s %8.3f ns" $check $corner $worst]
}
close $estimate
puts [exec cat $flow_dir/global_route/estimate.rpt]
