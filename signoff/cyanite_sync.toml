# ---------------------------------------------------------------------------
# cyanite_sync.toml   Sign-off configuration of the block
# ---------------------------------------------------------------------------

include = ["signoff/cyanite_sync.limits.toml", "signoff/cyanite_sync_common.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/cyanite_sync.v"
odb   = "build/flow/final/cyanite_sync.odb"
gds   = "build/flow/final/cyanite_sync.gds"

# The layout replaces release 1.2 at the chip, so its ports, pins, pin order,
# die and core are held to the pins-and-outline DEF of the 1.2 layout
[frozen]
start  = "flow/pins_outline.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is a pin-for-pin drop-in for release 1.2 (layout of commit 8efb829)"

# ---------------------------------------------------------------------------
# Targets of release 1.3
# ---------------------------------------------------------------------------

# Power at the peak workload and window of release 1.2, and clock-pin slew at
# typical 5% under the bar with no dummy load (specification, section Power)
[[goal]]
figure = "power_mw"
max    = 125.0

[[goal]]
figure = "clock_slew_ps"
max    = 142.5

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

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# The spare groups (spare_*) need no entry. Their inputs are tied, their
# outputs are open and they drive no port, so structure, equiv and crossings
# pass them as they stand, and constrained passes with each group's flops
# behind its own clock gate (runs/spares.rst).
