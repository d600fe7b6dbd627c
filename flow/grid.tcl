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
