# ---------------------------------------------------------------------------
# trial_paths.tcl   Slack by unit and pipeline stage
# ---------------------------------------------------------------------------

source flow/common.tcl

set database   $::env(TRIAL_DB)
set results    $::env(TRIAL_OUT)
set stage_map  $::env(TRIAL_STAGES)
set tree_built $::env(TRIAL_TREE)
set extraction $::env(TRIAL_SPEF)
set estimate   $::env(TRIAL_ESTIMATE)
file mkdir $results

# ---------------------------------------------------------------------------
# Stage map
# ---------------------------------------------------------------------------

# Each pattern becomes an anchored regular expression. [a:b] captures an
# index that must lie in the range; every other character is literal but *.
set patterns {}
set line_number 0
set stream [open $stage_map]
foreach line [split [read $stream] "\n"] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 3} {
    error "$stage_map:$line_number: expected a pattern, a unit and a stage"
  }
  lassign $line pattern unit stage
  set expression "^"
  set ranges {}
  set rest $pattern
  while {$rest ne ""} {
    if {[regexp {^\[([0-9]+):([0-9]+)\]} $rest token low high]} {
      append expression {\[([0-9]+)\]}
      lappend ranges [list $low $high]
      set rest [string range $rest [string length $token] end]
      continue
    }
    set character [string index $rest 0]
    if {$character eq "*"} {
      append expression ".*"
    } elseif {[string is alnum $character] || $character eq "_"} {
      append expression $character
    } else {
      append expression "\\$character"
    }
    set rest [string range $rest 1 end]
  }
  append expression "\$"
  lappend patterns [list $expression $ranges [string match */* $pattern] $unit $stage]
}
close $stream

# Unit and stage of an instance, a port, or a macro pin (inst/pin), from the
# first line that matches; empty when none does
array set classes {}
proc classify {name} {
  global patterns classes
  if {[info exists classes($name)]} {
    return $classes($name)
  }
  set slash [string last / $name]
  set owner [expr {$slash < 0 ? $name : [string range $name 0 [expr {$slash - 1}]]}]
  set found {}
  foreach entry $patterns {
    lassign $entry expression ranges on_pin unit stage
    set subject [expr {$on_pin ? $name : $owner}]
    set match [regexp -inline $expression $subject]
    if {[llength $match] == 0} {
      continue
    }
    set inside 1
    foreach index [lrange $match 1 end] range $ranges {
      lassign $range low high
      if {$index < $low || $index > $high} {
        set inside 0
      }
    }
    if {$inside} {
      set found [list $unit $stage]
      break
    }
  }
  set classes($name) $found
  return $found
}

# Ring position of the detector's stages
proc stage_label {stage} {
  if {[regexp {^S([0-9]+)$} $stage all number] && $number >= 7 && $number <= 14} {
    return "$stage R[expr {$number - 7}]"
  }
  return $stage
}

# ---------------------------------------------------------------------------
# Loading
# ---------------------------------------------------------------------------

# The functional mode as sign-off times it, with scan_en and test_mode held
# by case analysis. Sign-off reads the extraction ahead of the SDC, so that
# the port budgets' reference registers are chosen on extracted latencies.
read_libraries
read_db $database
if {$extraction ne ""} {
  read_spef -corner slow $extraction/slow.spef
  read_spef -corner fast $extraction/fast.spef
}
set ::sdc_mode func
set ::clock_tree_built $tree_built
foreach file $::env(CONSTRAINTS) {
  read_sdc $file
}

# ---------------------------------------------------------------------------
# Stage map coverage
# ---------------------------------------------------------------------------

# Every register of every clock must have a unit and stage: a flop by its
# name, a macro by each of its input pins
set unmatched {}
foreach cell [all_registers] {
  set name [get_full_name $cell]
  if {[get_property $cell is_memory]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[classify [get_full_name $pin]] eq ""} {
        lappend unmatched [get_full_name $pin]
      }
    }
  } elseif {[classify $name] eq ""} {
    lappend unmatched $name
  }
}
if {[llength $unmatched]} {
  set stream [open $results/unmatched.txt w]
  puts $stream [join $unmatched "\n"]
  close $stream
  puts [join [lrange $unmatched 0 40] "\n"]
  error "[llength $unmatched] registers match no line of $stage_map (list in $results/unmatched.txt)"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

set_wire_model
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$extraction eq ""} {
  estimate_parasitics -$estimate
  set parasitics "estimate_parasitics -$estimate"
} else {
  set parasitics "extracted, $extraction"
}

set heading [list \
  "database     $database" \
  "clk period   $::clk_period_ns ns, functional mode, clock tree [expr {$tree_built ? "propagated" : "ideal"}]" \
  "parasitics   $parasitics" \
  "stage map    $stage_map"]

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------

# Worst path to every endpoint: setup at slow, hold at slow and fast.
# Recovery and removal checks of the asynchronous resets are kept apart
# from the stages, since they time the reset tree and not the pipeline, and
# so are the bounds of the reset ports that end unclocked at the bypass
# muxes of the reset synchronizers, which test_mode holds.
set setup_ends [find_timing_paths -path_delay max -corner slow -group_path_count 10000000 \
                  -endpoint_path_count 1]
array set setup {}
array set setup_start {}
array set clock_of {}
set recovery ""
set unclocked ""
foreach path $setup_ends {
  set pin   [get_full_name [$path pin]]
  set slack [get_property $path slack]
  set clock [get_property $path endpoint_clock]
  if {[$path check_role] in {recovery removal}} {
    if {$recovery eq "" || $slack < [lindex $recovery 0]} {
      set recovery [list $slack $pin]
    }
    continue
  }
  if {$clock eq "NULL"} {
    if {$unclocked eq "" || $slack < [lindex $unclocked 0]} {
      set unclocked [list $slack $pin]
    }
    continue
  }
  if {![info exists setup($pin)] || $slack < $setup($pin)} {
    set setup($pin)       $slack
    set setup_start($pin) [get_full_name [get_property $path startpoint]]
    set clock_of($pin)    [get_name $clock]
  }
}

array set hold_slow {}
array set hold_fast {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 10000000 \
                  -endpoint_path_count 1] {
    if {[$path check_role] in {recovery removal} || [get_property $path endpoint_clock] eq "NULL"} {
      continue
    }
    set pin   [get_full_name [$path pin]]
    set slack [get_property $path slack]
    if {![info exists hold_${corner}($pin)] || $slack < [set hold_${corner}($pin)]} {
      set hold_${corner}($pin) $slack
    }
  }
}

# Endpoints that are neither registers nor macros (output ports, clock
# gates) need a class of their own
set unmatched {}
foreach pin [concat [array names setup] [array names hold_slow] [array names hold_fast]] {
  if {[classify $pin] eq ""} {
    lappend unmatched $pin
  }
}
set unmatched [lsort -unique $unmatched]
if {[llength $unmatched]} {
  puts [join [lrange $unmatched 0 40] "\n"]
  error "[llength $unmatched] endpoints match no line of $stage_map"
}

# ---------------------------------------------------------------------------
# Histogram
# ---------------------------------------------------------------------------

# Setup slack of the clk endpoints in 0.1 ns bins, open at both ends
set low_edge  -1.0
set high_edge  1.0
set bins [expr {int(round(($high_edge - $low_edge) / 0.1))}]
set counts [lrepeat [expr {$bins + 2}] 0]
set total 0
set scan_pins 0
foreach pin [array names setup] {
  if {$clock_of($pin) ne "clk"} {
    continue
  }
  set slack $setup($pin)
  if {$slack < $low_edge} {
    set bin 0
  } elseif {$slack >= $high_edge} {
    set bin [expr {$bins + 1}]
  } else {
    set bin [expr {1 + int(floor(($slack - $low_edge) / 0.1 + 1e-9))}]
  }
  lset counts $bin [expr {[lindex $counts $bin] + 1}]
  incr total
  if {[regexp {/SC[DE]$} $pin]} {
    incr scan_pins
  }
}

set stream [open $results/histogram.rpt w]
puts $stream [join $heading "\n"]
puts $stream ""
puts $stream [format "%-22s %9s" "clk setup slack (ns)" endpoints]
for {set bin 0} {$bin < $bins + 2} {incr bin} {
  if {$bin == 0} {
    set range [format "below %.1f" $low_edge]
  } elseif {$bin == $bins + 1} {
    set range [format "%.1f and above" $high_edge]
  } else {
    set from [expr {$low_edge + 0.1 * ($bin - 1)}]
    set range [format "%.1f to %.1f" $from [expr {$from + 0.1}]]
  }
  puts $stream [format "%-22s %9d" $range [lindex $counts $bin]]
}
puts $stream [format "%-22s %9d" total $total]
puts $stream [format "%-22s %9d" "scan data and enable" $scan_pins]
close $stream

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------

# The worst clk endpoints at slow, each with the three largest steps of its
# path: a cell arc (input to output of one instance) or a wire (an output
# to the next input)
set stream [open $results/worst_paths.rpt w]
puts $stream [join $heading "\n"]
set rank 0
foreach path [find_timing_paths -path_delay max -corner slow -to [get_clocks clk] \
                -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  if {[$path check_role] in {recovery removal}} {
    continue
  }
  incr rank
  if {$rank > 20} {
    break
  }
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [$path pin]]
  lassign [classify $start] start_unit start_stage
  lassign [classify $end] end_unit end_stage

  set points [get_property $path points]
  set previous_pin  ""
  set previous_time 0.0
  set steps {}
  set cell_delay 0.0
  set wire_delay 0.0
  set levels 0
  foreach point $points {
    set pin  [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous_pin ne ""} {
      set step [expr {$time - $previous_time}]
      if {![$pin is_top_level_port] && ![$previous_pin is_top_level_port]
          && [$pin instance] eq [$previous_pin instance]} {
        set instance [$pin instance]
        lappend steps [list $step "[get_full_name $instance] ([get_property $instance ref_name])"]
        set cell_delay [expr {$cell_delay + $step}]
        incr levels
      } else {
        lappend steps [list $step "wire [get_full_name $previous_pin] to [get_full_name $pin]"]
        set wire_delay [expr {$wire_delay + $step}]
      }
    } else {
      set launch $time
    }
    set previous_pin  $pin
    set previous_time $time
  }
  set arrival  [sta::time_sta_ui [$path data_arrival_time]]
  set required [sta::time_sta_ui [$path data_required_time]]
  set skew     [sta::time_sta_ui [$path clk_skew]]

  puts $stream ""
  puts $stream [format "%2d  slack %.3f ns   arrival %.3f ns   required %.3f ns   clock skew %.3f ns" \
                  $rank [get_property $path slack] $arrival $required $skew]
  puts $stream [format "    from %-60s %-22s %s" $start $start_unit [stage_label $start_stage]]
  puts $stream [format "    to   %-60s %-22s %s" $end $end_unit [stage_label $end_stage]]
  puts $stream [format "    start pin at %.3f ns, then %d cells %.3f ns and wires %.3f ns" \
                  $launch $levels $cell_delay $wire_delay]
  foreach step [lrange [lsort -real -decreasing -index 0 $steps] 0 2] {
    puts $stream [format "    %7.3f ns  %s" {*}$step]
  }
}
close $stream

# ---------------------------------------------------------------------------
# Stages and units
# ---------------------------------------------------------------------------

# Worst slack of the endpoints of each unit and stage, and the start of its
# worst setup path. The scan data and enable pins of the flops are timed in
# the functional mode as well, and are kept in a row of their own.
array set worst {}
foreach pin [lsort -unique [concat [array names setup] [array names hold_slow] [array names hold_fast]]] {
  if {[regexp {/SC[DE]$} $pin]} {
    set key {scan chain}
  } else {
    set key [classify $pin]
  }
  if {![info exists worst($key)]} {
    set worst($key) [dict create endpoints 0 setup "" failing 0 total 0.0 end "" start "" \
                       hold_slow "" hold_fast ""]
  }
  dict incr worst($key) endpoints
  if {[info exists setup($pin)]} {
    set slack $setup($pin)
    set current [dict get $worst($key) setup]
    if {$current eq "" || $slack < $current} {
      dict set worst($key) setup $slack
      dict set worst($key) end $pin
      dict set worst($key) start $setup_start($pin)
    }
    if {$slack < 0} {
      dict incr worst($key) failing
      dict set worst($key) total [expr {[dict get $worst($key) total] + $slack}]
    }
  }
  foreach corner {slow fast} {
    if {[info exists hold_${corner}($pin)]} {
      set slack [set hold_${corner}($pin)]
      set current [dict get $worst($key) hold_$corner]
      if {$current eq "" || $slack < $current} {
        dict set worst($key) hold_$corner $slack
      }
    }
  }
}

proc slack_text {value} {
  return [expr {$value eq "" ? "-" : [format "%.3f" $value]}]
}

proc stage_row {stream key} {
  global worst
  lassign $key unit stage
  if {![info exists worst($key)]} {
    puts $stream [format "%-10s %-22s %9s" [stage_label $stage] $unit 0]
    return
  }
  set row $worst($key)
  set start [dict get $row start]
  set from  [expr {$start eq "" ? "" : [join [classify $start] " "]}]
  puts $stream [format "%-10s %-22s %9d %9s %7d %9.3f %9s %9s  %s from %s (%s)" \
                  [stage_label $stage] $unit [dict get $row endpoints] [slack_text [dict get $row setup]] \
                  [dict get $row failing] [dict get $row total] [slack_text [dict get $row hold_slow]] \
                  [slack_text [dict get $row hold_fast]] [dict get $row end] $start $from]
}

set columns [format "%-10s %-22s %9s %9s %7s %9s %9s %9s  %s" stage unit endpoints "setup" failing "TNS" \
               "hold slow" "hold fast" "worst setup endpoint, from its start"]

set stream [open $results/stages.rpt w]
puts $stream [join $heading "\n"]
puts $stream ""
puts $stream "Timing recursion S0 to S15 and detector ring R0 to R7 (ns, setup at slow)"
puts $stream ""
puts $stream $columns

# A stage spans units, so its row is the worst over them; the units
# follow on rows of their own
for {set number 0} {$number < 16} {incr number} {
  set stage S$number
  set keys {}
  foreach key [array names worst] {
    if {[lindex $key 1] eq $stage} {
      lappend keys $key
    }
  }
  set keys [lsort $keys]
  if {[llength $keys] == 0} {
    stage_row $stream [list - $stage]
    continue
  }
  set combined [dict create endpoints 0 setup "" failing 0 total 0.0 end "" start "" hold_slow "" hold_fast ""]
  foreach key $keys {
    set row $worst($key)
    dict incr combined endpoints [dict get $row endpoints]
    dict incr combined failing [dict get $row failing]
    dict set combined total [expr {[dict get $combined total] + [dict get $row total]}]
    foreach field {setup hold_slow hold_fast} {
      set value [dict get $row $field]
      set current [dict get $combined $field]
      if {$value ne "" && ($current eq "" || $value < $current)} {
        dict set combined $field $value
        if {$field eq "setup"} {
          dict set combined end [dict get $row end]
          dict set combined start [dict get $row start]
        }
      }
    }
  }
  set worst([list all $stage]) $combined
  stage_row $stream [list all $stage]
  unset worst([list all $stage])
  if {[llength $keys] > 1} {
    foreach key $keys {
      stage_row $stream $key
    }
  }
}

puts $stream ""
puts $stream "Other units (ns, setup at slow)"
puts $stream ""
puts $stream $columns
foreach key [lsort [array names worst]] {
  if {[regexp {^S[0-9]+$} [lindex $key 1]]} {
    continue
  }
  stage_row $stream $key
}
puts $stream ""
foreach {title worst_end} [list "reset recovery" $recovery "unclocked bounds" $unclocked] {
  if {$worst_end ne ""} {
    puts $stream [format "%-26s %9.3f  %s" "$title, setup at slow" {*}$worst_end]
  }
}
close $stream

# ---------------------------------------------------------------------------
# Cells and area
# ---------------------------------------------------------------------------

# Fill, tap and antenna cells are left out of the count
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set cell_area  0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}
      || [regexp {fill|tap|antenna} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_s?df} [$master getName]]} {
    incr flops
  }
}

set stream [open $results/cells.rpt w]
puts $stream [join $heading "\n"]
puts $stream ""
puts $stream [format "%-34s %12d" "standard cells" $cells]
puts $stream [format "%-34s %12d" "flip-flops" $flops]
puts $stream [format "%-34s %12.0f" "standard-cell area (um2)" $cell_area]
puts $stream [format "%-34s %12d" "macros" $macros]
puts $stream [format "%-34s %12.0f" "macro area (um2)" $macro_area]
close $stream

foreach report {histogram stages cells} {
  puts [exec cat $results/$report.rpt]
}
