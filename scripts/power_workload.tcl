# ---------------------------------------------------------------------------
# power_workload.tcl   Power of a database on its own workload
# ---------------------------------------------------------------------------

source flow/common.tcl

set out $::env(POWER_OUT)

proc stop {message} {
  puts "power_workload: $message"
  exit 1
}

proc readable {path what} {
  if {![file readable $path]} {
    stop "$what $path not found"
  }
  return $path
}

# ---------------------------------------------------------------------------
# Typical corner
# ---------------------------------------------------------------------------

# The timer takes no activity at a pin behind a macro's clocked output, so
# for the power session each SRAM model's clock-to-output arcs are read as
# combinational ones. Timing is not used there.
define_corners typical
foreach lib $::env(TYPICAL_LIBS) {
  set handle [open [readable $lib "Liberty file"]]
  set text [read $handle]
  close $handle
  if {$::env(POWER_STEP) eq "power" && [string match *sg13g2_sram* $lib]} {
    set count [regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text {timing_type : combinational} text]
    if {$count == 0} {
      stop "$lib has no clocked arc"
    }
    set lib $out/[file tail $lib]
    set handle [open $lib w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $lib
}
read_db [readable $::env(POWER_DB) "database"]

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

# Registers, every cell that drives a clock of the constraints, and macros,
# each kind over the one before. The ports' drivers and loads are kept for
# the power session.
if {$::env(POWER_STEP) eq "groups"} {
  set ::clock_tree_built 1
  read_constraints
  set handle [open $out/groups.tsv w]
  foreach inst [all_registers -cells] {
    puts $handle "sequential\t[get_full_name $inst]"
  }
  foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
      puts $handle "clock\t[get_full_name [$pin instance]]"
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      puts $handle "macro\t[get_full_name [sta::find_instance [$inst getName]]]"
    }
  }
  close $handle

  write_sdc -digits 9 $out/mode.sdc
  set lines {}
  set command ""
  foreach line [split [read [set handle [open $out/mode.sdc]]] \n] {
    append command $line \n
    if {[string index $line end] eq "\\"} {
      continue
    }
    if {[regexp {^(set_load|set_driving_cell|set_input_transition) .*get_ports} $command]} {
      lappend lines [string trimright $command]
    }
    set command ""
  }
  close $handle
  set handle [open $out/ports.sdc w]
  puts $handle [join $lines \n]
  close $handle
  puts "GROUPS DONE"
  exit 0
}

set group [dict create]
set handle [open [readable $out/groups.tsv "group table"]]
foreach line [split [string trim [read $handle]] \n] {
  lassign [split $line \t] kind name
  dict set group $name $kind
}
close $handle

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

# No clock of the constraints is read, so that every pin, clock pins
# included, takes the simulated activity; the timer would run a clock
# network at its clock's rate whatever it is given. The one virtual clock
# sets the period against which the activity is read.
source [readable $out/ports.sdc "port constraints"]
create_clock -name workload -period $::env(POWER_PERIOD)
set_wire_model
estimate_parasitics -placement
read_saif -scope $::env(POWER_SCOPE) [readable $::env(POWER_SAIF) "activity"]

set pins 0
set annotated 0
set left [open $out/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    stop "[get_full_name $inst] has no Liberty cell at typical"
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "saif"} {
      incr annotated
    } else {
      puts $left [get_full_name $pin]
    }
  }
}
close $left
if {$pins == 0} {
  stop "no pins found"
}
set share [expr {100.0 * $annotated / $pins}]
puts [format "ANNOTATED %d %d %.2f" $annotated $pins $share]

# ---------------------------------------------------------------------------
# Power by instance and group
# ---------------------------------------------------------------------------

report_power > $out/power.rpt

set table [open $out/instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
set sums [dict create]
foreach name {clock sequential combinational macro total} {
  dict set sums $name {0.0 0.0 0.0 0.0}
}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] {*}$power] \t]
  set kind combinational
  if {[dict exists $group $name]} {
    set kind [dict get $group $name]
  }
  foreach key [list $kind total] {
    set sum {}
    foreach a [dict get $sums $key] b $power {
      lappend sum [expr {$a + $b}]
    }
    dict set sums $key $sum
  }
}
close $table

# Figures in the names that sign-off's report uses
set figures [list]
lassign [dict get $sums total] internal switching leakage total
foreach {name value} [list power_mw $total internal_power_mw $internal switching_power_mw $switching \
                        leakage_power_mw $leakage] {
  lappend figures [format {"%s": %.6f} $name [expr {$value * 1e3}]]
}
foreach name {clock sequential combinational macro} {
  lappend figures [format {"%s_power_mw": %.6f} $name [expr {[lindex [dict get $sums $name] 3] * 1e3}]]
}
lappend figures [format {"annotated_pins_pct": %.4f} $share]
set handle [open $out/report.json w]
puts $handle "{\"figures\": {[join $figures {, }]}}"
close $handle
foreach name {clock sequential combinational macro total} {
  puts [format "POWER %-14s %9.3f mW" $name [expr {[lindex [dict get $sums $name] 3] * 1e3}]]
}
puts "POWER DONE"
