# ---------------------------------------------------------------------------
# read_engine.tcl   Traceback engine read for the equivalence check
# ---------------------------------------------------------------------------

# The side (gold or gate) names the environment variable that holds the
# engine's source, so that the same check runs on a patched copy.
set side [lindex $::argv 0]
set variable EQUIV_[string toupper $side]_ENGINE
if {![info exists ::env($variable)]} {
  error "read_engine.tcl: $variable is not set"
}
set engine $::env($variable)
if {![file exists $engine]} {
  error "read_engine.tcl: $engine does not exist"
}

# Kit cells and the survivor macro as black boxes
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
yosys read_liberty -lib $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
yosys read_liberty -lib $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

yosys read_slang --top cys_traceback_engine rtl/cys_pkg.sv rtl/cys_clock_gate.sv rtl/cys_sram_1p.sv $engine
yosys prep -top cys_traceback_engine
yosys flatten
yosys hierarchy -top cys_traceback_engine -purge_lib
yosys opt_clean
