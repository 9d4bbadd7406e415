import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import handoff_readback

# run as: python3 scripts/handoff_check.py HANDOFF_FOLDER FINAL_FOLDER WORK_FOLDER
handoff = Path(sys.argv[1])
final = Path(sys.argv[2])
work = Path(sys.argv[3])
work.mkdir(parents=True, exist_ok=True)
scripts = Path(__file__).resolve().parent
limits = tomllib.loads((scripts.parent / "signoff/mendoza_ace.limits.toml").read_text())

views = {
    "netlist": "mendoza_ace.v",
    "lef": "mendoza_ace.lef",
    "gds": "mendoza_ace.gds",
    "slow late": "mendoza_ace_slow_1p08V_125C_late.lib",
    "slow early": "mendoza_ace_slow_1p08V_125C_early.lib",
    "fast late": "mendoza_ace_fast_1p32V_m40C_late.lib",
    "fast early": "mendoza_ace_fast_1p32V_m40C_early.lib",
    "spef slow": "mendoza_ace_slow.spef",
    "spef fast": "mendoza_ace_fast.spef",
    "sdc func": "mendoza_ace_func.sdc",
    "sdc shift": "mendoza_ace_shift.sdc",
    "pin order": "mendoza_ace_pin_order.txt",
    "manifest": "manifest.txt",
}
supplies = {"VDD": "POWER", "VSS": "GROUND"}
interface_edges = [("fe_", "west"), ("clk", "west"), ("rst_n", "west"), ("ahb_", "north"), ("hclk", "north"),
                   ("scan_", "east")]
results = []


class CheckError(Exception):
    pass


def check(name, function):
    try:
        detail = function()
        results.append(("PASS", name, detail))
    except CheckError as error:
        results.append(("FAIL", name, str(error)))
    except Exception as error:
        results.append(("FAIL", name, f"could not run: {type(error).__name__}: {error}"))
    print(f"{results[-1][0]} {name}: {results[-1][2]}", flush=True)


def need(condition, message):
    if not condition:
        raise CheckError(message)


def listing(names, count=6):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def run(command, log, environment=None, dump=None):
    if dump is not None:
        dump.unlink(missing_ok=True)
    with open(work / log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=600,
                                env={**os.environ, "TMPDIR": "/tmp", **(environment or {})}).returncode
    need(status == 0, f"{command[0]} exited with {status}, see {work / log}")


def tcl_words(line):
    return [braced if braced else bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]


def bits_to_ports(pins):
    """Group bit names into ports: name -> (direction, width), failing on gaps or mixed directions."""
    ports = {}
    for name, direction in pins.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        ports.setdefault(base, []).append((index, direction))
    grouped = {}
    for base, bits in ports.items():
        directions = {direction for _, direction in bits}
        need(len(directions) == 1, f"{base} mixes directions {sorted(directions)}")
        indices = sorted(index for index, _ in bits if index is not None)
        if indices:
            need(indices == list(range(len(indices))), f"{base} has bits {indices[0]} to {indices[-1]} with gaps")
        grouped[base] = (directions.pop(), len(indices) if indices else 1)
    return grouped


# liberty reading
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text):
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        need(match is not None, f"unparsed Liberty text at offset {position}: {text[position:position + 30]!r}")
        token = match.group(0)
        position = match.end()
        if token.strip() and not token.startswith("/*") and token != "\\\n":
            tokens.append(token[1:-1] if token.startswith('"') else token)
    return tokens


def liberty_group(tokens, position):
    items = []
    while True:
        need(position < len(tokens), "Liberty text ends inside a group")
        name = tokens[position]
        if name == "}":
            return items, position + 1
        position += 1
        if tokens[position] == ":":
            items.append(("attribute", name, tokens[position + 1]))
            position += 2
            if tokens[position] == ";":
                position += 1
        elif tokens[position] == "(":
            end = tokens.index(")", position)
            arguments = [token for token in tokens[position + 1:end] if token != ","]
            position = end + 1
            if tokens[position] == "{":
                children, position = liberty_group(tokens, position + 1)
                items.append(("group", name, arguments, children))
            else:
                if tokens[position] == ";":
                    position += 1
                items.append(("complex", name, arguments))
        else:
            raise CheckError(f"unparsed Liberty statement {name} {tokens[position]}")


def groups(items, kind):
    return [item for item in items if item[0] == "group" and item[1] == kind]


def attribute(items, name):
    found = [item[2] for item in items if item[0] == "attribute" and item[1] == name]
    return found[0] if found else None


def numbers(items, name):
    found = [item[2] for item in items if item[0] == "complex" and item[1] == name]
    need(len(found) == 1, f"table without a single {name}")
    return [float(value) for value in ",".join(found[0]).replace(" ", "").split(",") if value]


def liberty_cell(path, view):
    tokens = liberty_tokens(path.read_text())
    items, position = liberty_group(tokens + ["}"], 0)
    need(position == len(tokens) + 1, "text after the library group")
    libraries = groups(items, "library")
    need(len(libraries) == 1, f"{len(libraries)} library groups")
    library = libraries[0][3]
    need(["1", "pF"] == [item[2] for item in library if item[0] == "complex" and item[1] == "capacitive_load_unit"][0],
         "capacitive load unit is not 1 pF")
    need(attribute(library, "time_unit") == "1ns", "time unit is not 1 ns")
    cells = [cell for cell in groups(library, "cell") if cell[2] == ["mendoza_ace"]]
    need(len(cells) == 1, "no single cell mendoza_ace")
    pins = {}
    for pin in groups(cells[0][3], "pin"):
        pins[pin[2][0]] = pin[3]
    for bus in groups(cells[0][3], "bus"):
        for pin in groups(bus[3], "pin"):
            pins[pin[2][0]] = pin[3]
            buses[view][pin[2][0]] = bus[3]
    library_items[view] = library
    cell_items[view] = cells[0][3]
    return pins


