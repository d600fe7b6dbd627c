# ---------------------------------------------------------------------------
# grid.tcl   Power grid from the outline and the five taps
# ---------------------------------------------------------------------------

source flow/common.tcl

load_stage scan
connect_supplies

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_x0    [expr {double([$core xMin]) / $dbu}]

# ---------------------------------------------------------------------------
# Tap geometry
# ---------------------------------------------------------------------------

# The chip feeds each rail at x = (2i+1)W/10 on the centerline. A pitch of
# W/50 per rail puts a stripe pair on every tap, VDD just west and VSS just
# east of the point, and the pairs are placed from the taps.
set taps       $::env(TAP_COUNT)
set tm1_width  $::env(TM1_WIDTH)
set tm1_space  $::env(TM1_SPACING)
set tm1_pitch  [expr {$die_width / ($taps * $::env(TM1_PER_TAP))}]
set tm1_offset [expr {$tm1_pitch - $tm1_space / 2.0 - $tm1_width / 2.0 - $core_x0}]

set tap_points {}
for {set i 0} {$i < $taps} {incr i} {
  lappend tap_points [list [expr {(2 * $i + 1) * $die_width / (2 * $taps)}] [expr {$die_height / 2}]]
}

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1 reach TopMetal1 through via stacks. Metal5 runs east-west
# over the logic, parallel to the rails, so each stripe is centred between
# two rails to leave room for their via stacks, and its partner of the other
# net lies half a pitch away, also between rails. Stripes of 2 um left some
# rails without a single via stack (PDN-0178), so Metal5 stays under the
# 1.4 um at which it needs two cuts, and a closer pitch makes up the width.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set m5_width   $::env(M5_WIDTH)
set m5_pitch   [expr {$::env(M5_PITCH_ROWS) * $row_height}]
set m5_space   [expr {$::env(M5_PITCH_ROWS) / 2 * $row_height - $m5_width}]
set m5_offset  [expr {3.5 * $row_height}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -spacing $m5_space -pitch $m5_pitch \
  -offset $m5_offset -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_space \
  -pitch $tm1_pitch -offset $tm1_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Over each macro, Metal5 at a pitch short enough that both nets cross every
# Metal4 supply pin, the 39 um periphery pieces of VDD! included
define_pdn_grid -name macros -macro -cells $::env(MACROS) -grid_over_pg_pins \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_stripe -grid macros -layer Metal5 -width $::env(MACRO_M5_WIDTH) -pitch $::env(MACRO_M5_PITCH) \
  -offset [expr {$::env(MACRO_M5_PITCH) / 4}] -starts_with POWER
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------------------
# Wide Metal5 windows
# ---------------------------------------------------------------------------

# Each tap feeds the other stripes of its span through horizontal metal, and
# the rails beside it would carry about half of that current. Within a tap's
# window the rails are not stacked onto the two tap stripes, so they are fed
# from the stripes one pitch away, and Metal5 is widened to carry the lateral
# current. A wide stripe is centred on a rail of its own net, which keeps it
# clear of the other net's via stacks one row away.
set tech       [ord::get_db_tech]
set metal5     [$tech findLayer Metal5]
set tap_pitches $::env(TAP_M5_PITCHES)
set tap_width  [expr {round($::env(TAP_M5_WIDTH) * $dbu)}]
set row        [expr {round($row_height * $dbu)}]

proc via_bottom {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  return [[$via getBottomLayer] getName]
}

# One via array for every crossing of a wide stripe with TopMetal1, from
# pdngen's own array on the narrow stripes with as many rows as fit
set narrow_name [format "via5_6_%d_%d_*" [expr {round($tm1_width * $dbu)}] [expr {round($m5_width * $dbu)}]]
set narrow_via [lsearch -inline -glob [lmap via [$block getVias] {list [$via getName] $via}] "$narrow_name *"]
if {$narrow_via eq ""} {
  error "grid: no pdngen via $narrow_name between the Metal5 and TopMetal1 stripes"
}
set params     [[lindex $narrow_via 1] getViaParams]
$params setYBottomEnclosure [$params getXBottomEnclosure]
set via_rows   [expr {($tap_width - 2 * [$params getYBottomEnclosure] + [$params getYCutSpacing]) / \
  ([$params getYCutSize] + [$params getYCutSpacing])}]
$params setNumCutRows $via_rows
set wide_via   [odb::dbVia_create $block [format "via5_6_tap_%d_%d" $tap_width $via_rows]]
$wide_via setViaParams $params

# Window from x0 to x1 and y0 to y1 on one net. Narrow Metal5 stripes whose
# middle lies in it are widened, and with a tap stripe given, the rails are
# taken off that stripe.
proc open_window {net x0 x1 y0 y1 {tap_x ""}} {
  global block metal5 m5_width tap_width row wide_via
  set narrow [expr {round($m5_width * [$block getDbUnitsPerMicron])}]

  # Vias and their fill by position, rails and narrow Metal5 stripes
  set at      {}
  set rails   {}
  set stripes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        dict lappend at [join [$sbox getViaXY] ,] $sbox
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      switch [$sbox getWireShapeType] {
        DRCFILL   { dict lappend at $x,$y $sbox }
        FOLLOWPIN { dict set rails $y 1 }
        STRIPE {
          if {[[$sbox getTechLayer] getName] eq "Metal5" && [$sbox getDY] == $narrow &&
              $y >= $y0 && $y <= $y1 && [$sbox xMin] < $x1 && [$sbox xMax] > $x0} {
            lappend stripes [list $y [expr {max([$sbox xMin], $x0)}] [expr {min([$sbox xMax], $x1)}]]
          }
        }
      }
    }
  }

  # Rail stacks on the tap stripe
  set stacks 0
  if {$tap_x ne ""} {
    dict for {place shapes} $at {
      lassign [split $place ,] x y
      if {$x != $tap_x || $y < $y0 || $y > $y1} {
        continue
      }
      if {"Metal1" in [lmap sbox $shapes {expr {[$sbox isVia] ? [via_bottom $sbox] : ""}}]} {
        foreach sbox $shapes {
          odb::dbSBox_destroy $sbox
        }
        dict unset at $place
        incr stacks
      }
    }
  }

  # Wide Metal5 on the rail beside each narrow stripe. Each crossing with a
  # TopMetal1 stripe gets the large array in place of the stripe's and the
  # rail's own TopVia1.
  set wide [odb::dbSWire_create $net ROUTED]
  foreach stripe $stripes {
    lassign $stripe y wide_x0 wide_x1
    set rail_y [expr {$y - $row / 2}]
    if {![dict exists $rails $rail_y]} {
      set rail_y [expr {$y + $row / 2}]
    }
    odb::dbSBox_create $wide $metal5 $wide_x0 [expr {$rail_y - $tap_width / 2}] $wide_x1 \
      [expr {$rail_y + $tap_width / 2}] STRIPE
    set crossings {}
    dict for {place shapes} $at {
      lassign [split $place ,] x via_y
      if {$via_y == $y && $x > $wide_x0 && $x < $wide_x1 &&
          "Metal5" in [lmap sbox $shapes {expr {[$sbox isVia] ? [via_bottom $sbox] : ""}}]} {
        lappend crossings $x
      }
    }
    foreach x $crossings {
      foreach place [list $x,$y $x,$rail_y] {
        if {![dict exists $at $place]} {
          continue
        }
        set kept {}
        foreach sbox [dict get $at $place] {
          if {[$sbox isVia] && [via_bottom $sbox] eq "Metal5"} {
            odb::dbSBox_destroy $sbox
          } else {
            lappend kept $sbox
          }
        }
        dict set at $place $kept
      }
      odb::dbSBox_create $wide $wide_via $x $rail_y STRIPE
    }
  }
  return [list $stacks [llength $stripes]]
}

