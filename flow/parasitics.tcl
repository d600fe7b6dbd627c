# ---------------------------------------------------------------------------
# parasitics.tcl   Extraction of a routed database per corner
# ---------------------------------------------------------------------------

source flow/common.tcl

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and the repair reads the SPEF files. The stage
# to extract comes from the caller as PARASITICS_STAGE.
set stage $::env(PARASITICS_STAGE)
read_physical
read_db $flow_dir/$stage/$top.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The kit's extraction rules are nominal only. Sign-off takes their
# capacitance times 1.12 at the slow corner and times 0.88 at the fast one,
# so the repair reads the same scaled figures. Each adjust_rc scales the
# extracted values, not those of the one before.
set folder $flow_dir/parasitics/$stage
file mkdir $folder
write_spef $folder/typical.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $folder/slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $folder/fast.spef
