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

# The new branches must not break an antenna rule, since no diode can be
# added: a violation stops the stage
set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas > 0} {
  error "metal: $antennas nets break an antenna rule"
}

write_db $out/$top.odb