# netlist ports, as the module header declares them
def netlist_ports():
    ports = {}
    modules = 0
    with open(handoff / views["netlist"]) as netlist:
        for line in netlist:
            if line.startswith("module "):
                modules += 1
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if match:
                width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
                for name in match.group(4).split(","):
                    ports[name.strip()] = (match.group(1), width)
            elif re.match(r"\s*(wire|sg13g2_|RM_IHPSG13|assign)", line):
                break
    need(modules == 1 and ports, f"{modules} modules and {len(ports)} ports in the netlist header")
    return ports


def compare_ports(reference, other, view):
    missing = set(reference) - set(other)
    extra = set(other) - set(reference) - set(supplies)
    wrong = {name for name in set(reference) & set(other) if reference[name] != other[name]}
    problems = []
    if missing:
        problems.append(f"missing in the {view}: {listing(missing)}")
    if extra:
        problems.append(f"not in the netlist: {listing(extra)}")
    for name in sorted(wrong)[:6]:
        problems.append(f"{name} is {other[name][0]} [{other[name][1]}] in the {view}, "
                        f"{reference[name][0]} [{reference[name][1]}] in the netlist")
    need(not problems, "; ".join(problems))
    bits = sum(width for _, width in reference.values())
    return f"{len(reference)} ports ({bits} bits) match in name, direction and width"


# files and manifest
def check_files():
    missing = [name for name in views.values() if not (handoff / name).is_file() or (handoff / name).stat().st_size == 0]
    need(not missing, f"missing or empty in {handoff}: {', '.join(missing)}")
    return f"{len(views)} files in {handoff}"


