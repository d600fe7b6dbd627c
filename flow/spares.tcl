# ---------------------------------------------------------------------------
# spares.tcl   Spare cell groups for metal-only changes
# ---------------------------------------------------------------------------

source flow/common.tcl

load_stage grid
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set prefix     $::env(SPARE_PREFIX)
set reach      $::env(SPARE_REACH)
set width      $::env(SPARE_BLOCK_WIDTH)
set rows       $::env(SPARE_BLOCK_ROWS)
set tie_fanout $::env(SPARE_FANOUT)

# ---------------------------------------------------------------------------
# Free rows
# ---------------------------------------------------------------------------

# The floorplan cuts the rows at the macro halos and the keep-out, so the row
# segments are exactly the area that can hold cells. Lengths in um.
set site       [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
array set segments {}
array set orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [format %.3f [expr {double([$box yMin]) / $dbu}]]
  lappend segments($y) [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  set orients($y) [$row getOrient]
}
set heights [lsort -real [array names segments]]

# Points along the rows: every row at a step, or every few rows
proc row_points {step every} {
  global segments heights row_height
  set xs {}
  set ys {}
  set index 0
  foreach y $heights {
    if {$index % $every == 0} {
      set middle [expr {$y + $row_height / 2.0}]
      foreach segment $segments($y) {
        lassign $segment x0 x1
        for {set x $x0} {$x < $x1} {set x [expr {$x + $step}]} {
          lappend xs $x
          lappend ys $middle
        }
        lappend xs $x1
        lappend ys $middle
      }
    }
    incr index
  }
  return [list $xs $ys]
}

# Places where a block of rows of the given width fits, as {y x0 x1}: the
# lowest row's height and the span that every row of the block covers
proc block_spots {width rows} {
  global segments heights row_height
  set spots {}
  for {set i 0} {$i + $rows <= [llength $heights]} {incr i} {
    set bottom [lindex $heights $i]
    if {abs([lindex $heights [expr {$i + $rows - 1}]] - $bottom - ($rows - 1) * $row_height) > 0.01} {
      continue
    }
    set spans $segments($bottom)
    for {set k 1} {$k < $rows} {incr k} {
      set next {}
      foreach span $spans {
        foreach segment $segments([lindex $heights [expr {$i + $k}]]) {
          set x0 [expr {max([lindex $span 0], [lindex $segment 0])}]
          set x1 [expr {min([lindex $span 1], [lindex $segment 1])}]
          if {$x1 - $x0 >= $width} {
            lappend next [list $x0 $x1]
          }
        }
      }
      set spans $next
    }
    foreach span $spans {
      lappend spots [list $bottom {*}$span]
    }
  }
  return $spots
}

# Centre of the spot place nearest a point, with the block's left edge on
# a site
proc nearest_spot {x y spots width rows} {
  global row_height site_width
  set best ""
  foreach spot $spots {
    lassign $spot bottom x0 x1
    set left [expr {$x0 + round(($x - $width / 2.0 - $x0) / $site_width) * $site_width}]
    set left [expr {min(max($left, $x0), $x0 + floor(($x1 - $x0 - $width) / $site_width + 1e-6) * $site_width)}]
    set cx [expr {$left + $width / 2.0}]
    set cy [expr {$bottom + $rows * $row_height / 2.0}]
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cx $cy $bottom $left]
    }
  }
  return [lrange $best 1 end]
}

# Nearest group of each point, as index and distance
proc nearest_groups {xs ys gx gy} {
  set found {}
  foreach x $xs y $ys {
    set best 1e30
    set index 0
    set k 0
    foreach px $gx py $gy {
      set d [expr {($x - $px) * ($x - $px) + ($y - $py) * ($y - $py)}]
      if {$d < $best} {
        set best $d
        set index $k
      }
      incr k
    }
    lappend found $index [expr {sqrt($best)}]
  }
  return $found
}

# ---------------------------------------------------------------------------
# Group contents
# ---------------------------------------------------------------------------

