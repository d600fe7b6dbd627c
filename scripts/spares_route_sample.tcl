# ---------------------------------------------------------------------------
# spares_route_sample.tcl   Detailed route of a window around spare groups
# ---------------------------------------------------------------------------

source flow/common.tcl

read_db $::env(SAMPLE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Window
# ---------------------------------------------------------------------------

# Every cell outside the window, every port and every net left with one pin
# are taken off, so that the router sees the window's own nets and the nets
# cut at its edge end there.
lassign $::env(SAMPLE_WINDOW) x0 y0 x1 y1
set window [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
  [expr {round($y1 * $dbu)}]]
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= [lindex $window 0] && [$box xMax] <= [lindex $window 2] &&
      [$box yMin] >= [lindex $window 1] && [$box yMax] <= [lindex $window 3]} {
    continue
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    odb::dbBTerm_destroy $bterm
  }
}
set dropped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] < 2} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "sample: [llength [$block getInsts]] cells kept in ($x0 $y0) to ($x1 $y1) um, $removed taken off"

# Without the spares' Metal2 obstructions, for the comparison
if {!$::env(SAMPLE_OBSTRUCTIONS)} {
  set taken 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $::env(SPARE_OBSTRUCTION_LAYER)} {
      odb::dbObstruction_destroy $obstruction
      incr taken
    }
  }
  puts "sample: $taken obstructions on $::env(SPARE_OBSTRUCTION_LAYER) taken off"
}

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
global_route -allow_congestion -verbose
file mkdir $::env(SAMPLE_OUT)
detailed_route -output_drc $::env(SAMPLE_OUT)/drc.rpt -droute_end_iter $::env(SAMPLE_ITERATIONS)
write_db $::env(SAMPLE_OUT)/sample.odb
