import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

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
    "slow": "mendoza_ace_slow_1p08V_125C.lib",
    "fast": "mendoza_ace_fast_1p32V_m40C.lib",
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


def table_at(group, load):
    values = numbers(group[3], "values")
    if group[2] == ["scalar"]:
        return values[0]
    index = numbers(group[3], "index_1")
    need(len(index) == len(values) and index[0] <= load <= index[-1], f"load {load} pF outside the table")
    for step in range(len(index) - 1):
        if index[step] <= load <= index[step + 1]:
            fraction = (load - index[step]) / (index[step + 1] - index[step])
            return values[step] + fraction * (values[step + 1] - values[step])


def liberty_cell(path, corner):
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
            buses[corner][pin[2][0]] = bus[3]
    library_items[corner] = library
    cell_items[corner] = cells[0][3]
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


def read_sta(corner):
    dump = work / f"sta_{corner}.txt"
    run(["sta", "-no_init", "-no_splash", "-exit", str(scripts / "handoff_liberty.tcl")], f"sta_{corner}.log",
        {"LIBERTY": str(handoff / views[corner]), "DUMP": str(dump)}, dump)
    quiet = supply_warnings(f"sta_{corner}.log")
    pins = {}
    for line in dump.read_text().splitlines():
        name, direction = tcl_words(line)
        pins[name] = direction
    bits = {name: direction for name, direction in pins.items() if "[" in name or not any(
        other.startswith(name + "[") for other in pins)}
    tool_ports[f"{corner} (sta)"] = bits_to_ports(bits)
    return f"{views[corner]} read, {len(tool_ports[f'{corner} (sta)'])} ports, {quiet}"


def read_yosys(corner):
    dump = work / f"yosys_{corner}.json"
    run(["yosys", "-q", "-p", f"read_liberty -lib {handoff / views[corner]}; write_json {dump}"], f"yosys_{corner}.log", dump=dump)
    quiet = supply_warnings(f"yosys_{corner}.log")
    module = json.loads(dump.read_text())["modules"]["mendoza_ace"]
    tool_ports[f"{corner} (yosys)"] = {name: (port["direction"], len(port["bits"]))
                                       for name, port in module["ports"].items()}
    return f"{views[corner]} read, {len(tool_ports[f'{corner} (yosys)'])} ports, {quiet}"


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


def check_liberty_supplies(corner):
    conditions = re.search(r"_(\d+)p(\d+)V_", views[corner])
    need(conditions, f"no supply voltage in the name {views[corner]}")
    volts = float(f"{conditions.group(1)}.{conditions.group(2)}")
    expected = {"VDD": volts, "VSS": 0.0}
    maps = {}
    for item in library_items[corner]:
        if item[0] == "complex" and item[1] == "voltage_map":
            need(len(item[2]) == 2 and item[2][0] not in maps, f"voltage_map {item[2]} is not a single name and value")
            maps[item[2][0]] = float(item[2][1])
    problems = []
    if maps != expected:
        problems.append(f"voltage maps {maps}, {expected} expected")
    nominal = attribute(library_items[corner], "nom_voltage")
    if nominal is None or float(nominal) != volts:
        problems.append(f"nom_voltage {nominal}, {volts:g} expected")
    kinds = {"VDD": "primary_power", "VSS": "primary_ground"}
    power = {group[2][0]: group[3] for group in groups(cell_items[corner], "pg_pin")}
    for name, kind in kinds.items():
        if name in liberty[corner]:
            problems.append(f"{name} is a signal pin")
        if name not in power:
            problems.append(f"no pg_pin {name}")
        elif attribute(power[name], "pg_type") != kind or attribute(power[name], "voltage_name") != name:
            problems.append(f"pg_pin {name} is {attribute(power[name], 'pg_type')} on "
                            f"{attribute(power[name], 'voltage_name')}")
    if set(power) - set(kinds):
        problems.append(f"other pg_pins {listing(set(power) - set(kinds))}")
    unrelated = []
    for name, items in liberty[corner].items():
        if name in kinds:
            continue
        bus = buses[corner].get(name, [])
        power_pin = attribute(items, "related_power_pin") or attribute(bus, "related_power_pin")
        ground_pin = attribute(items, "related_ground_pin") or attribute(bus, "related_ground_pin")
        if (power_pin, ground_pin) != ("VDD", "VSS"):
            unrelated.append(name)
    if unrelated:
        problems.append(f"{len(unrelated)} signal pins not related to VDD and VSS: {listing(unrelated)}")
    need(not problems, "; ".join(problems))
    return (f"VDD primary_power at {volts:g} V, VSS primary_ground at 0 V, "
            f"{len(liberty[corner])} signal pins related to both")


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


# port timing at the slow corner
def clock_limits(name, check="setup"):
    found = [clock for clock in limits["timing"]["clock"] if name in clock["name"] and "func" in clock["modes"]]
    need(len(found) == 1, f"no single functional clock {name} in the limits")
    return found[0]["period_ns"], found[0]["uncertainty_ns"][{"hold": 0, "setup": 1}[check]]


