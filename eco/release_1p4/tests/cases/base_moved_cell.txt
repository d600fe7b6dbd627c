# ---------------------------------------------------------------------------
# base_moved_cell.txt   One 1.3 component moved by one site
# ---------------------------------------------------------------------------
# The ctrl[0] flop of the APB register file moves one site (0.48 um) east in
# a copy of the signed-off DEF. Its origin lies in row 32, so the base check
# must name the band of rows 30 to 39 and the whole place list, and nothing
# else, since the GDS stays as it is.

component  u_apb_regs.ctrl\[0\]_reg
from       528000 128520
to         528480 128520
finding    places rows 30-39
finding    places all
