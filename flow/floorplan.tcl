# ---------------------------------------------------------------------------
# floorplan.tcl   Outline, keep-out, macros, pins and rows
# ---------------------------------------------------------------------------

source flow/common.tcl

read_libraries
read_physical
read_verilog $flow_dir/synth/$top.v
link_design $top
read_constraints
check_constrained
check_crossings

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline and pins
# ---------------------------------------------------------------------------

# Die, rows, macros and every signal pin as release 1.2 has them, from the
# committed pins-and-outline DEF, so that the block stays a drop-in for it.
# The core is the rows' bounding box, and the rows are already cut at the
# keep-out and the macro halos. The DEF's supply pins have no port in the
# netlist and are skipped (ODB-0247); the grid makes them.
set pins_def flow/pins_outline.def
read_def -floorplan_initialize $pins_def

# The macros are placed again below by their own rule, which must give the
# DEF's places. They are unplaced first, since place_macro takes a macro's
# own old place for an overlap (MPL-0041).
set release_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
    dict set release_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus UNPLACED
  }
}

# Every port placed and fixed, and no signal pin of the DEF left over
set file [open $pins_def]
set def_pins [regexp -all -line {^\s*- \S+ \+ NET \S+ \+ DIRECTION} [read $file]]
close $file
set pin_errors {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend pin_errors "[$bterm getName] has no pin in $pins_def"
  }
  foreach pin $pins {
    if {[$pin getPlacementStatus] ni {FIRM LOCKED}} {
      lappend pin_errors "[$bterm getName] is [$pin getPlacementStatus]"
    }
  }
}
if {$def_pins != [llength [$block getBTerms]]} {
  lappend pin_errors "$pins_def has $def_pins signal pins, the netlist [llength [$block getBTerms]] ports"
}
if {[llength $pin_errors]} {
  puts [join $pin_errors "\n"]
  error "pins differ from $pins_def"
}

# Cell and macro area of the synthesized netlist (um2)
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set keepout_w  $::env(KEEPOUT_WIDTH)
set keepout_h  $::env(KEEPOUT_HEIGHT)

