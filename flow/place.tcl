# ---------------------------------------------------------------------------
# place.tcl   Repair and detailed placement at both corners
# ---------------------------------------------------------------------------

source flow/common.tcl

load_stage global_place
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE)

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Every switching port gets its own buffer, the scan ports included now that
# the chains are stitched. scan_en and test_mode are constant in both modes,
# and port buffering and electrical repair pass over constant nets, which
# left scan_en as one net of 9,238 pins. Their case analysis is lifted for
# these two steps, so that they get their port buffers and fanout trees.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
buffer_ports -inputs -outputs
estimate_parasitics -placement

repair_design
set_case_analysis 0 $test_controls
estimate_parasitics -placement

# Setup at the slow corner. Buffering moves leave chains of single-fanout
# rebuffer cells on some paths, several ns long, so the chains are removed
# and setup is repaired again by sizing alone.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
    lappend chained [$inst getName]
  }
}
puts "rebuffer cells in chains: [llength $chained]"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffering
}

# Hold at the fast corner with a small margin. Clocks are still ideal, so
# hold is repaired again after the tree.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

connect_supplies
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_constrained

write_stage place

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# Worst and total slack, and failing endpoints, of the paths that a clock
# captures
proc clock_slack {clock delay corner} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -corner $corner -to [get_clocks $clock] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [format "%10.3f %10.3f %8d" $worst $total $failing]
}

set report [open $flow_dir/place/summary.rpt w]
puts $report [format "%-8s %-12s %10s %10s %8s" clock check "WNS (ns)" "TNS (ns)" failing]
foreach clock {clk dc_clk pclk} {
  puts $report [format "%-8s %-12s %s" $clock "setup, slow" [clock_slack $clock max slow]]
  puts $report [format "%-8s %-12s %s" $clock "hold, fast" [clock_slack $clock min fast]]
}

# Area against the free core (core less keep-out)
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set free_area [expr {$free_area - double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
set die [$block getDieArea]
puts $report ""
puts $report [format "%-30s %.2f x %.2f" "die (um)" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "%-30s %.0f" "cell area (um2)" $cell_area]
puts $report [format "%-30s %.0f" "macro area (um2)" $macro_area]
puts $report [format "%-30s %.4f" "utilization, placed" [expr {($cell_area + $macro_area) / $free_area}]]
puts $report [format "%-30s %d" "instances" [llength [$block getInsts]]]
close $report
puts [exec cat $flow_dir/place/summary.rpt]

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $flow_dir/place/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 > $flow_dir/place/hold_paths.rpt
