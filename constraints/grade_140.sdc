# ---------------------------------------------------------------------------
# grade_140.sdc   Core clock period of the 140 MHz grade, releases 1.1 to 1.4
# ---------------------------------------------------------------------------

# Read before cyanite_sync.sdc, which takes the core clock's functional
# period from here (specification, section Clocks)
set ::clk_period_ns 7.142
