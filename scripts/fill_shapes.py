import sys
import time
import pya

# klayout -b -r scripts/fill_shapes.py -rd gds=IN.gds -rd top=NAME -rd sram=MACRO -rd layer=LAYER -rd out=DIR
#     [-rd def=IN.def -rd nets=NETS.txt]
# LAYER is one metal layer, or Activ for Activ and GatPoly. Writes DIR/LAYER.gds (its fill, flat in a top cell of
# the design's name), DIR/LAYER.txt (metal fill as boxes in nanometres, for the database) and DIR/LAYER.density.
# The wires that the DEF gives for the nets listed in NETS.txt are kept clear of metal fill on every layer.

FILL = 22
NOFILL = 23
# the kit's least space between filler shapes of one layer, by GDS layer
FILL_SPACE = {1: 0.42, 5: 0.8, 8: 0.42, 10: 0.42, 30: 0.42, 50: 0.42, 67: 0.42, 126: 3.0}
SRAM_LAYERS = {8, 10, 30, 50}
MANUFACTURING_GRID = 5

# fill passes by layer
# Each pass places tiles of width x height at pitch_x by pitch_y, from a fixed origin or from each free polygon's
# corner. A later pass fills what the earlier ones left, keeping margin from their tiles. Metal1 follows the
# 3.78 um rows, so that one tile of 2.1 um sits between the rails of a filler row. On the other layers the long
# side of a tile runs along the routing direction, and narrow tiles follow the wide ones into the gaps between
# wires. Metal2 and Metal3 reach the kit's 35% only with the fill 0.42 um from the wires, the kit's least space;
# Metal4 and Metal5 keep 1.0 um. The first pass's 2.6 um pitch leaves open areas near 69% on those layers, below
# the 75% that a window may hold.
DENSE_VERTICAL = [
    (2.0, 5.0, 2.6, 5.6, None, None, 0.42),
    (1.0, 5.0, 1.42, 5.42, None, None, 0.42),
    (1.0, 2.0, 1.42, 2.42, None, None, 0.42),
    (1.0, 1.0, 1.42, 1.42, None, None, 0.42)]
DENSE_HORIZONTAL = [
    (5.0, 2.0, 5.6, 2.6, None, None, 0.42),
    (5.0, 1.0, 5.42, 1.42, None, None, 0.42),
    (2.0, 1.0, 2.42, 1.42, None, None, 0.42),
    (1.0, 1.0, 1.42, 1.42, None, None, 0.42)]
LAYERS = [
    {"name": "Metal1", "layer": 8, "space": 0.6, "edge": 1.0, "passes": [
        (5.0, 2.1, 6.0, 3.78, 0.0, 12.16, 0.6),
        (2.0, 2.1, 2.6, 3.78, 0.0, 12.16, 0.6),
        (1.0, 2.1, 1.6, 3.78, 0.0, 12.16, 0.6),
        (5.0, 2.0, 6.2, 3.2, 0.0, 0.0, 1.2)]},
    {"name": "Metal2", "layer": 10, "space": 0.42, "edge": 1.0, "passes": DENSE_VERTICAL},
    {"name": "Metal3", "layer": 30, "space": 0.42, "edge": 1.0, "passes": DENSE_HORIZONTAL},
    {"name": "Metal4", "layer": 50, "space": 1.0, "edge": 1.0, "passes": DENSE_VERTICAL},
    {"name": "Metal5", "layer": 67, "space": 1.0, "edge": 1.0, "passes": DENSE_HORIZONTAL},
    {"name": "TopMetal1", "layer": 126, "space": 3.05, "edge": 3.05, "passes": [
        (5.0, 10.0, 8.05, 13.05, 0.0, 0.0, 3.05)]},
]

# critical nets
# Nets on a path that misses its margin with the fill tied to ground (runs/fill.rst) keep 2 um to the fill on every
# metal layer, so that neither the fill beside them nor the fill above and below adds to their load.
CRITICAL_KEEPOUT = 2.0
HALF_WIDTHS = {"Metal1": 0.08, "Metal2": 0.1, "Metal3": 0.1, "Metal4": 0.1, "Metal5": 0.1, "TopMetal1": 0.82}