# Cells of a group in packing order, flops and their gate first, as
# {kind master}; a kind is the master's name without kit prefix and drive
set contents {}
set gate_master $::env(SPARE_CLOCK_GATE)
foreach {master count} $::env(SPARE_CELLS) {
  regsub {^sg13g2_(.*)_[0-9]+$} $master {\1} kind
  for {set n 0} {$n < $count} {incr n} {
    lappend contents [list ${kind}_$n $master]
  }
  if {[[$db findMaster $master] findMTerm CLK] ne "NULL" && [lsearch -index 0 $contents gate] < 0} {
    lappend contents [list gate $gate_master]
  }
}

# Tie inputs: RESET_B high, every other logic input low
set low_pins  0
set high_pins 0
foreach entry $contents {
  foreach mterm [[$db findMaster [lindex $entry 1]] getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getName] eq "RESET_B"} {
      incr high_pins
    } else {
      incr low_pins
    }
  }
}
lassign $::env(TIE_LOW) tie_low_master tie_low_pin
lassign $::env(TIE_HIGH) tie_high_master tie_high_pin
for {set n 0} {$n < ($low_pins + $tie_fanout - 1) / $tie_fanout} {incr n} {
  lappend contents [list tielo_$n $tie_low_master]
}
for {set n 0} {$n < ($high_pins + $tie_fanout - 1) / $tie_fanout} {incr n} {
  lappend contents [list tiehi_$n $tie_high_master]
}

# Packing: each cell goes into the lowest row of the block with room left,
# as offsets from the block's corner
set fill [lrepeat $rows 0.0]
set offsets {}
foreach entry $contents {
  set cell_width [expr {double([[$db findMaster [lindex $entry 1]] getWidth]) / $dbu}]
  set placed 0
  for {set r 0} {$r < $rows} {incr r} {
    if {[lindex $fill $r] + $cell_width <= $width + 1e-6} {
      lappend offsets [list [lindex $fill $r] $r]
      lset fill $r [expr {[lindex $fill $r] + $cell_width}]
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "spares: a group's [llength $contents] cells do not fit $rows rows of $width um"
  }
}
set width [expr {ceil([tcl::mathfunc::max {*}$fill] / $site_width - 1e-6) * $site_width}]
puts [format "spare group: %d cells with %d low and %d high tie inputs, block %.2f x %.2f um" \
  [llength $contents] $low_pins $high_pins $width [expr {$rows * $row_height}]]

# ---------------------------------------------------------------------------
# Spread
# ---------------------------------------------------------------------------

# The groups are seeded farthest first from the core's centre, then each
# steps towards the farthest row point that it serves, with a shrinking
# step, which lowers the largest distance of all. Points on every third row
# at 10 um steer the search; the spread is checked on every row at 2 um.
set spots [block_spots $width $rows]
lassign [row_points 10.0 3] xs ys
set core [$block getCoreArea]
lassign [nearest_spot [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] \
  [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}] $spots $width $rows] x y
set gx [list $x]
set gy [list $y]
set distances [lmap {index distance} [nearest_groups $xs $ys $gx $gy] {set distance}]
while {[llength $gx] < $::env(SPARE_GROUPS)} {
  set far [lsearch -exact -real $distances [tcl::mathfunc::max {*}$distances]]
  lassign [nearest_spot [lindex $xs $far] [lindex $ys $far] $spots $width $rows] x y
  lappend gx $x
  lappend gy $y
  set distances [lmap old $distances {index distance} [nearest_groups $xs $ys [list $x] [list $y]] {
    expr {min($old, $distance)}
  }]
}

