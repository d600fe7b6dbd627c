# ---------------------------------------------------------------------------
# common.tcl   Libraries, constraints and checks of every stage
# ---------------------------------------------------------------------------

set top      $::env(TOP)
set flow_dir $::env(FLOW_DIR)

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Loading
# ---------------------------------------------------------------------------

# Timing views at the slow and fast corners, macros included
proc read_libraries {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# Database of an earlier stage, with its constraints and wire model
proc load_stage {stage {mode func}} {
  read_libraries
  read_db $::flow_dir/$stage/$::top.odb
  read_constraints $mode
  set_wire_model
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc write_stage {stage} {
  file mkdir $::flow_dir/$stage
  write_db $::flow_dir/$stage/$::top.odb
}

# Per-layer wire resistance and capacitance per corner, fitted to the
# extraction of a routed database of this block (make wire_rc_fit), since
# the tech LEF's figures leave out vias, coupling and routing detours.
proc set_wire_model {} {
  source $::env(WIRE_RC_TCL)
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The SDC is read in one of sign-off's modes, functional unless a stage
# asks for shift, with every object query made strict: each pattern must
# match on its own, so that a pattern that matches nothing stops the stage
# instead of dropping part of a constraint with a warning.
proc strict_query {query args} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-of_objects -filter -hsc}} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" ni $options} {
    foreach pattern $patterns {
      if {[llength [::lenient_$query {*}$options [list $pattern]]] == 0} {
        error "$query $pattern matches nothing"
      }
    }
  }
  set found [::lenient_$query {*}$args]
  if {[llength $found] == 0 && "-quiet" ni $options} {
    error "$query $args matches nothing"
  }
  return $found
}

proc read_constraints {{mode func}} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::lenient_$query
    interp alias {} ::$query {} strict_query $query
  }
  set ::sdc_mode $mode
  set files $::env(CONSTRAINTS)
  if {$mode eq "shift"} {
    lappend files constraints/shift_resets.sdc
  }
  set status [catch {
    foreach file $files {
      read_sdc $file
    }
  } message]
  foreach query $queries {
    interp alias {} ::$query {}
    rename ::lenient_$query ::$query
  }
  if {$status} {
    error "constraints: $message"
  }
}

# Every timing endpoint must be constrained: an output port without a delay,
# or a cell input with a timing check (data, enable, reset) that no clock or
# bound reaches, fails the stage. The unconstrained path group also lists
# clock pins, unloaded outputs and macro pins without checks, which are no
# endpoints.
proc check_constrained {} {
  set open {}
  foreach end [find_timing_paths -unconstrained -path_group unconstrained \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [$end pin]
    set name [get_full_name $pin]
    if {![$end is_unconstrained]} {
      continue
    }
    if {[$pin is_top_level_port]} {
      if {[get_property [get_ports $name] direction] ne "input"} {
        lappend open $name
      }
      continue
    }
    if {[get_property $pin is_clock] || [get_property $pin direction] ne "input"} {
      continue
    }
    set inst [string range $name 0 [string last / $name]]
    foreach edge [get_timing_edges -to $pin] {
      if {[string first $inst [get_full_name [get_property $edge from_pin]]] == 0} {
        lappend open $name
        break
      }
    }
  }
  if {[llength $open]} {
    puts [join [lrange $open 0 40] "\n"]
    error "[llength $open] unconstrained endpoints"
  }
}

# Every path from one clock to another must end under a set_max_delay of the
# crossing exceptions, or it is an unsynchronized crossing
proc check_crossings {} {
  set open {}
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if {$from eq $to} {
        continue
      }
      foreach end [find_timing_paths -path_delay max -from $from -to $to \
                     -group_path_count 100000 -endpoint_path_count 1] {
        if {![$end is_path_delay]} {
          lappend open "[get_name $from] to [get_name $to]: [get_full_name [$end pin]]"
        }
      }
    }
  }
  if {[llength $open]} {
    puts [join [lrange $open 0 40] "\n"]
    error "[llength $open] crossing endpoints have no bound"
  }
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# Every supply pin of every instance must sit on VDD or VSS
proc check_supplies {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $missing]} {
    puts [join [lrange $missing 0 20] "\n"]
    error "[llength $missing] supply pins are not on their rail"
  }
}