def check_manifest():
    listed = {}
    for line in (handoff / views["manifest"]).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[1].isdigit() and re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            listed[fields[0]] = (int(fields[1]), fields[2])
    expected = set(views.values()) - {views["manifest"]}
    need(set(listed) == expected, f"manifest lists {listing(set(listed) ^ expected)} wrongly")
    import hashlib
    stale = []
    for name, (size, digest) in listed.items():
        hasher = hashlib.sha256()
        with open(handoff / name, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
        if hasher.hexdigest() != digest or (handoff / name).stat().st_size != size:
            stale.append(name)
    need(not stale, f"size or sha256 differs for {listing(stale)}")
    header = [line for line in (handoff / views["manifest"]).read_text().splitlines()
              if line.startswith(("run ", "commit ", "tree "))]
    return f"{len(listed)} files match, " + ", ".join(header)


# tool readers
tool_ports = {}
lef = {}


SUPPLY_WORDS = re.compile(r"\b(VDD|VSS|pg_pin|pg_type|voltage_map|voltage_name|related_power_pin|related_ground_pin|"
                          r"primary_power|primary_ground)\b")


def supply_warnings(log):
    lines = [line.strip() for line in (work / log).read_text(errors="replace").splitlines()
             if re.search(r"warning|error", line, re.I) and SUPPLY_WORDS.search(line)]
    need(not lines, f"{len(lines)} warnings on the supply groups in {work / log}: {lines[:1]}")
    return "no warning on the supply groups"


def read_sta(view):
    label = view.replace(" ", "_")
    dump = work / f"sta_{label}.txt"
    run(["sta", "-no_init", "-no_splash", "-exit", str(scripts / "handoff_liberty.tcl")], f"sta_{label}.log",
        {"LIBERTY": str(handoff / views[view]), "DUMP": str(dump)}, dump)
    quiet = supply_warnings(f"sta_{label}.log")
    pins = {}
    for line in dump.read_text().splitlines():
        name, direction = tcl_words(line)
        pins[name] = direction
    bits = {name: direction for name, direction in pins.items() if "[" in name or not any(
        other.startswith(name + "[") for other in pins)}
    tool_ports[(view, "sta")] = bits_to_ports(bits)
    return f"{views[view]} read, {len(tool_ports[(view, 'sta')])} ports, {quiet}"


def read_yosys(view):
    label = view.replace(" ", "_")
    dump = work / f"yosys_{label}.json"
    run(["yosys", "-q", "-p", f"read_liberty -lib {handoff / views[view]}; write_json {dump}"], f"yosys_{label}.log",
        dump=dump)
    quiet = supply_warnings(f"yosys_{label}.log")
    module = json.loads(dump.read_text())["modules"]["mendoza_ace"]
    tool_ports[(view, "yosys")] = {name: (port["direction"], len(port["bits"]))
                                   for name, port in module["ports"].items()}
    return f"{views[view]} read, {len(tool_ports[(view, 'yosys')])} ports, {quiet}"


def read_lef():
    dump = work / "lef.txt"
    run(["openroad", "-exit", "-no_init", "-threads", "4", str(scripts / "handoff_lef.tcl")], "openroad_lef.log",
        {"LEF": str(handoff / views["lef"]), "DUMP": str(dump)}, dump)
    lef["pins"] = {}
    lef["obstructions"] = []
    for line in dump.read_text().splitlines():
        words = tcl_words(line)
        if words[0] == "size":
            lef["size"] = (float(words[1]), float(words[2]))
        elif words[0] == "pin":
            pin = lef["pins"].setdefault(words[1], {"direction": words[2], "use": words[3], "shapes": []})
            pin["shapes"].append((words[4], *map(float, words[5:9])))
        elif words[0] == "obstruction":
            lef["obstructions"].append((words[1], *map(float, words[2:6])))
        else:
            raise CheckError(f"unparsed line in {dump}: {line}")
    need("size" in lef and lef["pins"], "no size or no pins in the abstract")
    warnings = [line.strip() for line in (work / "openroad_lef.log").read_text().splitlines() if "WARNING" in line]
    need(not warnings, f"{len(warnings)} warnings reading the abstract: {warnings[:1]}")
    return f"{views['lef']} read with the technology LEF without a warning, {len(lef['pins'])} pins"


def check_lef_ports():
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    pins = {name: directions[pin["direction"]] for name, pin in lef["pins"].items() if name not in supplies}
    return compare_ports(netlist, bits_to_ports(pins), "LEF")


# geometry
def check_size():
    text = (final / "mendoza_ace.def").open().read(20000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    need(units and die, "no UNITS or DIEAREA in the DEF header")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    width, height = lef["size"]
    need(abs(width - (x1 - x0)) < 0.001 and abs(height - (y1 - y0)) < 0.001,
         f"LEF SIZE {width} x {height} um, die {x1 - x0} x {y1 - y0} um")
    area = width * height
    limit = [goal["max"] for goal in limits["goal"] if goal["figure"] == "die_area_um2"]
    need(limit and area <= limit[0] + 0.01, f"LEF area {area:.0f} um2 above the die area limit {limit}")
    return f"LEF SIZE {width:.2f} x {height:.2f} um equals the die, {area:.0f} um2 within the limit of {limit[0]:.0f}"


def check_edges():
    width, height = lef["size"]
    rows = {}
    for line in (handoff / views["pin order"]).read_text().splitlines():
        if line.startswith("#") or line.startswith("edge "):
            continue
        fields = line.split()
        need(len(fields) == 6, f"unparsed pin order line: {line}")
        rows[fields[2]] = (fields[0], fields[3], float(fields[4]), float(fields[5]))
    signals = {name for name in lef["pins"] if name not in supplies}
    need(signals == set(rows), f"pin order and LEF differ in {listing(signals ^ set(rows))}")
    wrong = []
    for name, (edge, layer, x, y) in rows.items():
        sides = [side for prefix, side in interface_edges if name.startswith(prefix)]
        on_edge = {"west": lambda s: s[1] <= 0.0005, "east": lambda s: s[3] >= width - 0.0005,
                   "south": lambda s: s[2] <= 0.0005, "north": lambda s: s[4] >= height - 0.0005}[edge]
        shapes = lef["pins"][name]["shapes"]
        fits = [shape for shape in shapes if on_edge(shape) and shape[0] == layer
                and shape[1] - 0.0005 <= x <= shape[3] + 0.0005 and shape[2] - 0.0005 <= y <= shape[4] + 0.0005]
        if not fits:
            wrong.append(f"{name} not on {layer} at the {edge} edge at {x}, {y}")
        elif sides[:1] != [edge]:
            wrong.append(f"{name} on the {edge} edge, the interface puts it {sides[:1]}")
    need(not wrong, f"{len(wrong)} pins: " + "; ".join(wrong[:6]))
    counts = {edge: sum(1 for row in rows.values() if row[0] == edge) for edge in ("west", "north", "east", "south")}
    return f"{len(rows)} pins on the edge, layer and place of the pin order " + \
        ", ".join(f"{edge} {count}" for edge, count in counts.items())


def check_supplies():
    problems = []
    for name, use in supplies.items():
        pin = lef["pins"].get(name)
        if pin is None:
            problems.append(f"{name} missing in the LEF")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if pin["use"] != use or layers != {"TopMetal1"}:
            problems.append(f"{name} is {pin['use']} on {sorted(layers)}")
    need(not problems, "; ".join(problems))
    straps = {name: len(lef["pins"][name]["shapes"]) for name in supplies}
    return ", ".join(f"{name} {use} on TopMetal1 ({straps[name]} straps)" for name, use in supplies.items())


def check_liberty_supplies(view):
    conditions = re.search(r"_(\d+)p(\d+)V_", views[view])
    need(conditions, f"no supply voltage in the name {views[view]}")
    volts = float(f"{conditions.group(1)}.{conditions.group(2)}")
    expected = {"VDD": volts, "VSS": 0.0}
    maps = {}
    for item in library_items[view]:
        if item[0] == "complex" and item[1] == "voltage_map":
            need(len(item[2]) == 2 and item[2][0] not in maps, f"voltage_map {item[2]} is not a single name and value")
            maps[item[2][0]] = float(item[2][1])
    problems = []
    if maps != expected:
        problems.append(f"voltage maps {maps}, {expected} expected")
    nominal = attribute(library_items[view], "nom_voltage")
    if nominal is None or float(nominal) != volts:
        problems.append(f"nom_voltage {nominal}, {volts:g} expected")
    kinds = {"VDD": "primary_power", "VSS": "primary_ground"}
    power = {group[2][0]: group[3] for group in groups(cell_items[view], "pg_pin")}
    for name, kind in kinds.items():
        if name in liberty[view]:
            problems.append(f"{name} is a signal pin")
        if name not in power:
            problems.append(f"no pg_pin {name}")
        elif attribute(power[name], "pg_type") != kind or attribute(power[name], "voltage_name") != name:
            problems.append(f"pg_pin {name} is {attribute(power[name], 'pg_type')} on "
                            f"{attribute(power[name], 'voltage_name')}")
    if set(power) - set(kinds):
        problems.append(f"other pg_pins {listing(set(power) - set(kinds))}")
    unrelated = []
    for name, items in liberty[view].items():
        if name in kinds:
            continue
        bus = buses[view].get(name, [])
        power_pin = attribute(items, "related_power_pin") or attribute(bus, "related_power_pin")
        ground_pin = attribute(items, "related_ground_pin") or attribute(bus, "related_ground_pin")
        if (power_pin, ground_pin) != ("VDD", "VSS"):
            unrelated.append(name)
    if unrelated:
        problems.append(f"{len(unrelated)} signal pins not related to VDD and VSS: {listing(unrelated)}")
    need(not problems, "; ".join(problems))
    return (f"VDD primary_power at {volts:g} V, VSS primary_ground at 0 V, "
            f"{len(liberty[view])} signal pins related to both")


# obstructions
def area_of_union(rects, width, height):
    """Area of the union of rectangles, and the bounding box of what they leave open in the outline."""
    edges = sorted({0, width} | {x for rect in rects for x in (rect[0], rect[2]) if 0 <= x <= width})
    covered = 0
    open_box = None
    for left, right in zip(edges, edges[1:]):
        spans = sorted((y0, y1) for x0, y0, x1, y1 in rects if x0 <= left and x1 >= right)
        bottom = 0
        for y0, y1 in spans + [(height, height)]:
            y0, y1 = max(y0, 0), min(y1, height)
            if y0 > bottom:
                gap = (left, bottom, right, y0)
                open_box = gap if open_box is None else (min(open_box[0], gap[0]), min(open_box[1], gap[1]),
                                                         max(open_box[2], gap[2]), max(open_box[3], gap[3]))
            if y1 > bottom:
                covered += (right - left) * (y1 - max(y0, bottom))
                bottom = y1
    return covered, open_box


def nanometres(shape):
    return tuple(round(value * 1000) for value in shape[1:5])


def check_cover(layer):
    width, height = (round(value * 1000) for value in lef["size"])
    obstructions = [nanometres(shape) for shape in lef["obstructions"] if shape[0] == layer]
    pins = [nanometres(shape) for pin in lef["pins"].values() for shape in pin["shapes"] if shape[0] == layer]
    outside = [box for box in obstructions if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height]
    need(not outside, f"{len(outside)} obstructions reach outside the outline")
    covered, open_box = area_of_union(obstructions + pins, width, height)
    share = 100.0 * covered / (width * height)
    if open_box is not None:
        x0, y0, x1, y1 = (value / 1000 for value in open_box)
        raise CheckError(f"{share:.4f}% of the outline covered by {len(obstructions)} obstructions and {len(pins)} "
                         f"pin shapes, {(width * height - covered) / 1e6:.1f} um2 open within "
                         f"{x0:g} {y0:g} {x1:g} {y1:g}")
    return f"{share:.4f}% of the outline covered by {len(obstructions)} obstructions and {len(pins)} pin shapes"


def check_pin_access():
    width, height = lef["size"]
    buried = []
    inside = []
    for name, pin in lef["pins"].items():
        for shape in pin["shapes"]:
            for block in lef["obstructions"]:
                if block[0] == shape[0] and min(shape[3], block[3]) - max(shape[1], block[1]) > 0.0005 \
                        and min(shape[4], block[4]) - max(shape[2], block[2]) > 0.0005:
                    buried.append(name)
                    break
        if name not in supplies and not any(shape[1] <= 0.0005 or shape[2] <= 0.0005 or shape[3] >= width - 0.0005
                                            or shape[4] >= height - 0.0005 for shape in pin["shapes"]):
            inside.append(name)
    problems = []
    if buried:
        problems.append(f"{len(set(buried))} pins under an obstruction on their own layer: {listing(set(buried))}")
    if inside:
        problems.append(f"{len(inside)} signal pins off the outline: {listing(inside)}")
    need(not problems, "; ".join(problems))
    return (f"{len(lef['pins'])} pins clear of obstructions on their own layers, "
            f"{len(lef['pins']) - len(supplies)} signal pins on the outline")


def check_top_metal():
    used = {shape[0] for pin in lef["pins"].values() for shape in pin["shapes"]}
    used |= {shape[0] for shape in lef["obstructions"]}
    need("TopMetal2" not in used and "TopMetal2" not in (handoff / views["lef"]).read_text(),
         "the abstract uses TopMetal2")
    return f"layers used: {', '.join(sorted(used))}"


# block timing and view timing at the link's driver and load
# The block is timed from its final database, its parasitics and the hand-off constraints in sessions of its own,
# and each view in a wrapper whose ports meet its pins. Both give every port's worst path in full, which is
# read back here into the figures that a view states: setup and hold requirements against the clock pin, and
# clock-to-output times and slews from it.
tolerance = 0.010
corners = ("slow", "fast")
kit_libraries = {"slow": ["sg13g2_stdcell_slow_1p08V_125C.lib", "RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"],
                 "fast": ["sg13g2_stdcell_fast_1p32V_m40C.lib", "RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib"]}
NUMBER = r"-?\d+\.\d+"
REPORT_LINE = re.compile(rf"^\s*(?:({NUMBER})\s+)?(?:({NUMBER})\s+)?({NUMBER})\s+(?:([v^])\s+)?(\S.*?)\s*$")
block = {}
view_figures = {}
link = {}
loads = {}
sdc_delays = {}


def sections(dump):
    """Split a dump into its marked sections: (words of the marker line, text below it)."""
    found = []
    for line in dump.read_text().splitlines():
        words = tcl_words(line) if re.match(r"(slew|load|delay|clock|latency|port|path) ", line) else None
        if words and words[0] in ("slew", "load", "delay", "clock", "port"):
            found.append((words, ""))
        elif words and words[0] in ("latency", "path"):
            found.append((words, []))
        elif found and isinstance(found[-1][1], list):
            found[-1][1].append(line)
        elif line.strip():
            raise CheckError(f"unparsed line in {dump}: {line}")
    return [(words, "\n".join(text) if isinstance(text, list) else text) for words, text in found]


def report_points(text):
    """The launch and capture points of one report_checks path, each as (slew, delay, time, edge, description)."""
    if re.search(r"^No paths found\.", text, re.M):
        return None
    parts = [[]]
    started = False
    for line in text.splitlines():
        if re.match(r"^-+$", line.strip()):
            started = True
            continue
        match = REPORT_LINE.match(line) if started else None
        if not match:
            continue
        values = [float(value) for value in match.groups()[:3] if value is not None]
        slew, delay, time = ([None] * (3 - len(values)) + values)
        description = match.group(5)
        if description in ("data arrival time", "data required time"):
            parts[-1].append((slew, delay, time, None, description))
            if len(parts) == 2 and description == "data required time":
                break
            parts.append([])
            continue
        parts[-1].append((slew, delay, time, match.group(4), description))
    need(len(parts) >= 2 and parts[0] and parts[1], "a path report without launch and capture")
    return parts[0], parts[1]


def path_figure(text, port, direction, side, clock):
    """(kind, value in ns, slew at an output) of one port's worst path, counted from the pins."""
    points = report_points(text)
    if points is None:
        return None
    launch, capture = points
    # rst_n is bounded by a maximum delay against no clock edge, and the views carry no arc for it
    if re.search(r"^Path Group: path delay$", text, re.M) and any(point[4] == "max_delay" for point in capture):
        return None
    edges = [point[4] for point in launch + capture if point[4].startswith("clock ") and point[4].endswith(" edge)")]
    need(len(edges) == 2 and all(edge == f"clock {clock} (rise edge)" for edge in edges),
         f"{port} {side} path is not timed from and to rising edges of {clock}: {edges}")
    arrival = launch[-1][2]
    if direction == "input":
        start = [point for point in launch if point[4] == f"{port} (in)"]
        clock_path = [point for point in capture if point[3]]
        checks = [re.fullmatch(r"library (setup|hold|recovery|removal) time", point[4]) for point in capture]
        checks = [(match.group(1), point[1]) for match, point in zip(checks, capture) if match]
        need(len(start) == 1 and len(clock_path) >= 2 and clock_path[0][4].endswith(" (in)") and len(checks) == 1,
             f"{port} {side} path report without its port, clock path or check")
        data = arrival - start[0][2]
        tree = clock_path[-1][2] - clock_path[0][2]
        kind, margin = checks[0]
        value = data - margin - tree if side == "max" else tree + margin - data
        return kind, value, None
    clock_path = [point for point in launch if point[3] and point[4].endswith(" (in)")]
    end = [point for point in launch if point[4] == f"{port} (out)"]
    need(clock_path and len(end) == 1 and any(point[4] == "output external delay" for point in capture),
         f"{port} {side} path report without its clock pin or output delay")
    return ("clock-to-output", arrival - clock_path[0][2], end[0][0])


def read_path_dump(dump, ports):
    figures = {}
    for words, text in sections(dump):
        if words[0] != "path":
            continue
        name, rf, side = words[1:4]
        direction, clock = ports[name]
        figure = path_figure(text, name, direction, side, clock)
        if figure is not None:
            figures[(name, rf, side)] = figure
    return figures


def block_timing(corner):
    final_libraries = [str(Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib" / kit_libraries[corner][0]),
                       str(final.parent / "kit" / kit_libraries[corner][1])]
    common = {"CORNER": corner, "LIBERTY": " ".join(final_libraries), "ODB": str(final / "mendoza_ace.odb"),
              "SPEF": str(handoff / views[f"spef {corner}"]), "SDC": str(handoff / views["sdc func"])}
    openroad = ["openroad", "-exit", "-no_init", "-threads", "4", str(scripts / "handoff_block_timing.tcl")]
    link_dump = work / f"block_link_{corner}.txt"
    run(openroad, f"block_link_{corner}.log", {**common, "BLOCK_STEP": "link", "DUMP": str(link_dump)}, link_dump)
    paths_dump = work / f"block_paths_{corner}.txt"
    run(openroad, f"block_paths_{corner}.log", {**common, "BLOCK_STEP": "paths", "LINK": str(link_dump),
                                                "DUMP": str(paths_dump)}, paths_dump)
    link[corner] = {}
    sdc_delays[corner] = {}
    for words, _ in sections(link_dump):
        if words[0] == "slew":
            link[corner][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "load":
            loads.setdefault(corner, {})[words[1]] = float(words[2])
        elif words[0] == "delay":
            need((words[1], words[3]) not in sdc_delays[corner], f"{words[1]} has two {words[3]} delays")
            sdc_delays[corner][(words[1], words[3])] = (words[2], float(words[4]) + 0.0, words[5])
    ports = {}
    clocks = {}
    latencies = {}
    for words, text in sections(paths_dump):
        if words[0] == "port":
            ports[words[1]] = (words[2], words[3])
        elif words[0] == "clock":
            clocks[words[1]] = (words[2], float(words[3]))
        elif words[0] == "latency":
            for rf in ("rise", "fall"):
                found = re.search(rf"^{rf} -> {rf}\n(?:.*\n)*?\s*({NUMBER})\s+({NUMBER}) latency$", text, re.M)
                need(found, f"no {rf} latency of {words[1]} in {paths_dump}")
                latencies[(words[1], rf)] = (float(found.group(1)), float(found.group(2)))
    need(ports and clocks, f"no ports or clocks in {paths_dump}")
    figures = read_path_dump(paths_dump, ports)
    block[corner] = {"ports": ports, "clocks": clocks, "latencies": latencies, "figures": figures}
    timed = {name for name, _, _ in figures}
    return (f"{len(timed)} of {len(ports)} ports with port delays timed at {corner}, link slews of "
            f"{len(link[corner])} inputs, clocks " + ", ".join(f"{name} {period:g} ns" for name, (_, period)
                                                               in sorted(clocks.items())))


def bits(name):
    width = netlist[name][1]
    return [f"{name}[{index}]" for index in range(width)] if width > 1 else [name]


def view_timing(view):
    corner = view.split()[0]
    need(corner in block, f"no block timing at the {corner} corner")
    label = view.replace(" ", "_")
    clocks = block[corner]["clocks"]

    # wrapper of the ports that the view has whole
    names = sorted(name for name in netlist if all(bit in liberty[view] for bit in bits(name)))
    wrapper = work / f"view_{label}.v"
    lines = [f"module mendoza_ace_link ({', '.join(names)});"]
    for name in names:
        direction, width = netlist[name]
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    lines.append(f"  mendoza_ace u_macro ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    wrapper.write_text("\n".join(lines) + "\n")

    # the link's clocks, slews, load and zero port delays
    present = {bit for name in names for bit in bits(name)}
    ports = {name: clocking for name, clocking in block[corner]["ports"].items() if name in present}
    constraints = work / f"view_{label}.sdc"
    lines = [f"create_clock -name {name} -period {period} [get_ports {{{port}}}]"
             for name, (port, period) in clocks.items()]
    # With an ideal clock OpenSTA takes the view's registers as the clock's sinks and moves the pin ahead by the
    # clock tree delay. Propagated, the clock reaches the pin as it reaches it at the chip after its tree.
    lines.append("set_propagated_clock [all_clocks]")
    for name, (rise, fall) in sorted(link[corner].items()):
        if name in present:
            lines.append(f"set_input_transition -rise {rise} [get_ports {{{name}}}]")
            lines.append(f"set_input_transition -fall {fall} [get_ports {{{name}}}]")
    for name, (direction, clock) in sorted(ports.items()):
        lines.append(f"set_{direction}_delay 0 -clock {clock} [get_ports {{{name}}}]")
        if direction == "output":
            lines.append(f"set_load {loads[corner][name]} [get_ports {{{name}}}]")
    constraints.write_text("\n".join(lines) + "\n")
    listing_file = work / f"view_{label}_ports.txt"
    listing_file.write_text("".join(f"{{{name}}} {direction}\n" for name, (direction, _) in sorted(ports.items())))

    dump = work / f"view_{label}.txt"
    run(["sta", "-no_init", "-no_splash", "-exit", str(scripts / "handoff_view_timing.tcl")], f"view_{label}.log",
        {"LIBERTY": str(handoff / views[view]), "WRAPPER": str(wrapper), "SDC": str(constraints),
         "PORTS": str(listing_file), "DUMP": str(dump)}, dump)
    warnings = [line for line in (work / f"view_{label}.log").read_text().splitlines()
                if re.search(r"warning|error", line, re.I)]
    need(not warnings, f"{len(warnings)} warnings timing the view: {warnings[:1]}")
    view_figures[view] = read_path_dump(dump, ports)
    return f"{len({name for name, _, _ in view_figures[view]})} ports timed through {views[view]}"


def table_at(group, value):
    values = numbers(group[3], "values")
    if group[2] == ["scalar"]:
        return values[0]
    index = numbers(group[3], "index_1")
    need(len(index) == len(values) and index[0] <= value <= index[-1], f"{value} outside the table's index")
    for step in range(len(index) - 1):
        if index[step] <= value <= index[step + 1]:
            fraction = (value - index[step]) / (index[step + 1] - index[step])
            return values[step] + fraction * (values[step + 1] - values[step])


def insertion(view, clock):
    """The view's earliest and latest clock tree delays at the link's clock slews."""
    corner = view.split()[0]
    port = block[corner]["clocks"][clock][0]
    delays = {}
    for arc in groups(liberty[view][port], "timing"):
        kind = attribute(arc[3], "timing_type")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            for rf, slew in zip(("rise", "fall"), link[corner][port]):
                delays[(kind, rf)] = table_at(groups(arc[3], f"cell_{rf}")[0], slew)
    need(len(delays) == 4, f"no clock tree path arcs on {port}")
    return delays


def arc_name(kind, rf, side):
    edge = {"rise": "rising", "fall": "falling"}[rf]
    if kind == "clock-to-output":
        return f"{'latest' if side == 'max' else 'earliest'} clock-to-output ({edge})"
    return f"{kind} ({edge})"


def check_arcs(view):
    corner, bound = view.split()
    need(corner in block and view in view_figures, f"no block or view timing for the {view} view")
    measured = block[corner]["figures"]
    modelled = view_figures[view]
    problems = []
    compared = 0
    worst = (0.0, "")
    table = [f"{'port':24} {'edge':5} {'side':4} {'kind':16} {'view':>9} {'block':>9}"]
    for key in sorted(set(measured) | set(modelled)):
        name, rf, side = key
        direction = block[corner]["ports"][name][0]
        carried = direction == "input" or side == {"early": "min", "late": "max"}[bound]
        if key not in measured:
            problems.append(f"{name} has a {side} arc ({rf}) that the block does not time")
            continue
        kind, value, slew = measured[key]
        if not carried:
            continue
        if key not in modelled:
            problems.append(f"{name} lacks its {arc_name(kind, rf, side)}")
            continue
        view_kind, view_value, view_slew = modelled[key]
        if view_kind != kind:
            problems.append(f"{name} is a {view_kind} check ({rf}) in the view and a {kind} check in the block")
            continue
        compared += 1
        table.append(f"{name:24} {rf:5} {side:4} {kind:16} {view_value:9.4f} {value:9.4f}")
        for what, ours, theirs in (("", view_value, value), (" slew", view_slew, slew)):
            if ours is None and theirs is None:
                continue
            difference = abs(ours - theirs)
            if difference > abs(worst[0]):
                worst = (difference, f"{name} {arc_name(kind, rf, side)}{what}")
            if difference > tolerance:
                problems.append(f"{name} {arc_name(kind, rf, side)}{what} {ours:.3f} ns in the view, "
                                f"{theirs:.3f} ns in the block")
    for clock, (port, _) in block[corner]["clocks"].items():
        delays = insertion(view, clock)
        for rf in ("rise", "fall"):
            for kind, index in (("min_clock_tree_path", 0), ("max_clock_tree_path", 1)):
                ours = delays[(kind, rf)]
                theirs = block[corner]["latencies"][(clock, rf)][index]
                compared += 1
                if abs(ours - theirs) > abs(worst[0]):
                    worst = (abs(ours - theirs), f"{port} {kind} ({rf})")
                if abs(ours - theirs) > tolerance:
                    problems.append(f"{port} {kind} ({rf}) {ours:.3f} ns in the view, {theirs:.3f} ns in the block")
    (work / f"arcs_{view.replace(' ', '_')}.txt").write_text("\n".join(table) + "\n")
    need(not problems, f"{len(problems)} arcs off by more than {tolerance * 1000:.0f} ps or missing: "
                       + "; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else ""))
    return (f"{compared} arcs and clock tree delays within {tolerance * 1000:.0f} ps of the block's own timing at the "
            f"link's driver and load, worst {worst[0] * 1000:.1f} ps at {worst[1]}")


# minimum port delays of the hand-off constraints, as the timer read them
min_delays = {}


def read_min_delays():
    need(set(sdc_delays) == set(corners), "no port delays from the block timing at both corners")
    delays = sdc_delays["slow"]
    differ = [name for name, side in delays if sdc_delays["fast"].get((name, side)) != delays[(name, side)]]
    need(not differ, f"port delays differ between the corners at {listing(differ)}")
    for (name, side), (direction, value, clock) in delays.items():
        if side == "min":
            min_delays[name] = (direction, value, clock)
    need(min_delays, f"no minimum port delay in {views['sdc func']}")
    values = sorted({value for _, value, _ in min_delays.values()})
    return f"{len(min_delays)} ports with a minimum delay in {views['sdc func']} ({values[0]} to {values[-1]} ns)"


# link budgets with the views, as the chip will time the ports
def clock_limits(name, check="setup"):
    found = [clock for clock in limits["timing"]["clock"] if name in clock["name"] and "func" in clock["modes"]]
    need(len(found) == 1, f"no single functional clock {name} in the limits")
    return found[0]["period_ns"], found[0]["uncertainty_ns"][{"hold": 0, "setup": 1}[check]]


def port_budget(pattern):
    budget = [port for port in limits["timing"]["port"] if port["name"] == [pattern] and "func" in port.get("modes", [])]
    need(len(budget) == 1, f"no functional port budget for {pattern} in the limits")
    return budget[0]


def budget_ports(pattern, view):
    corner = view.split()[0]
    need(view in view_figures, f"no timing of the {view} view")
    names = [name for name in liberty[view] if re.fullmatch(pattern.replace("*", ".*"), name)]
    need(names, f"no pin matches {pattern}")
    ports = block[corner]["ports"]
    untimed = [name for name in names if name not in ports or not any(key[0] == name for key in view_figures[view])]
    outputs = [name for name in untimed if attribute(liberty[view][name], "direction") == "output"]
    need(not outputs, f"outputs without a clock-to-output arc: {listing(outputs)}")
    if pattern == "fe_*":
        need(not untimed, f"inputs without arcs: {listing(untimed)}")
    return [name for name in names if name not in untimed], untimed


def check_port_timing(pattern, corner):
    view = f"{corner} late"
    budget = port_budget(pattern)
    names, untimed = budget_ports(pattern, view)
    worst = {}
    for name in names:
        direction, clock = block[corner]["ports"][name]
        period, uncertainty = clock_limits(clock)
        delays = insertion(view, clock)
        early, late = delays[("min_clock_tree_path", "rise")], delays[("max_clock_tree_path", "rise")]
        figures = [view_figures[view][(name, rf, "max")][1] for rf in ("rise", "fall") if (name, rf, "max")
                   in view_figures[view]]
        # The link budgets count from the mean clock arrival at the block's registers, as the sign-off
        # counts them, so the chip is taken to clock its own registers at the midpoint of the view's earliest
        # and latest clock tree delays, which stands in for the mean that the views do not carry. Taking the
        # earliest delay against a clock-to-output that is already late-derated counts the OCV twice.
        middle = (early + late) / 2
        if direction == "input":
            slack = period - uncertainty - budget["input_ns"][1] - max(figures) - middle
        else:
            slack = period - uncertainty - budget["output_ns"][1] - (max(figures) - middle)
        if direction not in worst or slack < worst[direction][0]:
            worst[direction] = (slack, name, clock, early, late)
    failing = [f"{direction} {slack:+.3f} ns at {name}" for direction, (slack, name, *_) in worst.items() if slack <= 0]
    need(not failing, "negative slack: " + ", ".join(failing))
    parts = [f"worst {direction} slack {slack:+.3f} ns at {name}" for direction, (slack, name, *_) in sorted(worst.items())]
    _, _, clock, early, late = next(iter(worst.values()))
    note = f", {len(untimed)} unread inputs without arcs" if untimed else ""
    return (", ".join(parts) + f" ({views[view]}, budget {budget['input_ns'][1]} ns of {clock_limits(clock)[0]} ns "
            f"on {clock}, insertion {early:.3f} to {late:.3f} ns, counted from {(early + late) / 2:.3f} ns, "
            f"{budget['load_ff']} fF{note})")


def check_port_hold(pattern, corner):
    view = f"{corner} early"
    budget = port_budget(pattern)
    need(min_delays, "no minimum port delays from the hand-off constraints")
    names, untimed = budget_ports(pattern, view)
    worst = {}
    problems = []
    for name in names:
        direction, clock = block[corner]["ports"][name]
        if name not in min_delays or min_delays[name][0] != direction:
            problems.append(f"{name} has no minimum {direction} delay")
            continue
        if min_delays[name][2] != clock:
            problems.append(f"{name} has its minimum delay on {min_delays[name][2]} and its arcs on {clock}")
            continue
        minimum = min_delays[name][1]
        uncertainty = clock_limits(clock, "hold")[1]
        delays = insertion(view, clock)
        early, late = delays[("min_clock_tree_path", "rise")], delays[("max_clock_tree_path", "rise")]
        figures = [view_figures[view][(name, rf, "min")][1] for rf in ("rise", "fall") if (name, rf, "min")
                   in view_figures[view]]
        if not figures:
            problems.append(f"{name} has no hold or earliest clock-to-output arc")
            continue
        # Hold also takes the insertion delay that hurts, which is the smallest for a capture inside and
        # the largest for a launch.
        if direction == "input":
            slack = minimum + early - max(figures) - uncertainty
        else:
            slack = minimum + (min(figures) - late) - uncertainty
        if direction not in worst or slack < worst[direction][0]:
            worst[direction] = (slack, name, clock, early, late)
    need(not problems, f"{len(problems)} ports: " + "; ".join(problems[:6]))
    failing = [f"{direction} {slack:+.3f} ns at {name}" for direction, (slack, name, *_) in worst.items() if slack <= 0]
    need(not failing, "negative hold slack: " + ", ".join(failing))
    parts = [f"worst {direction} hold slack {slack:+.3f} ns at {name}"
             for direction, (slack, name, *_) in sorted(worst.items())]
    _, _, clock, early, late = next(iter(worst.values()))
    minimums = sorted({min_delays[name][1] for name in names if name in min_delays})
    note = f", {len(untimed)} unread inputs without arcs" if untimed else ""
    return (", ".join(parts) + f" ({views[view]}, minimum delay {minimums[0]} to {minimums[-1]} ns on {clock}, hold "
            f"uncertainty {clock_limits(clock, 'hold')[1]} ns, insertion {early:.3f} to {late:.3f} ns, "
            f"{budget['load_ff']} fF{note})")


liberty_views = ("slow late", "slow early", "fast late", "fast early")
check("files", check_files)
check("manifest", check_manifest)
for view in liberty_views:
    check(f"sta reads liberty {view}", lambda view=view: read_sta(view))
    check(f"yosys reads liberty {view}", lambda view=view: read_yosys(view))
check("openroad reads lef", read_lef)

netlist = {}
liberty = {}
library_items = {}
cell_items = {}
buses = {view: {} for view in liberty_views}


def read_views():
    netlist.update(netlist_ports())
    for view in liberty_views:
        liberty[view] = liberty_cell(handoff / views[view], view)
    return f"{len(netlist)} netlist ports, " + ", ".join(f"{len(liberty[view])} {view} Liberty pins"
                                                        for view in liberty_views)


check("netlist and liberty text", read_views)
check("ports lef", check_lef_ports)
for view in liberty_views:
    for tool in ("sta", "yosys"):
        check(f"ports liberty {view} ({tool})",
              lambda view=view, tool=tool: compare_ports(netlist, tool_ports[(view, tool)], f"{view} ({tool}) Liberty"))
check("lef size", check_size)
check("pin edges", check_edges)
check("supply pins lef", check_supplies)
for view in liberty_views:
    check(f"supply pins liberty {view}", lambda view=view: check_liberty_supplies(view))
check("no TopMetal2", check_top_metal)
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
    check(f"abstract cover {layer}", lambda layer=layer: check_cover(layer))
check("pin access", check_pin_access)
for corner in corners:
    check(f"block timing {corner}", lambda corner=corner: block_timing(corner))
for view in liberty_views:
    check(f"view timing {view}", lambda view=view: view_timing(view))
    check(f"arcs {view}", lambda view=view: check_arcs(view))
check("min delays sdc", read_min_delays)
for corner in corners:
    for pattern in ("fe_*", "ahb_*"):
        check(f"port timing {pattern} {corner}", lambda pattern=pattern, corner=corner: check_port_timing(pattern, corner))
        check(f"port hold {pattern} {corner}", lambda pattern=pattern, corner=corner: check_port_hold(pattern, corner))



def readback(function):
    try:
        return function(handoff, final, work / "readback")
    except handoff_readback.ReadbackError as error:
        raise CheckError(str(error)) from None


for name, function in handoff_readback.checks.items():
    check(name, lambda function=function: readback(function))

failed = [name for status, name, _ in results if status == "FAIL"]
if failed:
    print(f"handoff check: FAIL, {len(failed)} of {len(results)} checks failed ({', '.join(failed)})")
    sys.exit(1)
print(f"handoff check: PASS, {len(results)} checks")
