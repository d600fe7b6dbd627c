# ---------------------------------------------------------------------------
# formal.tcl   Miter of a detector module and its 1.4 form
# ---------------------------------------------------------------------------

yosys -import

set name      $::env(EQUIV_MODULE)
set rtl       $::env(EQUIV_RTL)
set reference $::env(EQUIV_REFERENCE)
set packages  [list $rtl/cys_pkg.sv $rtl/cys_coeff_pkg.sv]

set overrides {}
foreach setting $::env(EQUIV_PARAMS) {
  lappend overrides -G $setting
}

# ---------------------------------------------------------------------------
# Both forms
# ---------------------------------------------------------------------------

# The 1.4 form leaves undefined arms in the multiplexers of its if chains,
# where no input leads; they are removed before the miter, and any other
# undefined bit stops the AIG writer.
read_slang {*}$overrides --top reference_detector_$name {*}$packages $reference/cys_detector_$name.sv
hierarchy -top reference_detector_$name
yosys proc
opt_expr -mux_undef
flatten
yosys rename reference_detector_$name gold
design -stash gold

read_slang {*}$overrides --top cys_detector_$name {*}$packages $rtl/cys_detector_$name.sv
hierarchy -top cys_detector_$name
yosys proc
opt_expr -mux_undef
flatten
yosys rename cys_detector_$name gate
design -copy-from gold -as gold gold

# ---------------------------------------------------------------------------
# Miter
# ---------------------------------------------------------------------------

miter -equiv -flatten gold gate miter
hierarchy -top miter
techmap
opt -fast
aigmap
write_aiger -zinit $::env(EQUIV_AIG)
