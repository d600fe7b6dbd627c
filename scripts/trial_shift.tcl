# ---------------------------------------------------------------------------
# trial_shift.tcl   Shift-mode hold of a stage database
# ---------------------------------------------------------------------------

source flow/common.tcl

set ::clock_tree_built 1
read_physical
read_libraries
read_db $::env(TRIAL_DB)
read_constraints shift
set_wire_model
estimate_parasitics -placement

set report [open $::env(TRIAL_OUT)/shift_hold.rpt w]
puts $report "database     $::env(TRIAL_DB)"
puts $report "mode         shift, propagated clocks, placement estimate"
puts $report ""
foreach corner {slow fast} {
  foreach clock {clk dc_clk pclk} {
    set worst ""
    foreach path [find_timing_paths -path_delay min -corner $corner -to [get_clocks $clock] -group_path_count 1] {
      set worst [get_property $path slack]
    }
    if {$worst eq ""} {
      error "trial_shift: no hold path to $clock at $corner"
    }
    puts $report [format "%-7s hold, %-5s %8.3f ns" $clock $corner $worst]
  }
}
close $report
puts [exec cat $::env(TRIAL_OUT)/shift_hold.rpt]
