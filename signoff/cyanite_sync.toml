# ---------------------------------------------------------------------------
# cyanite_sync.toml   Sign-off configuration of the block
# ---------------------------------------------------------------------------

include = ["signoff/cyanite_sync.limits.toml", "signoff/cyanite_sync_common.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/cyanite_sync.v"
odb   = "build/flow/final/cyanite_sync.odb"
gds   = "build/flow/final/cyanite_sync.gds"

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
