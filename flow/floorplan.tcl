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
# Outline
# ---------------------------------------------------------------------------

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
set site_width   [expr {double([$site getWidth]) / $dbu}]
set row_height   [expr {double([$site getHeight]) / $dbu}]
set margin_x     [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y     [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set aspect       $::env(ASPECT_RATIO)
set keepout_w    $::env(KEEPOUT_WIDTH)
set keepout_h    $::env(KEEPOUT_HEIGHT)
set target       $::env(UTILIZATION)

# The die width is a multiple of 12 um, so that W/10 and the stripe pitch
# W/50 fall on the 5 nm grid and W on the site grid, and the core holds whole
# rows. The width whose starting utilization, (cells + macros) / (core less
# keep-out), lies closest to the target is taken.
proc snapped_height {width} {
  global aspect margin_y row_height
  set rows [expr {round(($width / $aspect - 2 * $margin_y) / $row_height)}]
  return [expr {$rows * $row_height + 2 * $margin_y}]
}

proc utilization_at {width} {
  global margin_x margin_y keepout_w keepout_h cell_area macro_area
  set height [snapped_height $width]
  set core [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y)}]
  set keepout_x0 [expr {floor((1 - $keepout_w) * $width / 0.005) * 0.005}]
  set keepout_y0 [expr {floor((1 - $keepout_h) * $height / 0.005) * 0.005}]
  set keepout [expr {($width - $margin_x - $keepout_x0) * ($height - $margin_y - $keepout_y0)}]
  return [expr {($cell_area + $macro_area) / ($core - $keepout)}]
}

set die_width 0
set error 1.0
for {set width 600.0} {$width <= 6000.0} {set width [expr {$width + 12.0}]} {
  if {abs([utilization_at $width] - $target) < $error} {
    set error [expr {abs([utilization_at $width] - $target)}]
    set die_width $width
  }
}
set die_height [snapped_height $die_width]

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_width - $margin_x}]
set core_y1 [expr {$die_height - $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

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

# Rows stop short of the keep-out
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($keepout_y0 * $dbu) || [$box xMax] <= round($keepout_x0 * $dbu)} {
    continue
  }
  set sites [expr {int((round($keepout_x0 * $dbu) - [$box xMin]) / [$site getWidth])}]
  odb::dbRow_create $block [$row getName] $site [$box xMin] [$box yMin] [$row getOrient] \
    HORIZONTAL $sites [$site getWidth]
  odb::dbRow_destroy $row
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
set column_y1 $y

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
  set survivor_x0 $x
  set x [snap_down [expr {$x - $halo - $survivor_w}] $site_width $core_x0]
}
set survivor_y1 [expr {$upper_y + $survivor_h}]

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
  set halo_box [list [expr {$x0 - $halo + 0.001}] [expr {$y0 - $halo + 0.001}] \
    [expr {$x1 + $halo - 0.001}] [expr {$y1 + $halo - 0.001}]]
  foreach other $macros {
    if {$other ne $inst && [overlap $halo_box [box_um $other]]} {
      lappend illegal "[$other getName] lies within the halo of [$inst getName]"
    }
  }
}
if {[llength $illegal]} {
  puts [join $illegal "\n"]
  error "[llength $illegal] macro placement errors"
}

# Rows are cut under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# West: sample input beside the buffer column. East: bit output between the
# survivor block and the keep-out. South: APB, core clock and test, west of
# the survivor block.
set pin_regions [dict create \
  west  [list left   [expr {$core_y0 + $::env(COLUMN_BOTTOM)}] $column_y1] \
  east  [list right  [expr {$survivor_y1 + $halo}] [expr {$keepout_y0 - $halo}]] \
  south [list bottom [expr {$core_x0 + $halo}] [expr {$survivor_x0 - $halo}]]]

# Core clock pin below the centroid of its sinks, at most as far east as the
# south region reaches. Registers are not placed yet and spread over the rows,
# so the centroid of the row area stands in for them, while the macro clock
# pins count at their own places. place_pin leaves the pin FIRM, so the pin
# placer keeps it here in this stage and in global placement.
proc clock_sinks {net registers_name macro_pins_name} {
  upvar $registers_name registers $macro_pins_name macro_pins
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      if {[$gated getNet] ne "NULL"} {
        clock_sinks [$gated getNet] registers macro_pins
      }
    } elseif {[[$inst getMaster] isBlock]} {
      lappend macro_pins [lrange [$iterm getAvgXY] 1 2]
    } else {
      incr registers
    }
  }
}

set registers  0
set macro_pins {}
clock_sinks [[$block findBTerm clk] getNet] registers macro_pins

set row_area 0.0
set row_x    0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {double([$box dx]) * [$box dy]}]
  set row_area [expr {$row_area + $area}]
  set row_x [expr {$row_x + $area * ([$box xMin] + [$box xMax]) / 2.0}]
}
set sum_x [expr {$registers * $row_x / $row_area}]
foreach point $macro_pins {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
}
set centroid_x [expr {$sum_x / ($registers + [llength $macro_pins]) / $dbu}]

set pin_layer    [$tech findLayer $::env(PIN_LAYER_V)]
set pin_pitch    [expr {double([$pin_layer getPitchX]) / $dbu}]
set pin_width    [expr {2.0 * [$pin_layer getWidth] / $dbu}]
set pin_depth    [expr {double($::env(CLOCK_PIN_DEPTH))}]
set south_east   [expr {[lindex [dict get $pin_regions south] 2] - $pin_pitch}]
set clock_pin_x  [expr {floor(min($centroid_x, $south_east) / $pin_pitch) * $pin_pitch}]
place_pin -pin_name clk -layer $::env(PIN_LAYER_V) \
  -location [list $clock_pin_x [expr {$pin_depth / 2}]] \
  -pin_size [list $pin_width $pin_depth]
puts [format "clk pin at x = %.2f um: sink centroid %.2f um (%d registers, %d macro pins), region ends at %.2f um" \
  $clock_pin_x $centroid_x $registers [llength $macro_pins] [lindex [dict get $pin_regions south] 2]]

constrain_pins $pin_regions
place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V)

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
  "starting utilization"      [format "%.4f" $utilization]] {
  puts $report [format "%-26s %s" $label $value]
}
close $report
puts [exec cat $flow_dir/floorplan/floorplan.rpt]

write_stage floorplan
