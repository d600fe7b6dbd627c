# ---------------------------------------------------------------------------
# tree_levels.tcl   clk tree levels against their budget
# ---------------------------------------------------------------------------

# The slow, fast and typical steps each read one corner of TREE_DB in a
# session of their own, as the clock check does, and leave their figures in
# TREE_OUT; the report step joins them with the budget. The constraints are
# read at global level, so every step runs inside a proc.

source flow/late_groups.tcl

proc fail {message} {
  puts stderr "tree_levels: $message"
  exit 1
}

proc readable {path what} {
  if {$path eq "" || ![file readable $path]} {
    fail "no $what at '$path'"
  }
  return $path
}

# ---------------------------------------------------------------------------
# Budget
# ---------------------------------------------------------------------------

# The period that the budget holds at, then a line for each level with the
# insertion and the spread that the level may add (ns). The levels that
# every tree of the clock tree script has must be there, and each level of
# the tree measured must be too.
proc read_budget {path} {
  set budget [dict create levels {}]
  set number 0
  set handle [open [readable $path "budget file"]]
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^period\s+([0-9]+\.[0-9]+)$} $line -> value]} {
      dict set budget period $value
    } elseif {[regexp {^(pin|trunk[1-9]|leaf|registers)\s+([0-9]+\.[0-9]+)\s+([0-9]+\.[0-9]+)$} $line \
                 -> level insertion spread]} {
      if {[dict exists $budget levels $level]} {
        fail "$path, line $number: level $level given twice"
      }
      dict set budget levels $level [list $insertion $spread]
    } else {
      fail "$path, line $number: cannot read '$line'"
    }
  }
  close $handle
  if {![dict exists $budget period]} {
    fail "$path: no period"
  }
  foreach level {pin trunk1 leaf registers} {
    if {![dict exists $budget levels $level]} {
      fail "$path: no line for level $level"
    }
  }

  # The levels must sum to no more than the bars at the budget's own period
  set insertion 0.0
  set spread 0.0
  foreach {level limits} [dict get $budget levels] {
    set insertion [expr {$insertion + [lindex $limits 0]}]
    set spread [expr {$spread + [lindex $limits 1]}]
  }
  set insertion_bar [expr {0.25 * [dict get $budget period]}]
  set spread_bar [expr {0.05 * [dict get $budget period]}]
  if {$insertion > $insertion_bar + 1e-6 || $spread > $spread_bar + 1e-6} {
    fail [format "%s: levels sum to %.3f and %.3f ns, over the bars of %.3f and %.3f ns" \
      $path $insertion $spread $insertion_bar $spread_bar]
  }
  dict set budget insertion $insertion
  dict set budget spread $spread
  return $budget
}

proc check_coverage {budget levels} {
  foreach level $levels {
    if {$level ni {macro late} && ![dict exists $budget levels $level]} {
      fail "$::env(TREE_BUDGET): no line for level $level"
    }
  }
}

# ---------------------------------------------------------------------------
# Tree walk
# ---------------------------------------------------------------------------

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc output_pin {name} {
  set iterm [output_term [[ord::get_db_block] findInst $name]]
  return "$name/[[$iterm getMTerm] getName]"
}

proc is_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc is_spare {inst} {
  return [string match $::env(SPARE_PREFIX)_* [$inst getName]]
}

# Tree cells carry the clock on: buffers, inverters and delay cells from
# input to output, clock gates from CLK to GCLK. Spare cells never do.
proc carries {iterm} {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [is_spare $inst] || [output_term $inst] eq "NULL"} {
    return 0
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
    return 1
  }
  return [expr {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Level of a tree cell by the clock tree script's names. A clock gate takes
# the place of a first trunk buffer. Any other repeater on the tree is a pad
# of the level below it.
proc level_of {inst} {
  set name [$inst getName]
  if {$name eq "clock_pin_buffer"} {
    return pin
  } elseif {[regexp {^clock_trunk([0-9]+)_} $name -> number]} {
    return trunk$number
  } elseif {[is_gate $inst]} {
    return trunk1
  } elseif {[regexp {^clock_(leaf|gated)_} $name]} {
    return leaf
  } elseif {[string match clock_macro_* $name]} {
    return macro
  } elseif {[string match clock_late_* $name]} {
    return late
  }
  return pad
}

# Walks clk down from its port into ::cells (tree cell: level, master,
# parent, pads above it, the clock gate at or above it) and ::sinks (clock
# pin: kind, instance, parent, pads). A parent is the nearest tree cell above
# that is no pad, or the port.
proc walk_tree {} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clk port or net in $::env(TREE_DB)"
  }
  set ::cells [dict create]
  set ::sinks [dict create]
  set queue [list [list [$port getNet] port {} ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parent pads above
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[carries $iterm]} {
        set level [level_of $inst]
        set next [[output_term $inst] getNet]
        if {$level eq "pad"} {
          lappend queue [list $next $parent [concat $pads [list [list $name $master]]] $above]
          continue
        }
        set gate [expr {[is_gate $inst] ? $name : $above}]
        dict set ::cells $name [dict create level $level master $master parent $parent pads $pads \
          above $above gate $gate]
        lappend queue [list $next $name {} $gate]
        continue
      }
      set kind register
      if {[[$inst getMaster] isBlock]} {
        set kind macro
      } elseif {[string match sg13g2_antenna* $master]} {
        continue
      } elseif {[is_spare $inst] && [is_gate $inst]} {
        set kind spare_gate
      } elseif {[late_group_of $name] ne ""} {
        set kind late
      }
      dict set ::sinks "$name/[[$iterm getMTerm] getName]" [dict create kind $kind inst $name master $master \
        parent $parent pads $pads above $above]
    }
  }
  if {![dict size $::cells]} {
    fail "clk has no tree in $::env(TREE_DB)"
  }
}

