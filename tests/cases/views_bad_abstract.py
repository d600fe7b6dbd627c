# ---------------------------------------------------------------------------
# views_bad_abstract.py   Abstract with a moved stripe and a moved pin
# ---------------------------------------------------------------------------
# Run as: python3 tests/cases/views_bad_abstract.py GOOD_LEF BAD_LEF

import re
import sys

good, bad = sys.argv[1], sys.argv[2]
text = open(good).read()
width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text).groups())

# The VDD stripe on the centre tap moves one stripe gap east
tap_x, tap_y = width / 2 - 3.5, height / 2
supply = re.search(r"\n  PIN VDD\n.*?\n  END VDD\n", text, re.S)
moved = None


def shift(match):
    global moved
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    if moved is None and x0 <= tap_x <= x1 and y0 <= tap_y <= y1:
        moved = x0
        return f"RECT  {x0 + 20:.3f} {y0:.3f} {x1 + 20:.3f} {y1:.3f} ;"
    return match[0]


body = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shift, supply[0])
text = text[:supply.start()] + body + text[supply.end():]

# The output valid pin moves from the east edge to the north edge
pin = re.search(r"\n  PIN m_axis_tvalid\n.*?\n  END m_axis_tvalid\n", text, re.S)
north = re.sub(r"RECT\s+\S+ \S+ \S+ \S+ ;", f"RECT  1000.000 {height - 0.72:.3f} 1000.200 {height:.3f} ;", pin[0], count=1)
text = text[:pin.start()] + north + text[pin.end():]

if moved is None:
    sys.exit("views_bad_abstract: no VDD stripe on the centre tap")
open(bad, "w").write(text)
print(f"moved the VDD stripe at x = {moved:.3f} by 20 um and m_axis_tvalid to the north edge")
