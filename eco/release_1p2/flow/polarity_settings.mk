# ---------------------------------------------------------------------------
# polarity_settings.mk   Settings of the output polarity ECO
# ---------------------------------------------------------------------------

# Distances in um from a new pin to the nearest free slot of the tree that
# it joins; beyond the tap reach the pins share a new buffer, and beyond the
# clock reach the new registers get a leaf buffer of their own.
export POLARITY_TAP_REACH    = 200
export POLARITY_CLOCK_REACH  = 60

# New cells whose worst setup slack lies above this (ns) keep their
# smallest drive
export POLARITY_SIZING_SLACK = 0.5
