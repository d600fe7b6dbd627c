# ---------------------------------------------------------------------------
# views_bad_model.py   Views folder with a faulty slow timing model
# ---------------------------------------------------------------------------
# Run as: python3 tests/cases/views_bad_model.py GOOD_VIEWS BAD_VIEWS

import re
import sys
from pathlib import Path

good, bad = Path(sys.argv[1]), Path(sys.argv[2])
bad.mkdir(parents=True, exist_ok=True)
for path in good.iterdir():
    link = bad / path.name
    if path.suffix in (".lef", ".v", ".lib", ".sdc") and not link.exists():
        link.symlink_to(path.resolve())

# The slow functional model loses m_axis_tvalid and gains 0.5 ns on every
# clock-to-output value of m_axis_tdata[0]
name = next(good.glob("*_func_slow.lib")).name
text = (good / name).read_text()
text, dropped = re.subn(r'\n    pin\("m_axis_tvalid"\) \{.*?\n    \}\n', "\n", text, count=1, flags=re.S)
start = text.index('pin("m_axis_tdata[0]")')
end = text.index("\n    pin(", start)


def later(match):
    values = ",".join(f"{float(value) + 0.5:.5f}" for value in match[1].split(","))
    return f'values("{values}")'


body = re.sub(r'values\("([^"]+)"\)', later, text[start:end])
text = text[:start] + body + text[end:]
if not dropped:
    sys.exit("views_bad_model: no m_axis_tvalid pin")
(bad / name).unlink(missing_ok=True)
(bad / name).write_text(text)
print(f"{name}: dropped m_axis_tvalid, m_axis_tdata[0] 0.5 ns later")