# Tree cells that lead to a judged register
proc mark_judged {} {
  set ::judged [dict create]
  dict for {pin sink} $::sinks {
    if {[dict get $sink kind] ne "register"} {
      continue
    }
    set name [dict get $sink parent]
    while {$name ne "port" && ![dict exists $::judged $name]} {
      dict set ::judged $name 1
      set name [dict get $::cells $name parent]
    }
  }
}

# ---------------------------------------------------------------------------
# Corner sessions
# ---------------------------------------------------------------------------

proc load_corner {corner} {
  set libraries [dict get {slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS} $corner]
  define_corners $corner
  foreach lib $::env($libraries) {
    read_liberty [readable $lib "Liberty file"]
  }
  read_db [readable $::env(TREE_DB) "tree database"]
}

# Functional mode with the tree's own latency, as sign-off and the clock
# check time it
proc load_timing {corner {mode func}} {
  set ::sdc_mode $mode
  set ::clock_tree_built 1
  set files $::env(CONSTRAINTS)
  if {$mode eq "shift"} {
    lappend files constraints/shift_resets.sdc
  }
  foreach sdc $files {
    read_sdc $sdc
  }
  source $::env(WIRE_RC_TCL)
  set spef $::env(TREE_SPEF_[string toupper $corner])
  if {$spef ne ""} {
    read_spef [readable $spef "$corner SPEF"]
  } else {
    estimate_parasitics -placement
  }
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc pad_arrival {pads} {
  if {![llength $pads]} {
    return ""
  }
  return [arrival [output_pin [lindex $pads end 0]]]
}

# One line for each tree cell and clock pin: the late arrival at its output
# and at its parent's output (zero at the port), and after its pads
# Every late group must clock some register of the tree
proc check_groups {} {
  if {[catch {late_groups} groups]} {
    fail $groups
  }
  set found [dict create]
  dict for {pin sink} $::sinks {
    if {[dict get $sink kind] eq "late"} {
      dict incr found [late_group_of [dict get $sink inst]]
    }
  }
  foreach group $groups {
    if {![dict exists $found [lindex $group 0]]} {
      fail "late group [lindex $group 0] matches no clk register"
    }
  }
  return $groups
}

# Lateness of each group against its launch registers
proc write_lateness {path groups} {
  set handle [open $path w]
  puts $handle "#group\ttarget\tregisters\tlaunches\tmean\tlaunch_mean\tlaunch_max\tlateness\tleast"
  foreach group $groups {
    lassign $group name target
    if {[catch {late_group_lateness $name} figures]} {
      fail $figures
    }
    puts $handle [join [list $name $target [dict get $figures count] [dict get $figures launches] \
      [dict get $figures mean] [dict get $figures launch_mean] [dict get $figures launch_max] \
      [dict get $figures lateness] [dict get $figures least]] \t]
  }
  close $handle
}

# Hold paths into each late group from registers outside it: the links that
# the group's lateness makes short, worst first
proc write_links {path groups} {
  set handle [open $path w]
  puts $handle "#group\tstart\tend\tslack"
  foreach group $groups {
    set name [lindex $group 0]
    lassign [late_group_pins $name] members
    set inputs {}
    foreach pin $members {
      foreach input {D SCD} {
        lappend inputs {*}[get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/$input]
      }
    }
    set count 0
    foreach end [find_timing_paths -path_delay min -to $inputs -group_path_count 1000 -endpoint_path_count 1] {
      set start ""
      foreach pin [[$end path] pins] {
        if {[get_property $pin is_register_clock]} {
          set start [get_full_name $pin]
        }
      }
      if {$start eq ""} {
        continue
      }
      if {[late_group_of [file dirname $start]] eq $name} {
        continue
      }
      puts $handle [join [list $name $start [get_full_name [$end pin]] [expr {1e9 * [$end slack]}]] \t]
      incr count
    }
    if {!$count} {
      fail "no hold path into late group $name from outside it"
    }
  }
  close $handle
}

proc timing_step {corner} {
  load_corner $corner
  walk_tree
  mark_judged
  set groups [check_groups]

  # The tree's levels are checked against the budget before the parasitics
  # are read, which is the longest part of the session
  set budget [read_budget $::env(TREE_BUDGET)]
  check_coverage $budget [lsort -unique [lmap {name cell} $::cells {dict get $cell level}]]
  load_timing $corner
  write_lateness $::env(TREE_OUT)/$corner.groups.tsv $groups
  if {$corner eq "fast"} {
    write_links $::env(TREE_OUT)/func.links.tsv $groups
  }

  set arrivals [dict create port 0.0]
  dict for {name cell} $::cells {
    dict set arrivals $name [arrival [output_pin $name]]
  }
  set handle [open $::env(TREE_OUT)/$corner.tsv w]
  puts $handle "#kind\tname\tlevel\tmaster\tjudged\tarrival\tparent_arrival\tpad_arrival\tpads"
  dict for {name cell} $::cells {
    set parent [dict get $cell parent]
    set pads [dict get $cell pads]
    puts $handle [join [list cell $name [dict get $cell level] [dict get $cell master] \
      [dict exists $::judged $name] [dict get $arrivals $name] [dict get $arrivals $parent] \
      [pad_arrival $pads] $pads] \t]
  }
  dict for {pin sink} $::sinks {
    set kind [dict get $sink kind]
    if {$kind eq "spare_gate"} {
      continue
    }
    set pads [dict get $sink pads]
    puts $handle [join [list pin $pin $kind [dict get $sink master] [expr {$kind eq "register"}] \
      [arrival $pin] [dict get $arrivals [dict get $sink parent]] [pad_arrival $pads] $pads] \t]
  }
  close $handle
  puts "tree_levels: [dict size $::cells] tree cells and [dict size $::sinks] clock pins at $corner"
}

# ---------------------------------------------------------------------------
# Clock power at typical
# ---------------------------------------------------------------------------

# Workload activity of sign-off's gate-level run, whose own clk period is
# found from its clk toggle rate. Every toggle rate in it is scaled to
# CLOCK_PERIOD as it is read, so that each net toggles as often per cycle as
# in that run.
proc read_activity {path} {
  namespace eval ::so {}
  set handle [open [readable $path "activity file"]]
  set first [gets $handle]
  close $handle
  if {![regexp {activity\(clk\)"?\s+\{([0-9.e+]+)\s} $first -> density] || $density <= 0} {
    fail "$path: no clk toggle rate on its first line"
  }
  set ::tree_activity_period [expr {2e9 / $density}]
  set ::tree_scale [expr {$::tree_activity_period / $::env(CLOCK_PERIOD)}]
  foreach setter {set_power_pin_activity set_power_input_port_activity} {
    rename ::sta::$setter ::sta::unscaled_$setter
    proc ::sta::$setter {object density duty} \
      "::sta::unscaled_$setter \$object \[expr {\$density * \$::tree_scale}\] \$duty"
  }
  source $path
  foreach setter {set_power_pin_activity set_power_input_port_activity} {
    rename ::sta::$setter {}
    rename ::sta::unscaled_$setter ::sta::$setter
  }
}

proc signal_pins {name} {
  return [lmap pin [get_pins -of_objects [get_cells $name]] {
    if {[$pin is_pwr_gnd]} continue
    set pin
  }]
}

proc instance_power {name} {
  return [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]
}

# Toggle rate and duty below a clock gate, or of the clock itself
proc rate {gate} {
  if {$gate eq ""} {
    return [list [expr {2e9 / $::env(CLOCK_PERIOD)}] 0.5]
  }
  return [dict get $::gate_rates $gate]
}

proc set_rate {pins gate} {
  if {$gate ne "" && ![dict exists $::gate_rates $gate]} {
    return
  }
  foreach pin $pins {
    sta::set_power_pin_activity $pin {*}[rate $gate]
  }
}

# dc_clk and pclk keep their own periods down to their clock gates
proc other_trees {} {
  set names {}
  foreach clock {dc_clk pclk} {
    set density [expr {2e9 / [get_property [get_clocks $clock] period]}]
    set queue [list [list [[[ord::get_db_block] findBTerm $clock] getNet] 0]]
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net gated
      foreach iterm [$net getITerms] {
        if {![carries $iterm]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        lappend names $name
        set pins [expr {[is_gate $inst] ? [get_pins $name/CLK] : [signal_pins $name]}]
        if {!$gated} {
          foreach pin $pins {
            sta::set_power_pin_activity $pin $density 0.5
          }
        }
        lappend queue [list [[output_term $inst] getNet] [expr {$gated || [is_gate $inst]}]]
      }
    }
  }
  return $names
}

proc power_step {} {
  load_corner typical
  walk_tree
  load_timing typical

  # POWER_ACTIVITY=none stands for a machine without the workload run. Every
  # clock gate is then taken as enabled, which bounds the clock power from
  # above, and data nets keep the timer's default activity, so only the
  # clock figures of the report are meaningful.
  if {$::env(POWER_ACTIVITY) eq "none"} {
    set ::tree_activity_period $::env(CLOCK_PERIOD)
    set ::tree_scale 1.0
  } else {
    read_activity $::env(POWER_ACTIVITY)
  }

  # clk toggles at its own rate down to the clock gates, and each gated
  # branch as its gate's output did in the run, scaled. Clones share their
  # gate's enable, so a clone takes the rate of the gate it was cloned from.
  set ::gate_rates [dict create]
  set missing {}
  dict for {name cell} $::cells {
    if {[dict get $cell gate] ne $name} {
      continue
    }
    set key [string map {\\ {} / .} [regsub {_clone_[0-9]+$} $name ""]].GCLK
    if {$::env(POWER_ACTIVITY) eq "none"} {
      dict set ::gate_rates $name [rate ""]
    } elseif {[info exists ::so::activity($key)]} {
      lassign $::so::activity($key) density duty
      dict set ::gate_rates $name [list [expr {$density * $::tree_scale}] $duty]
    } else {
      lappend missing $name
    }
  }
  dict for {name cell} $::cells {
    set above [dict get $cell above]
    foreach pad [dict get $cell pads] {
      set_rate [signal_pins [lindex $pad 0]] $above
    }
    if {[dict get $cell gate] eq $name} {
      set_rate [get_pins $name/CLK] $above
      set_rate [get_pins $name/GCLK] $name
    } else {
      set_rate [signal_pins $name] $above
    }
  }
  dict for {pin sink} $::sinks {
    foreach pad [dict get $sink pads] {
      set_rate [signal_pins [lindex $pad 0]] [dict get $sink above]
    }
    set_rate [get_pins $pin] [dict get $sink above]
  }
  set other [other_trees]

  set handle [open $::env(TREE_OUT)/typical.tsv w]
  puts $handle "#kind\tname\tlevel\tmaster\tpower_w"
  set total 0.0
  foreach inst [sta::network_leaf_instances] {
    set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
  puts $handle [join [list total "" "" "" $total] \t]
  dict for {name cell} $::cells {
    set kind [expr {[dict get $cell gate] eq $name ? "gate" : "cell"}]
    puts $handle [join [list $kind $name [dict get $cell level] [dict get $cell master] [instance_power $name]] \t]
    foreach pad [dict get $cell pads] {
      lassign $pad pad_name master
      puts $handle [join [list pad $pad_name [dict get $cell level] $master [instance_power $pad_name]] \t]
    }
  }
  foreach name $other {
    puts $handle [join [list other $name other [get_property [get_cells $name] ref_name] [instance_power $name]] \t]
  }

  # A register's clock pin power is its power less its power with the clock
  # pin held, which leaves the clock pin's own internal power. The timer
  # takes a pin on the clock network at its clock's rate whatever it is
  # given, so only the pins behind a clock gate can be held. Each register
  # before the gates takes the mean energy per clock edge of up to 32 gated
  # registers of its cell, measured by setting their clock pins to the
  # clock's rate, since the energy depends on each register's data.
  # Every figure is taken before the next change of activity, since each
  # change makes the next power query propagate the activities again.
  set gated [dict create]
  set probes [dict create]
  set ungated {}
  dict for {pin sink} $::sinks {
    if {[dict get $sink kind] ni {register late}} {
      continue
    }
    if {[dict get $sink above] eq ""} {
      lappend ungated $pin
      continue
    }
    dict set gated $pin [instance_power [dict get $sink inst]]
    if {[llength [figure $probes [dict get $sink master]]] < 32} {
      dict lappend probes [dict get $sink master] $pin
    }
  }
  set clock_density [lindex [rate ""] 0]
  foreach pin [concat {*}[dict values $probes]] {
    sta::set_power_pin_activity [get_pins $pin] $clock_density 0.5
  }
  set clocked [dict create]
  foreach pin [concat {*}[dict values $probes]] {
    dict set clocked $pin [instance_power [dict get $::sinks $pin inst]]
  }
  foreach pin [dict keys $gated] {
    sta::set_power_pin_activity [get_pins $pin] 0.0 0.0
  }
  set energies [dict create]
  dict for {master pins} $probes {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [dict get $clocked $pin] - [instance_power [dict get $::sinks $pin inst]]}]
    }
    dict set energies $master [expr {$sum / [llength $pins] / $clock_density}]
  }
  dict for {pin power} $gated {
    set sink [dict get $::sinks $pin]
    set held [instance_power [dict get $sink inst]]
    puts $handle [join [list pin $pin [dict get $sink kind] [dict get $sink master] [expr {$power - $held}]] \t]
  }
  set unmeasured 0
  foreach pin $ungated {
    set sink [dict get $::sinks $pin]
    set master [dict get $sink master]
    if {![dict exists $energies $master]} {
      incr unmeasured
      set master [lindex [dict keys $energies] 0]
    }
    puts $handle [join [list pin $pin [dict get $sink kind] [dict get $sink master] \
      [expr {[dict get $energies $master] * $clock_density}]] \t]
  }
  foreach {master energy} $energies {
    puts $handle [join [list energy [llength [dict get $probes $master]] "" $master $energy] \t]
  }
  puts $handle [join [list unmeasured $unmeasured] \t]

  # Clock-pin slew of the registers at typical
  set worst_slew 0.0
  set worst_pin ""
  dict for {pin sink} $::sinks {
    if {[dict get $sink kind] ni {register late}} {
      continue
    }
    set slew [get_property [get_pins $pin] slew_max_rise]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $pin
    }
  }
  puts $handle [join [list slew $worst_pin "" "" $worst_slew] \t]
  puts $handle [join [list activity [llength $missing] [join $missing] $::tree_activity_period $::tree_scale \
    $::env(POWER_ACTIVITY)] \t]
  close $handle
  puts [format "tree_levels: power of %d clk tree cells and %d register clock pins, activity of %.3f ns scaled by %.5f" \
    [dict size $::cells] [expr {[dict size $gated] + [llength $ungated]}] $::tree_activity_period $::tree_scale]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

proc read_table {path} {
  set rows {}
  set handle [open [readable $path "table of an earlier step"]]
  while {[gets $handle line] >= 0} {
    if {$line ne "" && ![string match #* $line]} {
      lappend rows [split $line \t]
    }
  }
  close $handle
  if {![llength $rows]} {
    fail "$path holds no rows"
  }
  return $rows
}

proc figure {table key {default {}}} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : $default}]
}

