# ---------------------------------------------------------------------------
# cyanite_sync.toml   Sign-off configuration of the block
# ---------------------------------------------------------------------------

include = "signoff/cyanite_sync.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/cyanite_sync.v"
odb   = "build/flow/final/cyanite_sync.odb"
gds   = "build/flow/final/cyanite_sync.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

# One SDC serves both modes; it reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc  = ["constraints/cyanite_sync.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cyanite_sync.sdc"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after placement; the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The chip's TopMetal2 straps feed each rail at five taps on the east-west
# centerline, x = (2i+1)W/10, with VDD just west and VSS just east of each
# point (build/flow/grid/taps.rpt prints them for the present outline).
[power]
sources.VDD = [["TopMetal1",  201.700, 684.180], ["TopMetal1",  612.100, 684.180],
               ["TopMetal1", 1022.500, 684.180], ["TopMetal1", 1432.900, 684.180],
               ["TopMetal1", 1843.300, 684.180]]
sources.VSS = [["TopMetal1",  208.700, 684.180], ["TopMetal1",  619.100, 684.180],
               ["TopMetal1", 1029.500, 684.180], ["TopMetal1", 1439.900, 684.180],
               ["TopMetal1", 1850.300, 684.180]]

# ---------------------------------------------------------------------------
# Faults of this project
# ---------------------------------------------------------------------------

# The plan's first reset bridge dropped s_axis_tready asynchronously on a core
# reset; the bench must see it.
[[fault]]
patch = "tests/faults/async_ready.patch"
fails = "bench"
