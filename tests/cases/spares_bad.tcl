# ---------------------------------------------------------------------------
# spares_bad.tcl   Placed design with one spare lost and a group moved
# ---------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# One inverter of group 07 removed
set inst [$block findInst spare_07_inv_2]
$inst setDoNotTouch 0
[[$inst findITerm A] getNet] setDoNotTouch 0
odb::dbInst_destroy $inst

# Group 00 moved 53 rows south, which leaves the cells around its old
# place beyond reach
foreach inst [$block getInsts] {
  if {[string match spare_00_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - 53 * 3780}]
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(BAD_DB)
