# ---------------------------------------------------------------------------
# power_gating.tcl   Register clock-pin power on the workload
# ---------------------------------------------------------------------------

source flow/common.tcl

set out   $::env(GATING_OUT)
set power $::env(GATING_POWER)

proc stop {message} {
  puts "power_gating: $message"
  exit 1
}

proc readable {path what} {
  if {![file readable $path]} {
    stop "$what $path not found"
  }
  return $path
}

# ---------------------------------------------------------------------------
# Session of the power estimate
# ---------------------------------------------------------------------------

# Same corner, parasitics and activity as the estimate's power step, so the
# register figures here sum to those of its instance table. The SRAM models'
# clocked arcs are read as combinational ones, as there.
define_corners typical
foreach lib $::env(TYPICAL_LIBS) {
  set handle [open [readable $lib "Liberty file"]]
  set text [read $handle]
  close $handle
  if {[string match *sg13g2_sram* $lib]} {
    if {[regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text {timing_type : combinational} text] == 0} {
      stop "$lib has no clocked arc"
    }
    set lib $out/[file tail $lib]
    set handle [open $lib w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $lib
}
read_db [readable $::env(GATING_DB) "database"]

source [readable $power/ports.sdc "port constraints"]
create_clock -name workload -period $::env(POWER_PERIOD)
set_wire_model
estimate_parasitics -placement
read_saif -scope $::env(POWER_SCOPE) [readable $::env(GATING_SAIF) "activity"]

# ---------------------------------------------------------------------------
# Registers with and without clock-pin activity
# ---------------------------------------------------------------------------

set registers {}
set clock_pins {}
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    stop "[get_full_name $inst] has no Liberty cell at typical"
  }
  if {[string match sg13g2_sdf* [get_name $cell]]} {
    set pin [get_pins -quiet -of_objects $inst -filter {lib_pin_name == CLK}]
    if {[llength $pin] != 1} {
      stop "[get_full_name $inst] has no clock pin"
    }
    lappend registers $inst
    lappend clock_pins $pin
  }
}
if {[llength $registers] == 0} {
  stop "no registers found"
}

set before {}
foreach inst $registers {
  lappend before [sta::instance_power $inst [sta::cmd_scene]]
}

# Zero transitions at every register clock pin. The duty is kept at one
# half, since the Liberty's state conditions read it.
set_power_activity -pins $clock_pins -activity 0 -duty 0.5

set table [open $out/registers.tsv w]
puts $table [join {instance cell total_w internal_w clock_pin_w} \t]
set clock_sum 0.0
foreach inst $registers power $before {
  set held [sta::instance_power $inst [sta::cmd_scene]]
  set clock_pin [expr {[lindex $power 0] - [lindex $held 0]}]
  set clock_sum [expr {$clock_sum + $clock_pin}]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
                       [lindex $power 3] [lindex $power 0] $clock_pin] \t]
}
close $table

puts [format "REGISTERS %d clock pins %.3f mW" [llength $registers] [expr {$clock_sum * 1e3}]]
puts "GATING DONE"
