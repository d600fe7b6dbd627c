# ---------------------------------------------------------------------------
# report.tcl   Slack, area and path reports of a stage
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

proc write_summary {stage} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set path  $::flow_dir/$stage/summary.rpt
  set report [open $path w]

  # Slack by clock
  puts $report [format "%-8s %-12s %10s %10s %8s" clock check "WNS (ns)" "TNS (ns)" failing]
  foreach clock {clk dc_clk pclk} {
    puts $report [format "%-8s %-12s %s" $clock "setup, slow" [clock_slack $clock max slow]]
    puts $report [format "%-8s %-12s %s" $clock "hold, slow" [clock_slack $clock min slow]]
    puts $report [format "%-8s %-12s %s" $clock "setup, fast" [clock_slack $clock max fast]]
    puts $report [format "%-8s %-12s %s" $clock "hold, fast" [clock_slack $clock min fast]]
  }

  # Worst setup over every path group at slow, the figure that the
  # correlation check compares with sign-off's
  set worst ""
  foreach end [find_timing_paths -path_delay max -corner slow] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $report ""
  puts $report [format "%-30s %.3f" "worst setup, slow (ns)" $worst]

  # Area against the free core (core less keep-out)
  set cell_area  0.0
  set macro_area 0.0
  set fill_area  0.0
  set buffers    0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set fill_area [expr {$fill_area + $area}]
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
  puts $report [format "%-30s %.0f" "fill area (um2)" $fill_area]
  puts $report [format "%-30s %.4f" "utilization" [expr {($cell_area + $macro_area) / $free_area}]]
  puts $report [format "%-30s %d" "instances" [llength [$block getInsts]]]
  close $report
  puts [exec cat $path]

  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $::flow_dir/$stage/setup_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 > $::flow_dir/$stage/hold_paths.rpt
}
