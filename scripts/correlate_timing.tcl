# ---------------------------------------------------------------------------
# correlate_timing.tcl   Flow timing of one mode and corner
# ---------------------------------------------------------------------------

# One corner is loaded per session, as in sign-off: with several corners the
# port budgets' reference registers and generated clock latencies are taken
# across corners. The constraints are read as the final stage reads them
# (propagated clocks, SDC before the parasitics), in the named mode.
set mode    $::env(CORRELATE_MODE)
set results $::env(CORRELATE_OUT)
set count   20

foreach lib $::env(CORRELATE_LIBS) {
  read_liberty $lib
}
read_db $::env(CORRELATE_DB)

# Sign-off reads the SPEF ahead of the SDC as well, so that the port budgets'
# reference registers are chosen on extracted clock latencies
if {[info exists ::env(CORRELATE_SPEF_FIRST)]} {
  read_spef $::env(CORRELATE_SPEF)
}

set ::clock_tree_built 1
set ::sdc_mode $mode
set ::env(SIGNOFF_MODE) $mode
foreach file $::env(CORRELATE_SDC) {
  read_sdc $file
}
read_spef $::env(CORRELATE_SPEF)

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set stream [open $results.part w]
puts $stream [format "%-10s %s" settings [join [list \
  gated_clk [sta::gated_clk_checks_enabled] \
  recovery_removal [sta::recovery_removal_checks_enabled] \
  crpr [sta::crpr_enabled]]]]
foreach {side check} {max setup min hold} {
  puts $stream [format "%-10s %.4f" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}

# Worst setup endpoints over every path group
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
  lappend ends [list [get_property $path slack] [get_full_name [$path pin]] \
                  [get_full_name [get_property $path startpoint]]]
}
foreach end [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]] {
  lassign $end slack pin start
  puts $stream [format "%-10s %.4f %s %s" endpoint $slack $pin $start]
}

# Setup slack at the endpoints that the caller names, one pin a line
if {[info exists ::env(CORRELATE_ENDPOINTS)]} {
  set names [open $::env(CORRELATE_ENDPOINTS)]
  foreach name [split [string trim [read $names]] "\n"] {
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [expr {[string first / $name] < 0 ? [get_ports $pattern] : [get_pins $pattern]}]
    set slack [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
    puts $stream [format "%-10s %.4f %s" named $slack $name]
  }
  close $names
}
close $stream
file rename -force $results.part $results
