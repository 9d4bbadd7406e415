import re
import sys
from pathlib import Path

import handoff_readback

# run as: python3 scripts/handoff_bad_views.py HANDOFF_FOLDER BAD_FOLDER RELEASE_1_1_FAST_LIBERTY
good = Path(sys.argv[1]).resolve()
bad = Path(sys.argv[2])
old_fast = Path(sys.argv[3])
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


# early fast Liberty without fe_sample_valid, with the hold arc of fe_sample[5] 1 ns longer, and with the
# clock-to-output arcs of ahb_hrdata from the fast view of release 1.1, which came from the latest path
name = "mendoza_ace_fast_1p32V_m40C_early.lib"
text = (good / name).read_text()
start = text.index('pin("fe_sample_valid")')
text = text[:start] + text[group_end(text, start):]
start = text.index('pin("fe_sample[5]")')
pin = text[start:group_end(text, start)]
hold = re.search(r"timing\(\) \{\s*related_pin : \"clk\";\s*timing_type : hold_rising;", pin)
arc = pin[hold.start():group_end(pin, hold.start())]
longer = re.sub(r"values\((.*?)\);", lambda values: re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group(0)) + 1.0:.5f}",
                                                         values.group(0)), arc, flags=re.S)
text = text.replace(pin, pin.replace(arc, longer))
released = old_fast.read_text()
output_arc = r"timing\(\) \{\s*related_pin : \"hclk\";\s*timing_type : rising_edge;"
copied = 0
for bit in range(32):
    pin = f'pin("ahb_hrdata[{bit}]")'
    old_start = released.index(pin)
    old_pin = released[old_start:group_end(released, old_start)]
    old_arc = re.search(output_arc, old_pin)
    start = text.index(pin)
    new_pin = text[start:group_end(text, start)]
    new_arc = re.search(output_arc, new_pin)
    replaced = new_pin.replace(new_pin[new_arc.start():group_end(new_pin, new_arc.start())],
                               old_pin[old_arc.start():group_end(old_pin, old_arc.start())])
    text = text.replace(new_pin, replaced)
    copied += 1
templates = "".join(f"  {match.group(0)}\n" for match in re.finditer(r"lu_table_template\(template_\d+\) \{[^}]*\}",
                                                                     released))
first = text.index("  lu_table_template(")
text = text[:first] + templates + text[first:]
spoil(name, text)

# late slow Liberty with VDD given as a signal input
name = "mendoza_ace_slow_1p08V_125C_late.lib"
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
print(f"handoff selftest: {bad} without fe_sample_valid, with a hold arc of fe_sample[5] 1 ns longer and with the "
      f"release 1.1 clock-to-output arcs of {copied} ahb_hrdata bits in the early fast Liberty, with VDD as a signal "
      f"pin in the late slow Liberty, and with ahb_hsel on the south edge and the old obstructions in the abstract")
print(f"handoff selftest: {bad} also with {handoff_readback.spoil(bad)}")