proc refine {xs ys gx gy spots width rows rounds} {
  set px $gx
  set py $gy
  set best ""
  for {set round 0} {$round < $rounds} {incr round} {
    set far_distance [lrepeat [llength $gx] -1.0]
    set far_point    [lrepeat [llength $gx] 0]
    set largest 0.0
    set point 0
    foreach {index distance} [nearest_groups $xs $ys $gx $gy] {
      if {$distance > [lindex $far_distance $index]} {
        lset far_distance $index $distance
        lset far_point $index $point
      }
      set largest [expr {max($largest, $distance)}]
      incr point
    }
    if {$best eq "" || $largest < [lindex $best 0]} {
      set best [list $largest $gx $gy]
    }
    set step [expr {0.2 * (0.5 * (1.0 - double($round) / $rounds) + 0.02)}]
    for {set k 0} {$k < [llength $gx]} {incr k} {
      if {[lindex $far_distance $k] < 0} {
        continue
      }
      set point [lindex $far_point $k]
      lset px $k [expr {[lindex $px $k] + $step * ([lindex $xs $point] - [lindex $px $k])}]
      lset py $k [expr {[lindex $py $k] + $step * ([lindex $ys $point] - [lindex $py $k])}]
      lassign [nearest_spot [lindex $px $k] [lindex $py $k] $spots $width $rows] x y
      lset gx $k $x
      lset gy $k $y
    }
  }
  return $best
}
lassign [refine $xs $ys $gx $gy $spots $width $rows 200] largest gx gy
puts [format "spare spread: %d groups, farthest steering point %.1f um" [llength $gx] $largest]

# Groups are placed in turn, each at the free spot nearest its aim, and
# its block is cut out of the spots of the rows it takes.
proc take_block {spots bottom left width rows} {
  global row_height
  set top [expr {$bottom + $rows * $row_height}]
  set right [expr {$left + $width}]
  set kept {}
  foreach spot $spots {
    lassign $spot y x0 x1
    if {$y + $rows * $row_height <= $bottom + 0.01 || $y >= $top - 0.01 || $x1 <= $left || $x0 >= $right} {
      lappend kept $spot
      continue
    }
    if {$left - $x0 >= $width} {
      lappend kept [list $y $x0 $left]
    }
    if {$x1 - $right >= $width} {
      lappend kept [list $y $right $x1]
    }
  }
  return $kept
}

set places {}
set final_x {}
set final_y {}
foreach x $gx y $gy {
  lassign [nearest_spot $x $y $spots $width $rows] cx cy bottom left
  set spots [take_block $spots $bottom $left $width $rows]
  lappend places [list $bottom $left]
  lappend final_x $cx
  lappend final_y $cy
}

# ---------------------------------------------------------------------------
# Control areas
# ---------------------------------------------------------------------------

