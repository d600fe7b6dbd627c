# ---------------------------------------------------------------------------
# views.tcl   Hand-off views of the final database for one corner
# ---------------------------------------------------------------------------

source flow/common.tcl

# Each timing view is written in a session of its own: with several corners
# loaded, the fast view would take the slow corner's clock-to-output delays
# and hide hold misses at the chip level. The caller names the corner as
# VIEW_CORNER.
set corner $::env(VIEW_CORNER)
set libraries [dict create slow $::env(SLOW_LIBS) typical $::env(TYPICAL_LIBS) fast $::env(FAST_LIBS)]
if {![dict exists $libraries $corner]} {
  error "views: unknown corner $corner"
}
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}
read_db $flow_dir/final/$top.odb

# Functional mode with propagated clocks, as the chip will see the block
set ::clock_tree_built 1
set ::sdc_mode func
read_sdc $::env(CONSTRAINTS)
read_spef $flow_dir/parasitics/final/$corner.spef

# The SDC's driving cell would count into every arc of the model, the clock
# port's included, so the ports get a plain input slew instead.
set_input_transition 0.1 [all_inputs]

set folder $flow_dir/views
file mkdir $folder
write_timing_model -library_name ${top}_$corner -cell_name $top $folder/${top}_$corner.lib

# The abstract, netlist and constraints do not depend on the corner
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $folder/$top.lef
  write_verilog $folder/$top.v
  write_sdc -no_timestamp $folder/$top.sdc
  file copy -force $flow_dir/parasitics/final/typical.spef $folder/${top}_typical.spef
  file copy -force $flow_dir/parasitics/final/slow.spef $folder/${top}_slow.spef
  file copy -force $flow_dir/parasitics/final/fast.spef $folder/${top}_fast.spef
}
