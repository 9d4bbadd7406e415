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


def group_end(text, start):
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return end + 1


def spoil(name, text):
    (bad / name).unlink()
    (bad / name).write_text(text)


# fast Liberty without fe_sample_valid, and with the hold arc of fe_sample[5] 1 ns longer
name = "mendoza_ace_fast_1p32V_m40C.lib"
text = (good / name).read_text()
start = text.index('pin("fe_sample_valid")')
text = text[:start] + text[group_end(text, start):]
start = text.index('pin("fe_sample[5]")')
end = group_end(text, start)
hold = r"timing\(\) \{\s*related_pin : \"clk\";\s*timing_type : hold_rising;.*?\n      \}\n"
arc = re.search(hold, text[start:end], re.S)
longer = re.sub(r'values\("([-0-9.]+)"\)', lambda value: f'values("{float(value.group(1)) + 1.0:.5f}")', arc.group(0))
text = text[:start] + text[start:end].replace(arc.group(0), longer) + text[end:]
spoil(name, text)

# slow Liberty with VDD given as a signal input
name = "mendoza_ace_slow_1p08V_125C.lib"
text = (good / name).read_text()
power = re.search(r'( *)pg_pin\("VDD"\) \{.*?\n\1\}\n', text, re.S)
pad = power.group(1)
signal = f'{pad}pin("VDD") {{\n{pad}  direction : input;\n{pad}  capacitance : 0.0000;\n{pad}}}\n'
spoil(name, text.replace(power.group(0), signal))

# abstract with ahb_hsel moved from the north edge to the south edge, and with the old obstructions that
# started 10.71 um above the south edge and lay over the pins
name = "mendoza_ace.lef"
text = (good / name).read_text()
block = re.search(r"PIN ahb_hsel\n.*?END ahb_hsel\n", text, re.S).group(0)
rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block)
x0, y0, x1, y1 = map(float, rect.groups())
moved = block.replace(rect.group(0), f"RECT  {x0:g} 0 {x1:g} {y1 - y0:g} ;")
text = text.replace(block, moved)
width, height = re.search(r"SIZE (\S+) BY (\S+) ;", text).groups()
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
strip = "".join(f"    LAYER {layer} ;\n     RECT  0 10.71 {width} {height} ;\n" for layer in layers)
strip = f"  OBS\n{strip}  END\n"
text = re.sub(r"^  OBS\n.*?^  END\n", lambda match: strip, text, count=1, flags=re.M | re.S)
spoil(name, text)
print(f"handoff selftest: {bad} without fe_sample_valid and with a hold arc of fe_sample[5] 1 ns longer in the fast "
      f"Liberty, with VDD as a signal pin in the slow Liberty, and with ahb_hsel on the south edge and the old "
      f"obstructions in the abstract")
