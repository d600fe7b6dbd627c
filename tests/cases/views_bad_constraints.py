# ---------------------------------------------------------------------------
# views_bad_constraints.py   Views folder with a faulty functional SDC
# ---------------------------------------------------------------------------
# Run as: python3 tests/cases/views_bad_constraints.py GOOD_VIEWS BAD_VIEWS

import re
import sys
from pathlib import Path

good, bad = Path(sys.argv[1]), Path(sys.argv[2])
bad.mkdir(parents=True, exist_ok=True)
for path in good.iterdir():
    link = bad / path.name
    if path.suffix in (".lef", ".v", ".spef", ".sdc") and not link.exists():
        link.symlink_to(path.resolve())

# The functional SDC sources a script of the installed tools and gives clk
# a period 0.5 ns longer
name = next(good.glob("*_func.sdc")).name
text = (good / name).read_text()
text, changed = re.subn(r"^(create_clock -name clk -period )(\S+)",
                        lambda match: f"{match[1]}{float(match[2]) + 0.5:.4f}", text, count=1, flags=re.M)
if not changed:
    sys.exit("views_bad_constraints: no clk clock")
(bad / name).unlink(missing_ok=True)
(bad / name).write_text("source /opt/signoff/sdc.tcl\n" + text)
print(f"{name}: sources a sign-off script, clk period 0.5 ns longer")