def insertion(pins, clock):
    delays = {}
    for arc in groups(pins[clock], "timing"):
        kind = attribute(arc[3], "timing_type")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            delays[kind] = table_at(groups(arc[3], "cell_rise")[0], 0.0)
    need(len(delays) == 2, f"no clock tree path arcs on {clock}")
    return delays["min_clock_tree_path"], delays["max_clock_tree_path"]


def check_port_timing(pattern):
    budget = [port for port in limits["timing"]["port"] if port["name"] == [pattern] and "func" in port.get("modes", [])]
    need(len(budget) == 1, f"no functional port budget for {pattern} in the limits")
    budget = budget[0]
    load = budget["load_ff"] / 1000.0
    pins = liberty["slow"]
    worst = {}
    untimed = []
    clocks = set()
    for name, items in pins.items():
        if not re.fullmatch(pattern.replace("*", ".*"), name):
            continue
        direction = attribute(items, "direction")
        arcs = groups(items, "timing")
        kinds = {"input": ("setup_rising",), "output": ("rising_edge",)}[direction]
        arcs = [arc for arc in arcs if attribute(arc[3], "timing_type") in kinds]
        if not arcs:
            untimed.append(name)
            continue
        for arc in arcs:
            clock = attribute(arc[3], "related_pin")
            clocks.add(clock)
            period, uncertainty = clock_limits(clock)
            early, late = insertion(pins, clock)
            # The chip delivers the clock to the macro pin ahead of its own registers by the insertion delay,
            # so the delay that hurts is taken: the largest for a capture inside, the smallest for a launch.
            if direction == "input":
                setup = max(table_at(table, load) for table in groups(arc[3], "rise_constraint") +
                            groups(arc[3], "fall_constraint"))
                slack = period - uncertainty - budget["input_ns"][1] - setup - late
            else:
                delay = max(table_at(table, load) for table in groups(arc[3], "cell_rise") + groups(arc[3], "cell_fall"))
                slack = period - uncertainty - budget["output_ns"][1] - (delay - early)
            if direction not in worst or slack < worst[direction][0]:
                worst[direction] = (slack, name, clock, early, late)
    untimed_outputs = [name for name in untimed if attribute(pins[name], "direction") == "output"]
    need(worst, f"no timed port matches {pattern}")
    need(not untimed_outputs, f"outputs without a clock-to-output arc: {listing(untimed_outputs)}")
    if pattern == "fe_*":
        need(not untimed, f"inputs without a setup arc: {listing(untimed)}")
    failing = [f"{direction} {slack:+.3f} ns at {name}" for direction, (slack, name, *_) in worst.items() if slack <= 0]
    need(not failing, "negative slack: " + ", ".join(failing))
    parts = [f"worst {direction} slack {slack:+.3f} ns at {name}" for direction, (slack, name, *_) in sorted(worst.items())]
    clock = sorted(clocks)[0]
    early, late = insertion(pins, clock)
    note = f", {len(untimed)} unread inputs without arcs" if untimed else ""
    return (", ".join(parts) + f" (budget {budget['input_ns'][1]} ns of {clock_limits(clock)[0]} ns on {clock}, "
            f"insertion {early:.3f} to {late:.3f} ns, {budget['load_ff']} fF{note})")


# minimum port delays of the functional constraints
min_delays = {}


def read_min_delays():
    source = scripts.parent / "sdc/func.sdc"
    ports = work / "sdc_ports.txt"
    with open(ports, "w") as listing_file:
        for name, (direction, width) in netlist.items():
            for bit in ([f"{name}[{index}]" for index in range(width)] if width > 1 else [name]):
                listing_file.write(f"{bit} {direction}\n")
    dump = work / "sdc_delays.txt"
    run(["tclsh", str(scripts / "handoff_min_delays.tcl")], "sdc_delays.log",
        {"SDC": str(source), "PORTS": str(ports), "DUMP": str(dump)}, dump)
    for line in dump.read_text().splitlines():
        kind, bit, clock, bound, value = tcl_words(line)
        if bound == "min":
            need(bit not in min_delays, f"{bit} has more than one minimum delay in {source}")
            min_delays[bit] = (kind, clock, float(value))
    need(min_delays, f"no minimum port delay in {source}")
    values = sorted({value for _, _, value in min_delays.values()})
    return f"{len(min_delays)} ports with a minimum delay in {source.relative_to(scripts.parent)} " \
           f"({values[0]} to {values[-1]} ns)"


