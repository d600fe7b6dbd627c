# ---------------------------------------------------------------------------
# cyanite_sync_150.toml   Sign-off configuration of the 150 MHz grade
# ---------------------------------------------------------------------------

# Release 1.5: the 1.4 function with the core clock at 6.666 ns, built by the
# flow of this checkout
include = ["signoff/cyanite_sync_150.limits.toml", "signoff/cyanite_sync_common.toml"]
design  = "design_150.json"

[files]
synth = "build/flow/synth/cyanite_sync.v"
odb   = "build/flow/final/cyanite_sync.odb"
gds   = "build/flow/final/cyanite_sync.gds"

# The grade replaces release 1.4 at the chip, so its ports, pins, pin order,
# die and core are held to the pins-and-outline DEF of releases 1.2 to 1.4;
# every mask is new
[frozen]
start  = "flow/pins_outline.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 150 MHz grade is a pin-for-pin drop-in for release 1.4 (outline and pins of releases 1.2 to 1.4)"

# ---------------------------------------------------------------------------
# Targets of the grade
# ---------------------------------------------------------------------------

# Power at the peak workload: release 1.4's 123.35 mW scaled to 150 MHz and
# 3% for the clock's sizing; clock-pin slew at typical as in release 1.3
# (specification, section The 150 MHz grade)
[[goal]]
figure = "power_mw"
max    = 136.0

[[goal]]
figure = "clock_slew_ps"
max    = 142.5

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

# One SDC serves both modes and reads SIGNOFF_MODE; the grade's file before
# it sets the core clock, and the shift mode adds the crossings of its
# bypassed resets
[[mode]]
name = "func"
sdc  = ["constraints/grade_150.sdc", "constraints/cyanite_sync.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade_150.sdc", "constraints/cyanite_sync.sdc", "constraints/shift_resets.sdc"]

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
