# ---------------------------------------------------------------------------
# traceback_paths.tcl   Trace loop timing of a synthesized netlist
# ---------------------------------------------------------------------------

# Slow corner, ideal clocks and no wires, functional mode as sign-off sets it
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TRACE_NETLIST)
link_design $::env(TOP)

set ::sdc_mode func
foreach sdc $::env(CONSTRAINTS) {
  source $sdc
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Each engine's trace registers
# ---------------------------------------------------------------------------

proc path_arrival {path} {
  return [get_property [lindex [get_property $path points] end] arrival]
}

puts [format "%-7s  %-26s  %-26s  %s" engine "trace_state to itself (ns)" "into trace registers (ns)" "worst start"]
for {set engine 0} {$engine < 8} {incr engine} {
  set prefix "u_traceback.g_engine\\\[$engine\\\].u_engine"
  set state_cell [get_cells -quiet $prefix.trace_state_reg]
  set result_pins [get_pins -quiet "$prefix.result\\\[*\\\]_reg/D"]
  if {[llength $state_cell] != 1 || [llength $result_pins] != 32} {
    error "traceback_paths.tcl: engine $engine has no trace_state register or not 32 result registers"
  }
  set state_pin [get_pins $prefix.trace_state_reg/D]

  # A search frees the paths of the one before, so each is read at once
  set loop [find_timing_paths -from $state_cell -to $state_pin -path_delay max]
  set loop_arrival [path_arrival $loop]
  set worst [find_timing_paths -to [concat $state_pin $result_pins] -path_delay max]
  set worst_arrival [path_arrival $worst]
  set worst_start [get_full_name [get_property $worst startpoint]]
  puts [format "%-7d  %-26.3f  %-26.3f  %s" $engine $loop_arrival $worst_arrival $worst_start]
}

report_checks -from [get_cells "u_traceback.g_engine\\\[5\\\].u_engine.trace_state_reg"] \
  -to [get_pins "u_traceback.g_engine\\\[5\\\].u_engine.trace_state_reg/D"] \
  -path_delay max -fields {fanout cap} -digits 3
