# ---------------------------------------------------------------------------
# floorplan_bad_layout.tcl   Placed design edited to miss the floorplan
# ---------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# Survivor macro turned over and moved into the keep-out
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match RM_IHPSG13_1P_* [$master getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation [expr {[$die xMax] - [$master getWidth] - 10 * $dbu}] \
      [expr {[$die yMax] - [$master getHeight] - 10 * $dbu}]
    break
  }
}

# Sample input pin moved to the north edge
set bterm [$block findBTerm s_axis_tvalid]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
set x [expr {[$die xMax] / 3}]
odb::dbBox_create $pin [$tech findLayer Metal2] $x [expr {[$die yMax] - 400}] \
  [expr {$x + 200}] [$die yMax]
$pin setPlacementStatus PLACED

# Output pin moved four Metal3 tracks north along its own edge, which only
# the comparison with the release pins finds
set bterm [$block findBTerm "m_axis_tdata\[5\]"]
set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {4 * [$layer getPitchY]}]
set moved [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer {*}$moved
$pin setPlacementStatus FIRM

# Supply strap on the chip's TopMetal2
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [$tech findLayer TopMetal2] 0 [expr {[$die yMax] / 2}] \
  [$die xMax] [expr {[$die yMax] / 2 + 5 * $dbu}] STRIPE

write_db $::env(BAD_DB)
