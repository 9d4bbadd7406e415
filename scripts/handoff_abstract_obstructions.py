import re
import sys
from pathlib import Path

# run as: python3 scripts/handoff_abstract_obstructions.py WRITTEN_LEF ABSTRACT_LEF
written = Path(sys.argv[1])
abstract = Path(sys.argv[2])
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
scale = 1000


def fail(message):
    sys.exit(f"views: {written}: {message}")


def dbu(value):
    return round(float(value) * scale)


def um(value):
    return f"{value / scale:.3f}".rstrip("0").rstrip(".")


text = written.read_text()
size = re.findall(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
if len(size) != 1:
    fail("no single SIZE")
width, height = map(dbu, size[0])

# pin shapes by layer
shapes = {layer: [] for layer in layers}
pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S)
for name, body in pins:
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer is not None:
            x0, y0, x1, y1 = map(dbu, words[1:5])
            if not (0 <= x0 < x1 <= width and 0 <= y0 < y1 <= height):
                fail(f"pin {name} has a shape outside the outline")
            if layer in shapes:
                shapes[layer].append((x0, y0, x1, y1))
        else:
            fail(f"pin {name} has a statement the abstract cannot carry over: {line.strip()}")
if not pins:
    fail("no pins")

obstruction = re.findall(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
if len(obstruction) != 1:
    fail(f"{len(obstruction)} OBS sections")


def uncovered(rects):
    """Rectangles that tile the outline less the given shapes, as horizontal bands merged upwards."""
    edges = sorted({0, height} | {y for rect in rects for y in (rect[1], rect[3])})
    bands = []
    for bottom, top in zip(edges, edges[1:]):
        spans = sorted((x0, x1) for x0, y0, x1, y1 in rects if y0 <= bottom and y1 >= top)
        gaps = []
        left = 0
        for x0, x1 in spans:
            if x0 > left:
                gaps.append((left, x0))
            left = max(left, x1)
        if left < width:
            gaps.append((left, width))
        if bands and bands[-1][2] == gaps and bands[-1][1] == bottom:
            bands[-1][1] = top
        else:
            bands.append([bottom, top, gaps])
    return [(x0, bottom, x1, top) for bottom, top, gaps in bands for x0, x1 in gaps]


# whole outline on every layer up to the supply straps, pin shapes apart
lines = ["  OBS"]
counts = []
for layer in layers:
    rects = uncovered(shapes[layer])
    counts.append(f"{layer} {len(rects)}")
    lines.append(f"    LAYER {layer} ;")
    lines.extend(f"     RECT  {um(x0)} {um(y0)} {um(x1)} {um(y1)} ;" for x0, y0, x1, y1 in rects)
lines.append("  END\n")
abstract.write_text(text.replace(obstruction[0], "\n".join(lines)))
print(f"views: {abstract} with obstructions over the outline less the pins ({', '.join(counts)} rectangles)")