# Activ and GatPoly
# Both go only where no cell or SRAM lies. GatPoly tiles are placed first on a sparse grid and Activ fills the
# rest 1.1 um from them, so that no GatPoly filler crosses Activ filler.
DEVICE_KEEPOUT = 1.1
GATPOLY_PASSES = [(5.0, 1.4, 20.0, 10.0, 0.0, 0.0, 1.1)]
ACTIV_PASSES = [
    (4.5, 4.5, 5.0, 5.0, None, None, 0.5),
    (2.0, 2.0, 2.5, 2.5, None, None, 0.5),
    (1.0, 1.0, 1.5, 1.5, None, None, 0.5)]
ACTIV_KEEPOUTS = [((1, 0), 0.42), ((5, 0), 1.1), ((6, 0), 1.1), ((31, 0), 1.0), ((32, 0), 1.0), ((26, 0), 1.0),
                  ((1, NOFILL), 0.0)]
GATPOLY_KEEPOUTS = [((1, 0), 1.1), ((5, 0), 1.1), ((6, 0), 1.1), ((14, 0), 1.1), ((7, 21), 1.1), ((28, 0), 1.1),
                    ((31, 0), 1.1), ((32, 0), 1.1), ((26, 0), 1.1), ((5, NOFILL), 0.0)]

layer_name = layer
layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"fill: no cell {top} in {gds}")
dbu = layout.dbu


def nm(value):
    return int(round(value / dbu))


