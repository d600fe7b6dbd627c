# ---------------------------------------------------------------------------
# grade_150.sdc   Core clock period of the 150 MHz grade, release 1.5
# ---------------------------------------------------------------------------

# Read before cyanite_sync.sdc, which takes the core clock's functional
# period from here (specification, section Clocks)
set ::clk_period_ns 6.666