proc add {table_name key value} {
  upvar $table_name table
  dict set table $key [expr {[figure $table $key 0.0] + $value}]
}

proc short {master} {
  return [regsub {^sg13g2_} $master ""]
}

proc counted {counts} {
  set words {}
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lappend words "$count [short $master]"
  }
  return [join $words ", "]
}

proc bounds {values} {
  if {![llength $values]} {
    return {"" ""}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc ns {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.3f $value]
}

# Figures of one corner by level: cell names, masters, pads and their delay,
# and for the cells that lead to judged registers the level's own delay from
# the parent's output and the arrival at the outputs
proc corner_levels {path} {
  set levels [dict create]
  foreach row [read_table $path] {
    lassign $row kind name level master judged time parent_time pad_time pads
    if {![string is double -strict $time] || ![string is double -strict $parent_time]} {
      fail "$path: unread arrival in '$row'"
    }
    if {$kind eq "pin"} {
      set level [dict get {register registers macro macro_pins late late_pins} $level]
    }
    dict lappend levels $level,names $name
    set counts [figure $levels $level,masters]
    dict incr counts $master
    dict set levels $level,masters $counts
    dict lappend levels $level,pads $pads
    if {$pad_time ne ""} {
      dict lappend levels $level,pad_delays [expr {$pad_time - $parent_time}]
    }
    if {$judged} {
      dict lappend levels $level,delays [expr {$time - $parent_time}]
      dict lappend levels $level,arrivals $time
    } else {
      dict lappend levels $level,others $time
    }
  }
  return $levels
}

# Pads by master and chains of two or more sg13g2_buf_1
proc pad_summary {entries} {
  set kinds [dict create]
  set chains 0
  set seen [dict create]
  foreach pads $entries {
    set plain 0
    foreach pad $pads {
      lassign $pad name master
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      dict incr kinds $master
      incr plain [expr {$master eq "sg13g2_buf_1"}]
    }
    incr chains [expr {$plain >= 2}]
  }
  return [list [dict size $seen] $kinds $chains]
}

# A late group more than this short of its lateness is a finding (ns), and
# so is a clock-pin slew at typical over the grade's goal (ns)
set late_tolerance 0.05
set slew_goal      0.1425

proc say {args} {
  puts $::tree_report [join $args]
}

proc report_step {} {
  set period $::env(CLOCK_PERIOD)
  set out $::env(TREE_OUT)
  set budget [read_budget $::env(TREE_BUDGET)]
  set slow [corner_levels $out/slow.tsv]
  set fast [corner_levels $out/fast.tsv]

  # Levels from the port down: the pin buffer, the trunk levels from the
  # root, the leaves and the register clock pins
  set numbers {}
  foreach key [concat [dict keys $slow] [dict keys [dict get $budget levels]]] {
    if {[regexp {^trunk([0-9]+)} $key -> number]} {
      lappend numbers $number
    }
  }
  set order [concat pin [lmap number [lsort -integer -decreasing -unique $numbers] {string cat trunk $number}] \
    leaf registers]
  check_coverage $budget $order

  # Power at typical by kind and level (mW)
  set power [dict create]
  set missing ""
  set energies {}
  set unmeasured 0
  foreach row [read_table $out/typical.tsv] {
    lassign $row kind name level master watts
    if {$kind eq "activity"} {
      lassign $row kind missing_count missing activity_period scale activity_source
      continue
    } elseif {$kind eq "energy"} {
      lappend energies "[short $master] [format %.1f [expr {1e15 * $watts}]] fJ ($name registers)"
      continue
    } elseif {$kind eq "unmeasured"} {
      set unmeasured $name
      continue
    } elseif {$kind eq "slew"} {
      set slew_pin $name
      set slew_typical $watts
      continue
    }
    if {![string is double -strict $watts]} {
      fail "$out/typical.tsv: unread power in '$row'"
    }
    set milliwatts [expr {1e3 * $watts}]
    if {$kind eq "pin"} {
      set level registers
    }
    add power $kind $milliwatts
    add power $kind,$level $milliwatts
    add power level,$level $milliwatts
  }
  if {![info exists activity_period]} {
    fail "$out/typical.tsv: no activity line"
  }
  if {![info exists slew_typical] || ![string is double -strict $slew_typical]} {
    fail "$out/typical.tsv: no clock-pin slew"
  }

  set ::tree_report [open $out/tree_levels.rpt w]
  say "clk tree levels of $::env(TREE_DB)"
  say [format "Clock period %s ns, bars %.3f ns insertion and %.3f ns skew. Budget %s at %s ns." \
    $period [expr {0.25 * $period}] [expr {0.05 * $period}] $::env(TREE_BUDGET) [dict get $budget period]]
  set sources {}
  foreach corner {slow fast typical} {
    set spef $::env(TREE_SPEF_[string toupper $corner])
    lappend sources "$corner [expr {$spef eq "" ? "placement estimate" : $spef}]"
  }
  say "Parasitics: [join $sources {, }]."
  say ""

  # Cells and pads
  say "Cells, pads and clock power at typical by level"
  say ""
  set format "%-10s %6s  %-46s %-44s %8s"
  say [format $format level cells masters "pads: count, masters, chains, latest" "mW"]
  foreach level [concat $order macro late] {
    set names [figure $slow $level,names]
    set title [figure {macro "macro leaf" late "late"} $level $level]
    if {$level eq "registers"} {
      set masters "clock pins"
      set names [figure $slow registers,names]
    } else {
      set masters [counted [figure $slow $level,masters]]
    }
    if {![llength $names]} {
      say [format $format $title 0 "not built" "" ""]
      continue
    }
    lassign [pad_summary [figure $slow $level,pads]] count kinds chains
    set pads none
    if {$count} {
      set latest [lindex [bounds [figure $slow $level,pad_delays]] 1]
      set pads "$count, [counted $kinds], $chains, [ns $latest] ns"
    }
    say [format $format $title [llength $names] $masters $pads [format %.3f [figure $power level,$level 0.0]]]
  }
  say ""

  # Each level adds to the latest arrival and to the spread of arrivals,
  # both taken at its outputs over the cells that lead to judged registers.
  # The additions sum to the insertion and the skew at the registers.
  say "Late arrivals by level at slow (ns), with the spread that each level adds at fast"
  say ""
  set format "%-10s %6s %6s  %6s %6s  %6s %6s  %6s %6s  %6s  %s"
  say [format $format "" delay "" arrival "" insertion "" spread "" fast ""]
  say [format $format level min max min max added budget added budget spread finding]
  set previous {0.0 0.0}
  set previous_fast {0.0 0.0}
  set findings 0
  foreach level $order {
    lassign [dict get $budget levels $level] insertion_budget spread_budget
    lassign [bounds [figure $slow $level,delays]] delay_min delay_max
    lassign [bounds [figure $slow $level,arrivals]] low high
    lassign [bounds [figure $fast $level,arrivals]] fast_low fast_high
    if {$low eq ""} {
      say [format $format $level - - - - - $insertion_budget - $spread_budget - "not built"]
      continue
    }
    set insertion [expr {$high - [lindex $previous 1]}]
    set spread [expr {$high - $low - ([lindex $previous 1] - [lindex $previous 0])}]
    set fast_spread [expr {$fast_high - $fast_low - ([lindex $previous_fast 1] - [lindex $previous_fast 0])}]
    set marks {}
    if {$insertion > $insertion_budget + 0.0005} {
      lappend marks "OVER insertion"
    }
    if {$spread > $spread_budget + 0.0005} {
      lappend marks "OVER spread"
    }
    incr findings [llength $marks]
    say [format $format $level [ns $delay_min] [ns $delay_max] [ns $low] [ns $high] [ns $insertion] \
      $insertion_budget [ns $spread] $spread_budget [ns $fast_spread] [join $marks ", "]]
    set previous [list $low $high]
    set previous_fast [list $fast_low $fast_high]
  }
  say [format $format total "" "" "" "" [ns [lindex $previous 1]] [format %.3f [dict get $budget insertion]] \
    [ns [expr {[lindex $previous 1] - [lindex $previous 0]}]] [format %.3f [dict get $budget spread]] "" ""]
  foreach {level title} {macro "macro leaf" late "late"} {
    lassign [bounds [figure $slow $level,others]] low high
    if {$low ne ""} {
      say [format $format $title - - [ns $low] [ns $high] - - - - - "not judged"]
    }
  }
  say ""

  # Late groups: lateness is the group's mean arrival less the mean of the
  # registers that launch into it, least is its earliest register against
  # the latest launch
  say "Late groups against their launch registers (late arrivals, ns)"
  say ""
  set format "%-10s %-6s %6s %9s %8s %8s %8s %9s %7s  %s"
  say [format $format group corner target registers launches mean launch lateness least finding]
  set slow_groups [read_table $out/slow.groups.tsv]
  set fast_groups [read_table $out/fast.groups.tsv]
  foreach {corner rows} [list slow $slow_groups fast $fast_groups] {
    foreach row $rows {
      lassign $row name target registers launches mean launch_mean launch_max lateness least
      if {![string is double -strict $lateness] || ![string is double -strict $least]} {
        fail "$out/$corner.groups.tsv: unread lateness in '$row'"
      }
      set mark ""
      if {$corner eq "slow" && $lateness < $target - $::late_tolerance} {
        set mark "SHORT of its lateness"
        incr findings
      }
      say [format $format $name $corner $target $registers $launches [ns $mean] [ns $launch_mean] \
        [ns $lateness] [ns $least] $mark]
    }
  }
  say ""

  # Links into the groups: hold at fast, worst first
  say "Hold into the late groups at fast from registers outside them (ns)"
  say ""
  set format "%-10s %-6s %6s %8s  %s"
  say [format $format group mode links "worst" "worst links"]
  foreach mode {func shift} {
    set links [dict create]
    foreach row [read_table $out/$mode.links.tsv] {
      lassign $row name start end slack
      if {![string is double -strict $slack]} {
        fail "$out/$mode.links.tsv: unread slack in '$row'"
      }
      dict lappend links $name [list $slack $start $end]
    }
    dict for {name rows} $links {
      set rows [lsort -real -index 0 $rows]
      set worst [lindex $rows 0 0]
      set mark ""
      if {$worst < 0} {
        set mark ", HOLD MISSED"
        incr findings
      }
      set shown [lmap row [lrange $rows 0 2] {
        lassign $row slack start end
        format "%s to %s %.3f" [file dirname $start] [file dirname $end] $slack
      }]
      say [format $format $name $mode [llength $rows] [ns $worst] "[join $shown {; }]$mark"]
    }
  }
  say ""

  # Registers and macros
  say "Insertion and skew at the clock pins (late arrivals, ns)"
  say ""
  set format "%-22s %-6s %6s %7s %7s %7s %7s   %s"
  say [format $format pins corner count min mean max skew bars]
  foreach {corner levels} [list slow $slow fast $fast] {
    set arrivals [figure $levels registers,arrivals]
    if {![llength $arrivals]} {
      fail "no register clock pins at $corner"
    }
    lassign [bounds $arrivals] low high
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$high - $low}]
    set verdicts {}
    foreach bar_period [lsort -unique [list $period [dict get $budget period]]] {
      set insertion_bar [expr {0.25 * $bar_period}]
      set skew_bar [expr {0.05 * $bar_period}]
      lappend verdicts [format "%.3f %s, %.3f %s" $insertion_bar [expr {$high <= $insertion_bar ? "met" : "missed"}] \
        $skew_bar [expr {$skew <= $skew_bar ? "met" : "missed"}]]
    }
    say [format $format registers $corner [llength $arrivals] [ns $low] [format %.3f $mean] [ns $high] \
      [ns $skew] [join $verdicts "; "]]
    foreach {key title} {macro_pins "macro clock pins" late_pins "late registers"} {
      set arrivals [concat [figure $levels $key,arrivals] [figure $levels $key,others]]
      if {[llength $arrivals]} {
        lassign [bounds $arrivals] low high
        say [format $format $title $corner [llength $arrivals] [ns $low] "" [ns $high] "" "not judged"]
      }
    }
  }
  say ""

  set finding ""
  if {$slew_typical > $::slew_goal} {
    set finding ", OVER"
    incr findings
  }
  say [format "Worst register clock-pin slew at typical: %.1f ps at %s, goal %.1f ps%s" \
    [expr {1e3 * $slew_typical}] $slew_pin [expr {1e3 * $::slew_goal}] $finding]
  say ""

  # Clock power
  if {$activity_source eq "none"} {
    say [format "Clock power at typical (mW), no workload activity: clk at %s ns with every clock gate enabled" \
      $period]
  } else {
    say [format "Clock power at typical (mW), activity of the %.3f ns run scaled by %.5f to %s ns" \
      $activity_period $scale $period]
  }
  say ""
  set tree 0.0
  foreach level $order {
    set tree [expr {$tree + [figure $power cell,$level 0.0]}]
  }
  set rows [list \
    "clk pin, trunk and leaf buffers" $tree \
    "clk macro leaves" [figure $power cell,macro 0.0] \
    "clk late branch" [figure $power cell,late 0.0] \
    "clk pads" [figure $power pad 0.0] \
    "clk clock gates" [figure $power gate 0.0] \
    "dc_clk and pclk trees" [figure $power other 0.0]]
  set group 0.0
  foreach {title value} $rows {
    say [format "%-42s %8.3f" $title $value]
    set group [expr {$group + $value}]
  }
  set pins [figure $power pin 0.0]
  say [format "%-42s %8.3f" "clock group, as sign-off counts it" $group]

  # The register figures rest on the data activity, so they need the run
  if {$activity_source ne "none"} {
    say [format "%-42s %8.3f" "clk register clock pins" $pins]
    say [format "%-42s %8.3f" "clock group with register clock pins" [expr {$group + $pins}]]
    say [format "%-42s %8.3f" "block total" [figure $power total 0.0]]
    say "Energy per clock edge of the registers before the gates, by cell: [join $energies {, }]"
  }
  if {$unmeasured} {
    say "Registers before the gates of a cell with no gated register to measure: $unmeasured"
  }
  if {$missing_count} {
    say "Clock gates without a rate in the run, whose branches keep the scaled run's: $missing_count"
  }
  say ""
  say "Levels over their budget, late groups short and links missing hold: $findings"
  close $::tree_report
  puts [exec cat $out/tree_levels.rpt]
}

# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------

# Hold of the links into the late groups at fast in the shift mode
proc shift_step {} {
  load_corner fast
  walk_tree
  set groups [check_groups]
  load_timing fast shift
  write_links $::env(TREE_OUT)/shift.links.tsv $groups
  puts "tree_levels: hold into [llength $groups] late groups at fast in the shift mode"
}

switch -- $::env(TREE_STEP) {
  slow    { timing_step slow }
  fast    { timing_step fast }
  shift   { shift_step }
  typical { power_step }
  report  { report_step }
  default { fail "unknown step $::env(TREE_STEP)" }
}
