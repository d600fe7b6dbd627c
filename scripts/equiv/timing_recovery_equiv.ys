# ---------------------------------------------------------------------------
# timing_recovery_equiv.ys   Timing recovery against its release 1.4 form
# ---------------------------------------------------------------------------

# Release 1.4 form
read_slang --top cys_timing_recovery_1p4 cys_pkg.sv cys_timing_recovery_1p4.sv
hierarchy -top cys_timing_recovery_1p4
proc
rename cys_timing_recovery_1p4 gold
async2sync
design -stash gold

# Current form. The slot invariant is assumed here and proved from reset by
# timing_recovery_invariant.sby.
read_slang --top cys_timing_recovery cys_pkg.sv cys_timing_recovery.sv timing_recovery_invariant.sv
hierarchy -top cys_timing_recovery
proc
flatten
rename cys_timing_recovery gate
async2sync
chformal -assert2assume
design -stash gate

# Registers and outputs matched by name, proved by induction
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
opt_clean
equiv_simple -seq 2
equiv_induct -set-assumes -seq 2
equiv_status -assert
