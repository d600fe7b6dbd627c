# ---------------------------------------------------------------------------
# cyanite_sync_metal.toml   Sign-off configuration of the metal-only ECO
# ---------------------------------------------------------------------------

include = ["signoff/cyanite_sync_metal.limits.toml", "signoff/cyanite_sync_common.toml"]
design  = "eco/metal_design.json"

# The ECO layout and the patched RTL's netlist, which equivalence compares it
# with
[files]
synth = "build/metal/synth/cyanite_sync.v"
odb   = "build/metal/final/cyanite_sync.odb"
gds   = "build/metal/final/cyanite_sync.gds"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

# New metal on the 1.3 base: the cells, fill and taps, the pins, the die and
# the layers from Via3 up stay as signed off
[frozen]
start  = "build/flow/final/cyanite_sync.odb"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "release 1.4 is a metal-only ECO on the release 1.3 layout"

# ---------------------------------------------------------------------------
# Faults of the ECO
# ---------------------------------------------------------------------------

# Both are planted in the patched copy of the sources that make builds
[[fault]]
patch = "tests/faults/metal_bus_error_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/metal_mbist_status_error.patch"
fails = "bench"

# ---------------------------------------------------------------------------
# Targets of the ECO
# ---------------------------------------------------------------------------

# No cell is added, removed, resized or moved: only metal and via masks are
# cut again

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The trial edit rewired 101 nets (specification, section Targets of release 1.4)
[[goal]]
figure = "nets_rerouted"
max    = 101
