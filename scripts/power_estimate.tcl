# ---------------------------------------------------------------------------
# power_estimate.tcl   Workload power of a flow database
# ---------------------------------------------------------------------------

source flow/common.tcl

# Typical corner, as sign-off's power run
define_corners typical
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_constraints
set_wire_model
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# Activity of sign-off's gate-level workload run, by net and pin name; pins
# that the run did not see keep the timer's default, and clock pins the
# activity of their clock
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Totals by kind of cell
set groups [dict create]
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set cell [get_property $inst ref_name]
  if {[string match clock_* $name] || [string match clkbuf_* $name]} {
    set kind "clock tree buffers"
  } elseif {[string match *slgcp* $cell]} {
    set kind "clock gates"
  } elseif {[string match *sdfrbp* $cell] || [string match *dfrbp* $cell]} {
    set kind "flip-flops"
  } elseif {[string match RM_* $cell]} {
    set kind "macros"
  } else {
    set kind "logic and repair buffers"
  }
  if {![dict exists $groups $kind]} {
    dict set groups $kind 0.0
  }
  dict set groups $kind [expr {[dict get $groups $kind] + $power}]
  set total [expr {$total + $power}]
}
dict for {kind power} $groups {
  puts [format "power  %-26s %8.3f mW" $kind [expr {$power * 1e3}]]
}
puts [format "power  %-26s %8.3f mW" total [expr {$total * 1e3}]]

# Worst clock pin slew
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock pin slew, worst at typical: %.1f ps at %s" [expr {$worst * 1e3}] $worst_pin]
