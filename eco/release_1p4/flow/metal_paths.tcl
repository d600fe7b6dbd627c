# ---------------------------------------------------------------------------
# metal_paths.tcl   Slack of the paths through the ECO's spare cells
# ---------------------------------------------------------------------------

source flow/common.tcl

set ::clock_tree_built 1
load_stage final
read_spef -corner slow $flow_dir/final/slow.spef
read_spef -corner fast $flow_dir/final/fast.spef
set block [ord::get_db_block]

# Used spares are the logic cells and flops whose output drives a load
set cells {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_(inv|nand2|nor2|mux2|buf|sdfrbpq)_[0-9]+$} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      lappend cells [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    }
  }
}

proc worst {kind corner pin} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -corner $corner -through [get_pins $pin] \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
}

# Functional mode with scan held off, then shift mode with scan enabled
set report [open $flow_dir/final/metal_paths.rpt w]
puts $report [format "%-22s %-26s %10s %10s %10s %10s" cell net "setup slow" "hold fast" \
  "shift setup" "shift hold"]
set rows {}
foreach mode {func shift} value {0 1} {
  set_case_analysis $value [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  foreach cell $cells {
    lassign $cell name pin net
    dict lappend rows $name [worst max slow $name/$pin] [worst min fast $name/$pin]
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
}
foreach cell $cells {
  lassign $cell name pin net
  lassign [dict get $rows $name] setup hold shift_setup shift_hold
  puts $report [format "%-22s %-26s %10s %10s %10s %10s" $name $net $setup $hold $shift_setup $shift_hold]
}
close $report
