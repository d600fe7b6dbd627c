# ---------------------------------------------------------------------------
# late_groups.tcl   Late clock groups and their lateness
# ---------------------------------------------------------------------------

# LATE_CLOCK_GROUPS holds one entry for each group: its name, the lateness
# it is built to (ns) and its register patterns, joined by commas.
proc late_groups {} {
  set groups {}
  foreach {name lateness patterns} $::env(LATE_CLOCK_GROUPS) {
    if {![string is double -strict $lateness] || $patterns eq ""} {
      error "LATE_CLOCK_GROUPS: cannot read group '$name $lateness $patterns'"
    }
    lappend groups [list $name $lateness [split $patterns ,]]
  }
  if {![llength $groups]} {
    error "LATE_CLOCK_GROUPS names no group"
  }
  return $groups
}

# Group of a register by its instance name, or "" for none
proc late_group_of {name} {
  set name [string map {\\ {}} $name]
  foreach group [late_groups] {
    foreach pattern [lindex $group 2] {
      if {[string match $pattern $name]} {
        return [lindex $group 0]
      }
    }
  }
  return ""
}

# Clock pins of a group's registers and of the registers that launch into
# their D inputs. The group's own registers and the other late groups are no
# launches: a group is late against the ordinary registers that feed it.
proc late_group_pins {group} {
  set members {}
  set inputs {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[late_group_of [get_full_name $cell]] eq $group} {
      lappend members $pin
      set data [get_pins -quiet [get_full_name $cell]/D]
      if {[llength $data]} {
        lappend inputs $data
      }
    }
  }
  if {![llength $members]} {
    error "late group $group matches no clk register"
  }
  set launches {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[$start is_top_level_port]} {
      continue
    }
    if {![get_property $start is_clock]} {
      continue
    }
    if {[late_group_of [get_full_name [get_cells -of_objects $start]]] ne ""} {
      continue
    }
    lappend launches $start
  }
  if {![llength $launches]} {
    error "late group $group has no launch register outside the late groups"
  }
  return [list $members $launches]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Late arrivals of a group and of its launches: count, mean, least and
# latest of each, the lateness (mean against mean) and the least lateness
# of any pair (the group's earliest against the latest launch)
proc late_group_lateness {group} {
  lassign [late_group_pins $group] members launches
  set times [lmap pin $members {get_property $pin arrival_max_rise}]
  set launch_times [lmap pin $launches {get_property $pin arrival_max_rise}]
  set mine [tcl::mathfunc::min {*}$times]
  set latest_launch [tcl::mathfunc::max {*}$launch_times]
  return [dict create count [llength $times] mean [mean $times] min $mine max [tcl::mathfunc::max {*}$times] \
    launches [llength $launch_times] launch_mean [mean $launch_times] \
    launch_min [tcl::mathfunc::min {*}$launch_times] launch_max $latest_launch \
    lateness [expr {[mean $times] - [mean $launch_times]}] least [expr {$mine - $latest_launch}]]
}
