# ---------------------------------------------------------------------------
# metal_anchors_skipped.txt   Pins never used to anchor a new branch
# ---------------------------------------------------------------------------
# The router's access to these pins leaves a spacing error against a held
# neighbour, so a branch that must join their net starts at another of its
# pins. Found in the trial edit of release 1.4 (runs/trial_1p4.rst).
_40687_ A    Metal2 spacing to the via of _12045_ on the B pin beside it