# Taps, a set number of TopMetal1 pitches either side of their own stripes
set pitch   [expr {round($tm1_pitch * $dbu)}]
set reach   [expr {$tap_pitches * $pitch + round($tm1_width * $dbu / 2)}]
set offset  [expr {round(($tm1_space + $tm1_width) / 2.0 * $dbu)}]
foreach point $tap_points half $::env(TAP_WINDOWS) {
  if {$half <= 0} {
    continue
  }
  lassign $point x y
  set x  [expr {round($x * $dbu)}]
  set y0 [expr {round(($y - $half) * $dbu)}]
  set y1 [expr {round(($y + $half) * $dbu)}]
  set report {}
  foreach net {VDD VSS} stripe_x [list [expr {$x - $offset}] [expr {$x + $offset}]] {
    lappend report {*}[open_window [$block findNet $net] [expr {$stripe_x - $reach}] \
      [expr {$stripe_x + $reach}] $y0 $y1 $stripe_x]
  }
  puts [format "tap at %.3f: %d VDD and %d VSS rail stacks removed, %d VDD and %d VSS Metal5 stripes widened" \
    [expr {double($x) / $dbu}] [lindex $report 0] [lindex $report 2] [lindex $report 1] [lindex $report 3]]
}

# Metal5 of a net that overlaps a box, stripes and via pads alike, as
# {x0 y0 x1 y1}
proc metal5_boxes {net x0 x1 y0 y1} {
  set found {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set boxes {}
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "Metal5"} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[[$sbox getTechLayer] getName] eq "Metal5"} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} {
          lappend found $box
        }
      }
    }
  }
  return $found
}