def check_port_hold(pattern):
    budget = [port for port in limits["timing"]["port"] if port["name"] == [pattern] and "func" in port.get("modes", [])]
    need(len(budget) == 1, f"no functional port budget for {pattern} in the limits")
    need(min_delays, "no minimum port delays from sdc/func.sdc")
    load = budget[0]["load_ff"] / 1000.0
    pins = liberty["fast"]
    worst = {}
    untimed = []
    problems = []
    clocks = set()
    for name, items in pins.items():
        if not re.fullmatch(pattern.replace("*", ".*"), name):
            continue
        direction = attribute(items, "direction")
        timing = groups(items, "timing")
        kind = {"input": "hold_rising", "output": "rising_edge"}[direction]
        arcs = [arc for arc in timing if attribute(arc[3], "timing_type") == kind]
        if not arcs:
            if timing or direction == "output" or pattern == "fe_*":
                problems.append(f"{name} has no {kind} arc")
            untimed.append(name)
            continue
        if name not in min_delays or min_delays[name][0] != direction:
            problems.append(f"{name} has no minimum {direction} delay in sdc/func.sdc")
            continue
        _, sdc_clock, minimum = min_delays[name]
        for arc in arcs:
            clock = attribute(arc[3], "related_pin")
            if clock != sdc_clock:
                problems.append(f"{name} is timed on {clock} in the view and on {sdc_clock} in sdc/func.sdc")
                continue
            clocks.add(clock)
            uncertainty = clock_limits(clock, "hold")[1]
            early, late = insertion(pins, clock)
            # Hold also takes the insertion delay that hurts, which is the smallest for a capture inside and
            # the largest for a launch.
            if direction == "input":
                hold = max(table_at(table, load) for table in groups(arc[3], "rise_constraint") +
                           groups(arc[3], "fall_constraint"))
                slack = minimum + early - hold - uncertainty
            else:
                delay = min(table_at(table, load) for table in groups(arc[3], "cell_rise") +
                            groups(arc[3], "cell_fall"))
                slack = minimum + (delay - late) - uncertainty
            if direction not in worst or slack < worst[direction][0]:
                worst[direction] = (slack, name)
    need(not problems, f"{len(problems)} ports: " + "; ".join(problems[:6]))
    need(worst, f"no timed port matches {pattern}")
    failing = [f"{direction} {slack:+.3f} ns at {name}" for direction, (slack, name) in worst.items() if slack <= 0]
    need(not failing, "negative hold slack: " + ", ".join(failing))
    parts = [f"worst {direction} hold slack {slack:+.3f} ns at {name}"
             for direction, (slack, name) in sorted(worst.items())]
    clock = sorted(clocks)[0]
    early, late = insertion(pins, clock)
    minimums = sorted({min_delays[name][2] for name in pins
                       if name in min_delays and re.fullmatch(pattern.replace("*", ".*"), name)})
    note = f", {len(untimed)} unread inputs without arcs" if untimed else ""
    return (", ".join(parts) + f" (minimum delay {minimums[0]} to {minimums[-1]} ns on {clock}, hold uncertainty "
            f"{clock_limits(clock, 'hold')[1]} ns, fast insertion {early:.3f} to {late:.3f} ns, "
            f"{budget[0]['load_ff']} fF{note})")


check("files", check_files)
check("manifest", check_manifest)
for corner in ("slow", "fast"):
    check(f"sta reads liberty {corner}", lambda corner=corner: read_sta(corner))
    check(f"yosys reads liberty {corner}", lambda corner=corner: read_yosys(corner))
check("openroad reads lef", read_lef)

netlist = {}
liberty = {}
library_items = {}
cell_items = {}
buses = {"slow": {}, "fast": {}}


def read_views():
    netlist.update(netlist_ports())
    for corner in ("slow", "fast"):
        liberty[corner] = liberty_cell(handoff / views[corner], corner)
    return f"{len(netlist)} netlist ports, " + ", ".join(f"{len(liberty[corner])} {corner} Liberty pins"
                                                        for corner in ("slow", "fast"))


check("netlist and liberty text", read_views)
check("ports lef", check_lef_ports)
for view in ("slow (sta)", "fast (sta)", "slow (yosys)", "fast (yosys)"):
    corner, tool = view.split()
    check(f"ports liberty {corner} {tool}", lambda view=view: compare_ports(netlist, tool_ports[view], f"{view} Liberty"))
check("lef size", check_size)
check("pin edges", check_edges)
check("supply pins lef", check_supplies)
for corner in ("slow", "fast"):
    check(f"supply pins liberty {corner}", lambda corner=corner: check_liberty_supplies(corner))
check("no TopMetal2", check_top_metal)
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
    check(f"abstract cover {layer}", lambda layer=layer: check_cover(layer))
check("pin access", check_pin_access)
check("port timing fe_*", lambda: check_port_timing("fe_*"))
check("port timing ahb_*", lambda: check_port_timing("ahb_*"))
check("min delays sdc", read_min_delays)
check("port hold fe_*", lambda: check_port_hold("fe_*"))
check("port hold ahb_*", lambda: check_port_hold("ahb_*"))

failed = [name for status, name, _ in results if status == "FAIL"]
if failed:
    print(f"handoff check: FAIL, {len(failed)} of {len(results)} checks failed ({', '.join(failed)})")
    sys.exit(1)
print(f"handoff check: PASS, {len(results)} checks")