set die        [$block getDieArea]
set core       [$block getCoreArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_x0    [expr {double([$core xMin]) / $dbu}]
set core_y0    [expr {double([$core yMin]) / $dbu}]
set core_x1    [expr {double([$core xMax]) / $dbu}]
set core_y1    [expr {double([$core yMax]) / $dbu}]

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

# Metal1 to Metal5 on the cells' grid: the site width across, a ninth of the
# row height upwards
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch [expr {$row_height / 9}]
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------

# Northeast corner of the outline, reserved for the sample-clock PLL
set keepout_x0 [expr {floor((1 - $keepout_w) * $die_width / 0.005) * 0.005}]
set keepout_y0 [expr {floor((1 - $keepout_h) * $die_height / 0.005) * 0.005}]
set keepout [list $keepout_x0 $keepout_y0 $die_width $die_height]

create_blockage -region [list $keepout_x0 $keepout_y0 $core_x1 $core_y1]

set tech [[$block getDb] getTech]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getRoutingLevel] > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    continue
  }
  odb::dbObstruction_create $block $layer \
    [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set halo [expr {double($::env(MACRO_HALO))}]

proc snap_down {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}
proc snap_up {value step origin} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

# Sample buffer and survivor macros, found by their masters
set buffer_macros   {}
set survivor_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_2P_* $master]} {
    lappend buffer_macros [$inst getName]
  } elseif {[string match RM_IHPSG13_1P_* $master]} {
    lappend survivor_macros [$inst getName]
  }
}
set buffer_macros   [lsort -dictionary $buffer_macros]
set survivor_macros [lsort -dictionary $survivor_macros]
if {[llength $buffer_macros] != 4 || [llength $survivor_macros] != 8} {
  error "expected 4 sample buffer and 8 survivor macros, found [llength $buffer_macros] and [llength $survivor_macros]"
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Sample buffer column: pairs face each other across a channel (MX below,
# R0 above, pins on the bottom edge of the master), and the pairs share one
# halo between them.
lassign [macro_size [lindex $buffer_macros 0]] buffer_w buffer_h
set column_x [snap_up [expr {$core_x0 + $::env(INPUT_STRIP)}] $site_width $core_x0]
set y [snap_up [expr {$core_y0 + $::env(COLUMN_BOTTOM)}] $row_height $core_y0]
set gaps [list $::env(BUFFER_CHANNEL) $halo $::env(BUFFER_CHANNEL) 0]
foreach name $buffer_macros orient {MX R0 MX R0} gap $gaps {
  place_macro -macro_name $name -location [list $column_x $y] -orientation $orient -exact
  set y [snap_up [expr {$y + $buffer_h + $gap}] $row_height $core_y0]
}

# Survivor block: flush with the south and east core edges, TB0 to TB3 (MX)
# on the south edge and TB4 to TB7 (R0) across the channel above them
lassign [macro_size [lindex $survivor_macros 0]] survivor_w survivor_h
set upper_y [snap_up [expr {$core_y0 + $survivor_h + $::env(SURVIVOR_CHANNEL)}] $row_height $core_y0]
set x [snap_down [expr {$core_x1 - $survivor_w}] $site_width $core_x0]
for {set column 3} {$column >= 0} {incr column -1} {
  place_macro -macro_name [lindex $survivor_macros $column] -location [list $x $core_y0] \
    -orientation MX -exact
  place_macro -macro_name [lindex $survivor_macros [expr {$column + 4}]] -location [list $x $upper_y] \
    -orientation R0 -exact
  set x [snap_down [expr {$x - $halo - $survivor_w}] $site_width $core_x0]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ---------------------------------------------------------------------------
# Macro legality
# ---------------------------------------------------------------------------

proc box_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc halo_box {inst} {
  global halo
  lassign [box_um $inst] x0 y0 x1 y1
  return [list [expr {$x0 - $halo + 0.001}] [expr {$y0 - $halo + 0.001}] \
    [expr {$x1 + $halo - 0.001}] [expr {$y1 + $halo - 0.001}]]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  lassign [box_um $inst] x0 y0 x1 y1
  if {[$inst getOrient] ni {R0 MX}} {
    lappend illegal "[$inst getName] has orientation [$inst getOrient]"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend illegal "[$inst getName] lies outside the core"
  }
  if {[overlap [list $x0 $y0 $x1 $y1] $keepout]} {
    lappend illegal "[$inst getName] enters the keep-out"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [halo_box $inst] [box_um $other]]} {
      lappend illegal "[$other getName] lies within the halo of [$inst getName]"
    }
  }
  set place [list {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $release_places [$inst getName]]} {
    lappend illegal "[$inst getName] has no place in $pins_def"
  } elseif {$place ne [dict get $release_places [$inst getName]]} {
    lappend illegal "[$inst getName] lies at $place, $pins_def at [dict get $release_places [$inst getName]]"
  }
}

# The rows come cut for the macro places of release 1.2, so a row in a halo
# means that a macro has moved
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  if {[overlap $row_box $keepout]} {
    lappend illegal "[$row getName] enters the keep-out"
  }
  foreach inst $macros {
    if {[overlap $row_box [halo_box $inst]]} {
      lappend illegal "[$row getName] enters the halo of [$inst getName]"
    }
  }
}
if {[llength $illegal]} {
  puts [join [lrange $illegal 0 40] "\n"]
  error "[llength $illegal] macro placement errors"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# Starting areas, kept for the floorplan check
odb::dbDoubleProperty_create $block start_cell_area $cell_area
odb::dbDoubleProperty_create $block start_macro_area $macro_area

set core_area    [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set keepout_area [expr {($core_x1 - $keepout_x0) * ($core_y1 - $keepout_y0)}]
set utilization  [expr {($cell_area + $macro_area) / ($core_area - $keepout_area)}]

file mkdir $flow_dir/floorplan
set report [open $flow_dir/floorplan/floorplan.rpt w]
foreach {label value} [list \
  "die (um)"                  [format "%.2f x %.2f" $die_width $die_height] \
  "core (um)"                 [format "%.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1] \
  "keep-out (um)"             [format "%.3f %.3f %.2f %.2f" {*}$keepout] \
  "cell area (um2)"           [format "%.0f" $cell_area] \
  "macro area (um2)"          [format "%.0f" $macro_area] \
  "free core area (um2)"      [format "%.0f" [expr {$core_area - $keepout_area}]] \
  "starting utilization"      [format "%.4f" $utilization] \
  "rows"                      [llength [$block getRows]] \
  "pins"                      [format "%d, from %s" [llength [$block getBTerms]] $pins_def]] {
  puts $report [format "%-26s %s" $label $value]
}
close $report
puts [exec cat $flow_dir/floorplan/floorplan.rpt]

write_stage floorplan