# Lowest and highest supply Metal5 whose middle lies over a channel's rows,
# as the edge and its net, bottom first
proc channel_metal5 {x0 x1 y0 y1} {
  global block
  set bottom ""
  set top ""
  foreach net {VDD VSS} {
    foreach box [metal5_boxes [$block findNet $net] $x0 $x1 $y0 $y1] {
      lassign $box bx0 by0 bx1 by1
      set middle [expr {($by0 + $by1) / 2}]
      if {$middle < $y0 || $middle > $y1} {
        continue
      }
      if {$bottom eq "" || $by0 < [lindex $bottom 0]} {
        set bottom [list $by0 $net]
      }
      if {$top eq "" || $by1 > [lindex $top 0]} {
        set top [list $by1 $net]
      }
    }
  }
  return [concat $bottom $top]
}

# Stripe of one net from x0 to x1 and y0 to y1 with a via array on every
# TopMetal1 stripe of the net that it spans. A rail stack's own TopVia1
# under the array gives way to it.
proc add_band_stripe {net x0 x1 y0 y1} {
  global metal5 wide_via block m5_wide_space

  # A TopMetal1 stripe of the net that the west end cuts is taken in whole
  # where no Metal5 of the other net lies in the way, so that the stripe
  # also carries current west of the halo.
  set other [$block findNet [expr {[$net getName] eq "VDD" ? "VSS" : "VDD"}]]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1" && [$sbox xMin] < $x0 &&
          [$sbox xMax] > $x0 && [$sbox yMin] < $y0 && [$sbox yMax] > $y1 &&
          ![llength [metal5_boxes $other [expr {[$sbox xMin] - $m5_wide_space}] $x0 \
            [expr {$y0 - $m5_wide_space}] [expr {$y1 + $m5_wide_space}]]]} {
        set x0 [$sbox xMin]
      }
    }
  }

  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $metal5 $x0 $y0 $x1 $y1 STRIPE
  set crossings {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1" && [$sbox xMin] >= $x0 &&
          [$sbox xMax] <= $x1 && [$sbox yMin] < $y0 && [$sbox yMax] > $y1} {
        lappend crossings [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  set replaced {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [via_bottom $sbox] eq "Metal5"} {
        lassign [$sbox getViaXY] x y
        foreach crossing $crossings {
          if {$x >= [lindex $crossing 0] && $x <= [lindex $crossing 1] && $y >= $y0 && $y <= $y1} {
            lappend replaced $sbox
          }
        }
      }
    }
  }
  foreach sbox $replaced {
    odb::dbSBox_destroy $sbox
  }
  foreach crossing $crossings {
    odb::dbSBox_create $wire $wide_via [expr {([lindex $crossing 0] + [lindex $crossing 1]) / 2}] \
      [expr {($y0 + $y1) / 2}] STRIPE
  }
}

set m5_wide_space [expr {round($::env(CHANNEL_M5_SPACING) * $dbu)}]

