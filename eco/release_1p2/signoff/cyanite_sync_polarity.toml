# ---------------------------------------------------------------------------
# cyanite_sync_polarity.toml   Sign-off configuration of the polarity ECO
# ---------------------------------------------------------------------------

include = ["signoff/cyanite_sync_polarity.limits.toml", "signoff/cyanite_sync_common.toml"]
design  = "eco/design.json"

# The ECO layout and the patched RTL's netlist, which equivalence compares it
# with
[files]
synth = "build/polarity/synth/cyanite_sync.v"
odb   = "build/polarity/final/cyanite_sync.odb"
gds   = "build/polarity/final/cyanite_sync.gds"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

[frozen]
start  = "build/flow/final/cyanite_sync.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 is a functional ECO on the release 1.1 layout"

# ---------------------------------------------------------------------------
# Faults of the ECO
# ---------------------------------------------------------------------------

# Both are planted in the patched copy of the sources that make builds
[[fault]]
patch = "tests/faults/polarity_at_output.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/polarity_wrong_channel.patch"
fails = "bench"

# ---------------------------------------------------------------------------
# Targets of the ECO
# ---------------------------------------------------------------------------

# Set from the trial run of the edit (specification, section Polarity ECO)
[[goal]]
figure = "cells_added"
max    = 120

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 600
