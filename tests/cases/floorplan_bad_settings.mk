# ---------------------------------------------------------------------------
# floorplan_bad_settings.mk   Flow settings that miss the floorplan targets
# ---------------------------------------------------------------------------

# Read after flow/settings.mk, so these values win
export UTILIZATION       = 0.60
export MAX_ROUTING_LAYER = TopMetal2
export SCAN_CHAINS       = clk clk clk clk clk clk clk pclk
