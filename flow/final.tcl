# ---------------------------------------------------------------------------
# final.tcl   Final database, netlist, DEF and extracted timing
# ---------------------------------------------------------------------------

source flow/common.tcl

# Clocks are propagated through the built tree from here on, and port budgets
# follow its mean arrival.
set ::clock_tree_built 1

load_stage eco6
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

connect_supplies
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage final
write_def     $flow_dir/final/$top.def
write_verilog $flow_dir/final/$top.v
write_verilog -include_pwr_gnd $flow_dir/final/${top}_power.v

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# Sign-off's extraction and corner files, each read at its own corner
source flow/parasitics.tcl
write_parasitics $flow_dir/final
read_spef -corner slow $flow_dir/final/slow.spef
read_spef -corner fast $flow_dir/final/fast.spef

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

source flow/report.tcl
write_summary final

# Worst setup at slow in the functional mode, the figure that the
# correlation check compares with sign-off's: the flow's own mode also times
# scan_en and test_mode, which sign-off's modes hold by case analysis
set_case_analysis 0 [get_ports {scan_en test_mode}]
set worst ""
foreach end [find_timing_paths -path_delay max -corner slow] {
  set slack [get_property $end slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
set summary [open $flow_dir/final/summary.rpt a]
puts $summary [format "%-30s %.3f" "worst setup, slow, func (ns)" $worst]
close $summary
unset_case_analysis [get_ports {scan_en test_mode}]
report_clock_skew -setup -corner slow > $flow_dir/final/skew.rpt
report_clock_skew -hold -corner fast >> $flow_dir/final/skew.rpt