# Region.insert of a shape iterator leaves a region that merge() does not merge, so areas would count overlaps.
# With a region given, only shapes that overlap it are read.
def shapes_of(layer, datatype, within=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    if within is None:
        return pya.Region(pya.RecursiveShapeIterator(layout, top_cell, index)).merged()
    return pya.Region(pya.RecursiveShapeIterator(layout, top_cell, index, within, True)).merged()


def area_of(region):
    return region.merged().area() * dbu * dbu


# outline
outline_index = layout.find_layer(189, 4)
if outline_index is None or top_cell.shapes(outline_index).is_empty():
    sys.exit("fill: no die area (189/4) in the top cell")
die = pya.Region(top_cell.shapes(outline_index)).bbox()
die_area = die.area() * dbu * dbu

# cells and SRAMs
cells = pya.Region()
srams = pya.Region()
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name.endswith("_DEF_FILL"):
        continue
    cells.insert(instance.bbox())
    if name == sram:
        srams.insert(instance.bbox())
cells.merge()
srams.merge()
if srams.count() != 4:
    sys.exit(f"fill: {srams.count()} SRAM outlines found, 4 expected")

fill_layout = pya.Layout()
fill_layout.dbu = dbu
fill_top = fill_layout.create_cell(top)


# A pass without an origin lets the tiles of each free polygon start at its own corner, which is on the
# manufacturing grid like every shape that bounds it; the tiles are checked below.
def origin(x, y):
    return None if x is None else pya.Point(nm(x), nm(y))


def fill_passes(region, layer, passes):
    remaining = region
    tile_index = fill_layout.layer(layer, FILL)
    for width, height, pitch_x, pitch_y, origin_x, origin_y, margin in passes:
        for value in (width, height, pitch_x, pitch_y, origin_x or 0.0, origin_y or 0.0):
            if nm(value) % MANUFACTURING_GRID != 0:
                sys.exit(f"fill: {value} um is off the manufacturing grid")
        tile = fill_layout.create_cell(f"tile_{layer}_{nm(width)}_{nm(height)}")
        box = pya.Box(0, 0, nm(width), nm(height))
        tile.shapes(tile_index).insert(box)
        left = pya.Region()
        fill_top.fill_region(remaining, tile.cell_index(), box, pya.Vector(nm(pitch_x), 0),
                             pya.Vector(0, nm(pitch_y)), origin(origin_x, origin_y), left,
                             pya.Vector(nm(margin), nm(margin)), None)
        remaining = left
    fill_top.flatten(True)
    placed = pya.Region(fill_top.shapes(tile_index))
    for polygon in placed.each():
        box = polygon.bbox()
        if not polygon.is_box() or any(value % MANUFACTURING_GRID for value in (box.left, box.bottom, box.right, box.top)):
            sys.exit(f"fill: tile {box} on {layer}/{FILL} is not a box on the manufacturing grid")
    return drop_close(placed, layer, tile_index)


def box_distance(a, b):
    dx = max(0, b.left - a.right, a.left - b.right)
    dy = max(0, b.bottom - a.top, a.bottom - b.top)
    return (dx * dx + dy * dy) ** 0.5


# Tiles of neighbouring free polygons lie on separate grids and can come closer than the filler space, corner to
# corner too. Of each such pair the tile nearer the top right goes; the check is repeated until no pair is left.
def drop_close(placed, layer, tile_index):
    space = nm(FILL_SPACE[layer])
    boxes = [polygon.bbox() for polygon in placed.each()]
    # tiles that touch, at a corner too, are one polygon after a merge with minimum coherence
    if pya.Region(boxes).merged(True, 0).count() != len(boxes):
        sys.exit(f"fill: tiles on {layer}/{FILL} touch or overlap")
    dropped = set()
    for _ in range(10):
        region = pya.Region([box for box in boxes if (box.left, box.bottom) not in dropped])
        pairs = region.space_check(space, False, pya.Metrics.Euclidian, None, None, None)
        if pairs.is_empty():
            break
        near = sorted((polygon.bbox() for polygon in region.interacting(pairs.polygons(1)).each()),
                      key=lambda box: (box.left, box.bottom))
        for index, first in enumerate(near):
            if (first.left, first.bottom) in dropped:
                continue
            for second in near[index + 1:]:
                if (second.left, second.bottom) not in dropped and box_distance(first, second) < space:
                    dropped.add((second.left, second.bottom))
    else:
        sys.exit(f"fill: tiles on {layer}/{FILL} closer than {FILL_SPACE[layer]} um after ten rounds")
    kept = [box for box in boxes if (box.left, box.bottom) not in dropped]
    fill_top.shapes(tile_index).clear()
    for box in kept:
        fill_top.shapes(tile_index).insert(box)
    print(f"fill: {len(dropped)} of {len(boxes)} tiles on {layer}/{FILL} dropped for the {FILL_SPACE[layer]} um space",
          flush=True)
    return pya.Region(kept)


# densities over the die, as the kit's deck counts them: drawing and filler datatypes only
# Activ and GatPoly are not read inside the cells, so only their fill is given.
def density_line(name, drawn, placed, free):
    line = f"{name:10s} fill {100 * area_of(placed) / die_area:6.2f} %  "
    if drawn is not None:
        line += f"drawn {100 * area_of(drawn) / die_area:6.2f} %  total {100 * area_of(drawn + placed) / die_area:6.2f} %  "
    if drawn is not None:
        line += windows(drawn + placed)
    return line + f"free {100 * area_of(free) / die_area:6.2f} %  tiles {placed.count()}"


# least and most coverage in 800 um windows stepped by 400 um, the last ones flush with the top and right edges
def windows(region):
    region = region.merged()
    size = nm(800.0)
    step = nm(400.0)
    lefts = list(range(die.left, die.right - size + 1, step)) + [die.right - size]
    bottoms = list(range(die.bottom, die.top - size + 1, step)) + [die.top - size]
    ratios = []
    for left in lefts:
        for bottom in bottoms:
            window = pya.Box(left, bottom, left + size, bottom + size)
            ratios.append((region & pya.Region(window)).area() / window.area())
    return f"windows {100 * min(ratios):5.1f} to {100 * max(ratios):5.1f} %  "


def critical_wires():
    wires = pya.Region()
    if "nets" not in globals():
        return wires
    with open(nets) as handle:
        names = {line.strip().replace("\\", "") for line in handle if line.strip()}
    found = set()
    current = None
    with open(globals()["def"]) as handle:
        for line in handle:
            if line.startswith("NETS "):
                current = ""
                continue
            if line.startswith("END NETS"):
                break
            if current is None:
                continue
            words = line.split()
            if words and words[0] == "-":
                current = words[1].replace("\\", "")
                continue
            if current not in names or "ROUTED" not in words and "NEW" not in words:
                continue
            found.add(current)
            layer_word = words[words.index("ROUTED" if "ROUTED" in words else "NEW") + 1]
            half = nm(HALF_WIDTHS.get(layer_word, 0.1))
            points = []
            index = 0
            while index < len(words):
                if words[index] == "RECT":
                    break
                if words[index] == "(":
                    end = words.index(")", index)
                    x, y = words[index + 1:index + 3]
                    points.append((points[-1][0] if x == "*" else int(x), points[-1][1] if y == "*" else int(y)))
                    index = end
                index += 1
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                wires.insert(pya.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    missing = names - found
    if missing:
        sys.exit(f"fill: {len(missing)} listed nets have no routed wire in the DEF, such as {sorted(missing)[0]}")
    print(f"fill: {len(found)} critical nets kept {CRITICAL_KEEPOUT} um from the fill", flush=True)
    return wires.merged()


report = []
metal_boxes = []
critical = critical_wires() if layer_name != "Activ" else pya.Region()

# metal layers
start = time.time()
for spec in LAYERS:
    if spec["name"] != layer_name:
        continue
    layer = spec["layer"]
    drawn = shapes_of(layer, 0) + shapes_of(layer, 2)
    drawn.merge()
    blocked = drawn.sized(nm(spec["space"])) + shapes_of(layer, NOFILL)
    if layer in SRAM_LAYERS:
        blocked += srams.sized(nm(spec["space"]))
    blocked += critical.sized(nm(CRITICAL_KEEPOUT))
    inner = pya.Region(die.enlarged(-nm(spec["edge"]), -nm(spec["edge"])))
    free = inner - blocked
    placed = fill_passes(free, layer, spec["passes"])
    report.append(density_line(spec["name"], shapes_of(layer, 0), placed, free))
    for box in placed.each():
        bbox = box.bbox()
        metal_boxes.append(f"{spec['name']} {bbox.left} {bbox.bottom} {bbox.right} {bbox.top}")
    print(f"fill: {report[-1]}, {time.time() - start:.0f} s", flush=True)

# Activ and GatPoly
if layer_name == "Activ":
    inner = pya.Region(die.enlarged(-nm(1.0), -nm(1.0)))
    device_free = inner - cells.sized(nm(DEVICE_KEEPOUT))
    # Device shapes inside the cells are covered by their outlines, so only those that reach the free area are read.
    reach = device_free.sized(nm(DEVICE_KEEPOUT))
    gatpoly_blocked = pya.Region()
    for (layer, datatype), space in GATPOLY_KEEPOUTS:
        gatpoly_blocked += shapes_of(layer, datatype, reach).sized(nm(space))
    gatpoly = fill_passes(device_free - gatpoly_blocked, 5, GATPOLY_PASSES)
    activ_blocked = gatpoly.sized(nm(1.1))
    for (layer, datatype), space in ACTIV_KEEPOUTS:
        activ_blocked += shapes_of(layer, datatype, reach).sized(nm(space))
    activ = fill_passes(device_free - activ_blocked, 1, ACTIV_PASSES)
    for name, layer, placed in (("GatPoly", 5, gatpoly), ("Activ", 1, activ)):
        report.append(density_line(name, None, placed, device_free))
        print(f"fill: {report[-1]}, {time.time() - start:.0f} s", flush=True)

for cell in list(fill_layout.each_cell()):
    if cell.cell_index() != fill_top.cell_index():
        fill_layout.delete_cell(cell.cell_index())
if not report:
    sys.exit(f"fill: no layer {layer_name}")
fill_layout.write(f"{out}/{layer_name}.gds")
with open(f"{out}/{layer_name}.txt", "w") as handle:
    handle.write("".join(line + "\n" for line in metal_boxes))
with open(f"{out}/{layer_name}.density", "w") as handle:
    handle.write(f"die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, {die_area:.0f} um2\n")
    handle.write("\n".join(report) + "\n")
