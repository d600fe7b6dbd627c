# ---------------------------------------------------------------------------
# metal_db.tcl   Database of the ECO layout from its spliced DEF
# ---------------------------------------------------------------------------

source flow/common.tcl

set out $flow_dir/metal

read_libraries
read_physical
read_def $out/metal.def
read_constraints
set_wire_model
connect_supplies
check_supplies
set block [ord::get_db_block]

# A DEF carries neither the floorplan's starting areas nor dont_touch, so
# both come from the 1.3 database
set base [odb::dbDatabase_create]
odb::read_db $base $::env(START_DB)
foreach name {start_cell_area start_macro_area} {
  set value [odb::dbDoubleProperty_find [[$base getChip] getBlock] $name]
  if {$value eq "NULL"} {
    error "metal: the 1.3 database has no property $name"
  }
  odb::dbDoubleProperty_create $block $name [$value getValue]
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# The new branches must not break an antenna rule, since no diode can be
# added: a violation stops the stage
set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas > 0} {
  error "metal: $antennas nets break an antenna rule"
}

write_db $out/$top.odb