# Most later changes land in the register files, the bridges and the output
# unit's control, so more groups go into their areas. Each new group goes
# farthest first to the area's row point that lies farthest from every
# group so far, until the set number is placed.
proc in_areas {x y areas} {
  foreach {x0 y0 x1 y1} $areas {
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc area_points {step every areas} {
  lassign [row_points $step $every] xs ys
  set inside_x {}
  set inside_y {}
  foreach x $xs y $ys {
    if {[in_areas $x $y $areas]} {
      lappend inside_x $x
      lappend inside_y $y
    }
  }
  return [list $inside_x $inside_y]
}

set areas $::env(SPARE_AREAS)
lassign [area_points 5.0 2 $areas] xs ys
set distances [lmap {index distance} [nearest_groups $xs $ys $final_x $final_y] {set distance}]
for {set n 0} {$n < $::env(SPARE_AREA_GROUPS)} {incr n} {
  set far [lsearch -exact -real $distances [tcl::mathfunc::max {*}$distances]]
  lassign [nearest_spot [lindex $xs $far] [lindex $ys $far] $spots $width $rows] x y bottom left
  set spots [take_block $spots $bottom $left $width $rows]
  lappend places [list $bottom $left]
  lappend final_x $x
  lappend final_y $y
  set distances [lmap old $distances {index distance} [nearest_groups $xs $ys [list $x] [list $y]] {
    expr {min($old, $distance)}
  }]
}

lassign [area_points 2.0 1 $areas] xs ys
set area_farthest 0.0
set point 0
foreach {index distance} [nearest_groups $xs $ys $final_x $final_y] {
  if {$distance > $area_farthest} {
    set area_farthest $distance
    set far_point $point
  }
  incr point
}
puts [format "spare areas: %d groups added, farthest area point %.1f um from a group, at %.1f %.1f um" \
  $::env(SPARE_AREA_GROUPS) $area_farthest [lindex $xs $far_point] [lindex $ys $far_point]]
if {$area_farthest > $::env(SPARE_AREA_REACH)} {
  error "spares: a point of the control areas lies [format %.1f $area_farthest] um from every group,\
    over $::env(SPARE_AREA_REACH) um"
}

lassign [row_points 2.0 1] xs ys
set farthest 0.0
set point 0
foreach {index distance} [nearest_groups $xs $ys $final_x $final_y] {
  if {$distance > $farthest} {
    set farthest $distance
    set far_point $point
  }
  incr point
}
puts [format "spare spread: farthest row point %.1f um from a group, at %.1f %.1f um" \
  $farthest [lindex $xs $far_point] [lindex $ys $far_point]]
if {$farthest > $reach} {
  error "spares: a row point lies [format %.1f $farthest] um from every group, over $reach um"
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

# Each group's flops are clocked through its gate. The gate's CLK joins the
# clk port net, and the clock tree stage puts it on a leaf net.
set clock_net [[$block findBTerm clk] getNet]
set group 0
foreach place $places {
  lassign $place bottom left
  set name [format "%s_%02d" $prefix $group]
  set cells [dict create]
  foreach entry $contents offset $offsets {
    lassign $entry kind master
    lassign $offset dx r
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind]
    set y [format %.3f [expr {$bottom + $r * $row_height}]]
    $inst setOrient $orients($y)
    $inst setLocation [expr {round(($left + $dx) * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    dict set cells $kind $inst
  }

  # Gated clock of the group's flops
  set gate [dict get $cells gate]
  set gated [odb::dbNet_create $block ${name}_clock]
  $gated setSigType CLOCK
  [$gate findITerm GCLK] connect $gated
  [$gate findITerm CLK] connect $clock_net

  # Ties, each up to the fanout limit
  set low {}
  set high {}
  dict for {kind inst} $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK"} {
        if {$inst ne $gate} {
          $iterm connect $gated
        }
      } elseif {[$mterm getName] eq "RESET_B"} {
        lappend high $iterm
      } else {
        lappend low $iterm
      }
    }
  }
  # Nets take names of their own, since Verilog readers refuse a net and a
  # cell of the same name
  foreach {pins tie pin level} [list $low tielo $tie_low_pin low $high tiehi $tie_high_pin high] {
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set index [expr {$first / $tie_fanout}]
      set net [odb::dbNet_create $block ${name}_${level}_$index]
      [[dict get $cells ${tie}_$index] findITerm $pin] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
    }
  }
  incr group
}

# ---------------------------------------------------------------------------
# Metal2 over the spares
# ---------------------------------------------------------------------------

if {$::env(SPARE_OBSTRUCTION_LAYER) ne ""} {
  source flow/spare_obstructions.tcl
  set obstructions [spare_obstructions $block $prefix]
  puts "spare obstructions: $obstructions on $::env(SPARE_OBSTRUCTION_LAYER)"
} else {
  puts "spare obstructions: none"
}

# Supplies go first, since global connection skips dont_touch cells
connect_supplies
check_supplies

# Kept out of every later repair, resizing and tie fanout repair
set_dont_touch [get_cells ${prefix}_*]
set_dont_touch [get_nets ${prefix}_*]

write_stage spares

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $flow_dir/spares/spares.rpt w]
puts $report [format "%-10s %10s %10s" group "x (um)" "y (um)"]
set group 0
foreach x $final_x y $final_y {
  puts $report [format "%-10s %10.2f %10.2f" [format "%s_%02d" $prefix $group] $x $y]
  incr group
}
puts $report [format "\n%d groups of %d cells, %d spare cells in all" $group [llength $contents] \
  [expr {$group * [llength $contents]}]]
puts $report [format "farthest row point %.1f um from a group (reach %s um)" $farthest $reach]
close $report
