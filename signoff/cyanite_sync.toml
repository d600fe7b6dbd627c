# ---------------------------------------------------------------------------
# cyanite_sync.toml   Function of the 140 MHz grade
# ---------------------------------------------------------------------------

# The sources of record at the core clock of releases 1.1 to 1.4 (7.142 ns):
# lock, design, bench, mutants and coverage. The layouts of that grade are
# rebuilt and signed off from the commits that released them (README,
# section Releases); main builds the 150 MHz grade's layout alone.
include = ["signoff/cyanite_sync.limits.toml", "signoff/cyanite_sync_common.toml"]
design  = "design_140.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

# One SDC serves both modes and reads SIGNOFF_MODE; the grade's file before
# it sets the core clock, and the shift mode adds the crossings of its
# bypassed resets
[[mode]]
name = "func"
sdc  = ["constraints/grade_140.sdc", "constraints/cyanite_sync.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade_140.sdc", "constraints/cyanite_sync.sdc", "constraints/shift_resets.sdc"]

# ---------------------------------------------------------------------------
# Faults of this project
# ---------------------------------------------------------------------------

# The plan's first reset bridge dropped s_axis_tready asynchronously on a core
# reset; the bench must see it.
[[fault]]
patch = "tests/faults/async_ready.patch"
fails = "bench"

# Output data polarity: inverting at the output FIFO's read side, and
# applying one channel's INVERT bit to another channel's words
[[fault]]
patch = "tests/faults/polarity_at_output.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/polarity_wrong_channel.patch"
fails = "bench"

# Bus error reporting: BUS_ERROR cleared by any FLAGS write, and a write to
# MBIST_STATUS answered without an error
[[fault]]
patch = "tests/faults/bus_error_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mbist_status_error.patch"
fails = "bench"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# The spare groups (spare_*) need no entry. Their inputs are tied, their
# outputs are open and they drive no port, so structure, equiv and crossings
# pass them as they stand, and constrained passes with each group's flops
# behind its own clock gate (runs/spares.rst).
