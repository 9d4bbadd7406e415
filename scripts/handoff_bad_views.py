import re
import sys
from pathlib import Path

# run as: python3 scripts/handoff_bad_views.py HANDOFF_FOLDER BAD_FOLDER
good = Path(sys.argv[1]).resolve()
bad = Path(sys.argv[2])
bad.mkdir(parents=True)
for path in good.iterdir():
    if path.name != "manifest.txt":
        (bad / path.name).symlink_to(path)

# fast Liberty without fe_sample_valid
name = "mendoza_ace_fast_1p32V_m40C.lib"
text = (good / name).read_text()
start = text.index('pin("fe_sample_valid")')
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
(bad / name).unlink()
(bad / name).write_text(text[:start] + text[end + 1:])

# abstract with ahb_hsel moved from the north edge to the south edge
name = "mendoza_ace.lef"
text = (good / name).read_text()
block = re.search(r"PIN ahb_hsel\n.*?END ahb_hsel\n", text, re.S).group(0)
rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block)
x0, y0, x1, y1 = map(float, rect.groups())
moved = block.replace(rect.group(0), f"RECT  {x0:g} 0 {x1:g} {y1 - y0:g} ;")
(bad / name).unlink()
(bad / name).write_text(text.replace(block, moved))
print(f"handoff selftest: {bad} without fe_sample_valid in the fast Liberty and with ahb_hsel on the south edge")
