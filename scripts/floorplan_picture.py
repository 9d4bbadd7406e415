import sys
from collections import deque

import klayout.db as db
import klayout.lay as lay

# run as: $PYTHON_EXE scripts/floorplan_picture.py CELLS.txt PICTURE.png [WIDTH]
cells_file, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

units = [
    ("sample capture, fine delay", ("u_sample_capture", "u_fine_delay_"), 0xe6194b),
    ("modulation removal", ("u_modulation_removal_",), 0xf58231),
    ("correlators, averages", ("u_correlator_",), 0x3cb44b),
    ("phase rotators", ("u_phase_rotator_",), 0x911eb4),
    ("data-aided check", ("u_data_aided",), 0x42d4f4),
    ("segment timer", ("u_segment_timer",), 0xf032e6),
    ("windows", ("u_window_",), 0x4363d8),
    ("estimator", ("u_estimator",), 0x9a6324),
    ("register block", ("u_register_block",), 0xbfef45),
    ("clock tree, resets, other", (), 0xa9a9a9),
]
other = len(units) - 1
clock_tree = ("clkbuf", "clkload", "delaybuf", "clkfar")

# cells, nets and pins
die = core = None
cells = []
memories = []
pins = []
neighbours = {}
with open(cells_file) as text:
    for line in text:
        fields = line.split()
        if fields[0] == "die":
            die = db.DBox(*map(float, fields[1:5]))
        elif fields[0] == "core":
            core = db.DBox(*map(float, fields[1:5]))
        elif fields[0] == "cell":
            cells.append((fields[2], db.DBox(*map(float, fields[3:7]))))
        elif fields[0] == "memory":
            memories.append((fields[2], db.DBox(*map(float, fields[3:7]))))
            cells.append((fields[2], None))
        elif fields[0] == "net":
            members = [int(member) for member in fields[1:]]
            for member in members:
                neighbours.setdefault(member, []).extend(members)
        elif fields[0] == "pin":
            pins.append((fields[1], fields[2], db.DBox(*map(float, fields[3:7]))))
if die is None or not cells:
    sys.exit(f"floorplan picture: no die or no cells in {cells_file}")

# unit of each cell
# Only the registers keep the unit in their names after synthesis. The rest of the logic takes the unit of
# the nearest named cell through nets of up to 16 cells, and the clock tree is kept out of that search.
label = [None] * len(cells)
queue = deque()
for index, (name, _) in enumerate(cells):
    if name.startswith(clock_tree):
        label[index] = other
        continue
    for unit, (_, prefixes, _) in enumerate(units):
        if prefixes and name.startswith(prefixes):
            label[index] = unit
            queue.append(index)
            break
while queue:
    index = queue.popleft()
    for neighbour in neighbours.get(index, ()):
        if label[neighbour] is None:
            label[neighbour] = label[index]
            queue.append(neighbour)

# layout with one layer per unit
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("floorplan")
unit_layers = [layout.layer(100 + unit, 0) for unit in range(len(units))]
for index, (name, box) in enumerate(cells):
    if box is not None:
        top.shapes(unit_layers[label[index] if label[index] is not None else other]).insert(box)
memory_layer = layout.layer(1, 0)
for name, box in memories:
    top.shapes(memory_layer).insert(box)
outline_layer = layout.layer(2, 0)
frame = max(die.width(), die.height()) / 400
for side in (db.DBox(die.left - frame, die.bottom - frame, die.right + frame, die.bottom),
             db.DBox(die.left - frame, die.top, die.right + frame, die.top + frame),
             db.DBox(die.left - frame, die.bottom, die.left, die.top),
             db.DBox(die.right, die.bottom, die.right + frame, die.top)):
    top.shapes(outline_layer).insert(side)

# pins drawn outside the outline, long enough to be seen
pin_layer = layout.layer(3, 0)
stub = max(die.width(), die.height()) / 80
half = max(die.width(), die.height()) / 800
for name, kind, box in pins:
    if box.left <= die.left:
        shape = db.DBox(die.left - frame - stub, box.center().y - half, die.left - frame, box.center().y + half)
    elif box.right >= die.right:
        shape = db.DBox(die.right + frame, box.center().y - half, die.right + frame + stub, box.center().y + half)
    elif box.top >= die.top:
        shape = db.DBox(box.center().x - half, die.top + frame, box.center().x + half, die.top + frame + stub)
    elif box.bottom <= die.bottom:
        shape = db.DBox(box.center().x - half, die.bottom - frame - stub, box.center().x + half, die.bottom - frame)
    else:
        # supply straps are pins inside the outline and are left out, like the routing
        continue
    top.shapes(pin_layer).insert(shape)

# legend east of the die
text_layer = layout.layer(4, 0)
generator = db.TextGenerator.default_generator()
line = die.height() / 14
swatch = line * 0.6
left = die.right + 2 * stub
entries = [(text, unit_layers[unit]) for unit, (text, _, _) in enumerate(units)]
entries += [("SRAM", memory_layer), ("pins", pin_layer)]
for row, (text, layer) in enumerate(entries):
    bottom = die.top - (row + 1) * line
    top.shapes(layer).insert(db.DBox(left, bottom, left + swatch, bottom + swatch))
    region = generator.text(text, layout.dbu, swatch)
    region.move(db.DVector(left + 1.5 * swatch, bottom).to_itype(layout.dbu))
    top.shapes(text_layer).insert(region)
title = generator.text(f"mendoza_ace, die {die.width():.2f} x {die.height():.2f} um", layout.dbu, swatch)
title.move(db.DVector(die.left, die.bottom - frame - stub - 1.6 * swatch).to_itype(layout.dbu))
top.shapes(text_layer).insert(title)

# picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
colours = {memory_layer: 0xd0d0d0, outline_layer: 0x000000, pin_layer: 0x000000, text_layer: 0x000000}
colours.update({layer: units[unit][2] for unit, layer in enumerate(unit_layers)})
for layer, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = 0x606060 if layer == memory_layer else colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
extent = top.dbbox()
height = int(width * extent.height() / extent.width())
view.resize(width, height)
view.zoom_box(extent.enlarged(extent.width() / 100, extent.width() / 100))
view.save_image(picture, width, height)
counts = [sum(1 for value in label if value == unit) for unit in range(len(units))]
print(f"floorplan picture: {picture}, {width} x {height} pixels, " +
      ", ".join(f"{units[unit][0]} {counts[unit]}" for unit in range(len(units))))
