# ---------------------------------------------------------------------------
# cts.tcl   Clock trees, trunk rules and repair at both corners
# ---------------------------------------------------------------------------

source flow/common.tcl
source flow/repair.tcl

load_stage place
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds clock nets too, so leaf clusters hold at
# most 8 sinks. The tree builder's own rules are left off: trunks get the
# double width and spacing rule below, and leaf nets keep the default.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -apply_ndr none \
  -repair_clock_nets

# ---------------------------------------------------------------------------
# Useful skew
# ---------------------------------------------------------------------------

# The detector's timing error products fill the whole stage from S9 to S10,
# while the stage after them has over 0.7 ns to spare, so the S10 product
# registers take their clock about 0.4 ns late. Each of their leaf nets gets
# a buffer for slew and a delay cell ahead of it. Hold into these registers
# is repaired below.
set late_nets [dict create]
foreach cell [get_cells $::env(LATE_CLOCK_REGISTERS)] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  dict lappend late_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
set index 0
dict for {net pins} $late_nets {
  insert_buffer -buffer_cell $::env(LATE_CLOCK_BUFFER) -load_pins $pins \
    -buffer_name late_clock_buffer_$index -net_name late_clock_$index
  set buffer [get_cells late_clock_buffer_${index}*]
  insert_buffer -buffer_cell $::env(LATE_CLOCK_DELAY) \
    -load_pins [get_pins -of_objects $buffer -filter "direction == input"] \
    -buffer_name late_clock_delay_$index -net_name late_clock_delayed_$index
  incr index
}
puts "late clock branches: $index"

# ---------------------------------------------------------------------------
# Trunk rule
# ---------------------------------------------------------------------------

# A clock net is a trunk when it drives anything but register and macro clock
# pins: another tree buffer or a clock gate.
create_ndr -name cys_clock_ndr -width {*2} -spacing {*2}
set ndr [$block findNonDefaultRule cys_clock_ndr]

proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  # A dummy load of the tree builder (no output connected) balances a leaf
  # net and makes no trunk of it.
  set dummy 1
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      set dummy 0
    }
  }
  if {$dummy} {
    return 1
  }
  set mterm [$iterm getMTerm]
  set pin [get_lib_pins -quiet "[$master getName]/[$mterm getName]"]
  return [expr {[llength $pin] && [get_property [lindex $pin 0] is_register_clock]}]
}

set trunks 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      if {![is_sink $iterm]} {
        set trunk 1
        break
      }
    }
  }
  if {$trunk} {
    $net setNonDefaultRule $ndr
    incr trunks
  } else {
    incr leaves
  }
}
puts "clock nets: $trunks trunks with the double rule, $leaves leaf nets"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Port budgets follow the mean arrival of the built tree, so the constraints
# are read again with propagated clocks.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_design
estimate_parasitics -placement

repair_setup -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

connect_supplies
check_supplies
check_constrained

write_stage cts

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

source flow/report.tcl
write_summary cts
report_clock_skew -setup -corner slow > $flow_dir/cts/skew.rpt
report_clock_skew -hold -corner fast >> $flow_dir/cts/skew.rpt
report_clock_min_period >> $flow_dir/cts/skew.rpt
