# ---------------------------------------------------------------------------
# spares_bad.tcl   Spare groups with faults of every kind
# ---------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# One inverter of group 07 removed
set inst [$block findInst spare_07_inv_2]
$inst setDoNotTouch 0
[[$inst findITerm A] getNet] setDoNotTouch 0
odb::dbInst_destroy $inst

# Group 00 moved 53 rows south with its obstructions, which leaves the
# cells around its old place beyond reach
set shift [expr {-53 * 3780}]
foreach inst [$block getInsts] {
  if {[string match spare_00_* [$inst getName]]} {
    set box [$inst getBBox]
    foreach obstruction [$block getObstructions] {
      set area [$obstruction getBBox]
      if {[$area xMin] >= [$box xMin] && [$area xMax] <= [$box xMax] &&
          [$area yMin] >= [$box yMin] && [$area yMax] <= [$box yMax]} {
        set moved [odb::dbObstruction_create $block [$area getTechLayer] [$area xMin] \
          [expr {[$area yMin] + $shift}] [$area xMax] [expr {[$area yMax] + $shift}]]
        $moved setEffectiveWidth [$obstruction getEffectiveWidth]
        odb::dbObstruction_destroy $obstruction
      }
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus FIRM
  }
}

# The Metal2 obstructions over spare_03_nand2_1 removed, which opens its
# inputs to other nets' wiring
set box [[$block findInst spare_03_nand2_1] getBBox]
foreach obstruction [$block getObstructions] {
  set area [$obstruction getBBox]
  if {[$area xMin] >= [$box xMin] && [$area xMax] <= [$box xMax] &&
      [$area yMin] >= [$box yMin] && [$area yMax] <= [$box yMax]} {
    odb::dbObstruction_destroy $obstruction
  }
}

# The control-area groups removed with their nets and obstructions, which
# leaves the areas with the spread's groups alone
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> number] || [scan $number %d] < $::env(SPARE_GROUPS)} {
    continue
  }
  set box [$inst getBBox]
  foreach obstruction [$block getObstructions] {
    set area [$obstruction getBBox]
    if {[$area xMin] >= [$box xMin] && [$area xMax] <= [$box xMax] &&
        [$area yMin] >= [$box yMin] && [$area yMax] <= [$box yMax]} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
foreach net [$block getNets] {
  if {[regexp {^spare_(\d+)_} [$net getName] -> number] && [scan $number %d] >= $::env(SPARE_GROUPS)} {
    odb::dbNet_destroy $net
  }
}
puts "control-area groups removed: $removed cells"

# The clock gate of group 05 moved: before the tree from the clk port net
# to pclk's, after it to the clock net of the register farthest from it
set gate  [$block findInst spare_05_gate]
set clock [$gate findITerm CLK]
$gate setDoNotTouch 0
if {[[$clock getNet] getName] eq [[[$block findBTerm clk] getNet] getName]} {
  set net [[$block findBTerm pclk] getNet]
} else {
  lassign [$gate getLocation] gx gy
  set far 0
  foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [$inst findITerm GCLK] ne "NULL" ||
        [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $gx) + abs($y - $gy) > $far} {
      set far [expr {abs($x - $gx) + abs($y - $gy)}]
      set net [$pin getNet]
    }
  }
}
$clock disconnect
$clock connect $net
$gate setDoNotTouch 1
puts "spare_05_gate/CLK moved to [$net getName]"

write_db $::env(BAD_DB)
