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