# Column channels: the rows between two macros of the west column carry the
# first tap's current to the input strip, so their Metal5 is widened from the
# core's west edge to the first tap's stripe pair.
set column_x1 [expr {round([lindex $tap_points 0 0] * $dbu) + $offset + round($tm1_width * $dbu / 2)}]
set halo      [expr {round($::env(MACRO_HALO) * $dbu)}]
set column    {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] < $column_x1 && [$box xMax] > $column_x1} {
    lappend column [list [$box yMin] [$box yMax] [$box xMin]]
  }
}
set column [lsort -integer -index 0 $column]
foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
  set y0 [expr {[lindex $lower 1] + $halo}]
  set y1 [expr {[lindex $upper 0] - $halo}]
  if {$y1 <= $y0} {
    continue
  }
  set widened 0
  foreach net {VDD VSS} {
    incr widened [lindex [open_window [$block findNet $net] [$core xMin] $column_x1 $y0 $y1] 1]
  }
  puts [format "channel %.2f to %.2f: %d Metal5 stripes widened" \
    [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] $widened]

  # Halo bands. At the grade's power the widened rows alone leave the rails
  # at the channel's west end too little margin, and their stripes are as
  # wide as the rails' via stacks allow. More stripes of the same width go
  # into the macro halos below and above the rows, where no rail or via
  # stack lies, from the column's halo edge to the first tap's stripe pair,
  # alternating nets outwards from the rows' outer stripes.
  set x0 [expr {min([lindex $lower 2], [lindex $upper 2]) - $halo}]
  set inner [channel_metal5 $x0 $column_x1 $y0 $y1]
  set added 0
  foreach {edge limit step} [list [lindex $inner 0] [lindex $lower 1] -1 [lindex $inner 2] [lindex $upper 0] 1] \
          net [list [expr {[lindex $inner 1] eq "VDD" ? "VSS" : "VDD"}] [expr {[lindex $inner 3] eq "VDD" ? "VSS" : "VDD"}]] {
    for {set n 0} {$n < $::env(CHANNEL_BAND_STRIPES)} {incr n} {
      set near [expr {$edge + $step * $m5_wide_space}]
      set far  [expr {$near + $step * $tap_width}]
      if {$step * ($far - $limit) > 0} {
        break
      }
      add_band_stripe [$block findNet $net] $x0 $column_x1 [expr {min($near, $far)}] [expr {max($near, $far)}]
      incr added
      set edge $far
      set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    }
  }
  puts [format "channel %.2f to %.2f: %d Metal5 stripes added in the halos" \
    [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] $added]
}

# Keep-out edge: the TopMetal1 stripes under the keep-out stop at its south
# edge and carry less load than those west of it, so current runs west in
# the rows below the edge. Metal5 is widened in a band below the whole edge
# and three pitches past its west end.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "TopMetal1"} {
    continue
  }
  set y0  [expr {[$box yMin] - round($::env(KEEPOUT_M5_HEIGHT) * $dbu)}]
  set widened 0
  foreach net {VDD VSS} {
    incr widened [lindex [open_window [$block findNet $net] [expr {[$box xMin] - $reach}] \
      [$box xMax] $y0 [$box yMin]] 1]
  }
  puts [format "keep-out edge from %.2f, %.2f: %d Metal5 stripes widened" \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $widened]
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Cells are not placed yet, so only the grid and the macros are checked here
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Feed points for the drop analysis: the middle of each tap's two stripes
file mkdir $flow_dir/grid
set report [open $flow_dir/grid/taps.rpt w]
puts $report [format "%-4s %10s %10s %10s %10s" tap x y "VDD x" "VSS x"]
set offset [expr {($tm1_space + $tm1_width) / 2.0}]
foreach point $tap_points index [lsearch -all $tap_points *] {
  lassign $point x y
  puts $report [format "%-4d %10.3f %10.3f %10.3f %10.3f" $index $x $y \
    [expr {$x - $offset}] [expr {$x + $offset}]]
}
puts $report [format "\n%-24s %.4f" "TopMetal1 pitch (um)" $tm1_pitch]
close $report
puts [exec cat $flow_dir/grid/taps.rpt]

write_stage grid
