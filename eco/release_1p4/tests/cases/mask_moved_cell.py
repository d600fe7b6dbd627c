# ---------------------------------------------------------------------------
# mask_moved_cell.py   1.3 GDS with one flop moved by one site
# ---------------------------------------------------------------------------
# Run as: $PYTHON_EXE tests/cases/mask_moved_cell.py GOOD_GDS BAD_GDS

import sys

import klayout.db as db

# ctrl[0] flop of the APB register file, one site east
CELL  = "sg13g2_sdfrbpq_1"
AT    = db.Trans(0, False, 528000, 128520)
STEP  = 480

good, bad = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(good)
top = layout.top_cell()

found = [inst for inst in top.each_inst()
         if inst.cell.name == CELL and not inst.is_complex() and inst.trans == AT]
if len(found) != 1:
    sys.exit(f"{len(found)} instances of {CELL} at {AT}, not one")

found[0].transform(db.Trans(STEP, 0))
layout.write(bad)
print(f"moved {CELL} from {AT} by {STEP / 1000:.2f} um east into {bad}")
