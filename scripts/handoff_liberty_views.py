import re
import sys
from pathlib import Path

# run as: python3 scripts/handoff_liberty_views.py ARCS KIT_LIBERTY CORNER EARLY_LIBERTY LATE_LIBERTY
arcs = Path(sys.argv[1])
kit = Path(sys.argv[2])
corner = sys.argv[3]
outputs = {"early": Path(sys.argv[4]), "late": Path(sys.argv[5])}
clock_points = 3
data_points = 4


def fail(message):
    sys.exit(f"views: {arcs}: {message}")


def tcl_words(line):
    return [braced if braced else bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]


# measured arcs
pins = {}
clocks = {}
indices = {}
checks = {}
delays = {}
trees = {}
kinds = {}
area = None
for line in arcs.read_text().splitlines():
    words = tcl_words(line)
    match words:
        case ["pin", name, direction, capacitance]:
            pins[name] = (direction, float(capacitance))
        case ["area", value]:
            area = float(value)
        case ["clock", port, name, period]:
            clocks[port] = (name, float(period))
        case ["index", "load", *values]:
            indices["load"] = [float(value) for value in values]
        case ["index", kind, port, rf, *values]:
            indices[(kind, port, rf)] = [float(value) for value in values]
        case ["check", name, clock, kind, rf, i, j, value]:
            checks.setdefault((name, clock, kind, rf), {})[(int(i), int(j))] = float(value)
        case ["delay", name, clock, side, rf, i, j, delay, slew]:
            delays.setdefault((name, clock, side, rf), {})[(int(i), int(j))] = (float(delay), float(slew))
        case ["tree", clock, rf, i, earliest, latest]:
            trees.setdefault((clock, rf), {})[int(i)] = (float(earliest), float(latest))
        case ["kind", name, side, rf, role]:
            kinds[(name, side, rf)] = role
        case _:
            fail(f"unparsed line: {line}")
if not pins or area is None or not clocks or "load" not in indices:
    fail("no pins, area, clocks or load index")
points = {(i, j) for i in range(clock_points) for j in range(data_points)}
for key, table in list(checks.items()) + list(delays.items()):
    if set(table) != points:
        fail(f"{' '.join(key)} has {len(table)} of {len(points)} table points")
for key, table in trees.items():
    if set(table) != set(range(clock_points)):
        fail(f"clock tree {' '.join(key)} has {len(table)} of {clock_points} points")

# library conditions of the corner's standard cells
header = kit.read_text()[:20000]
conditions = {}
for name in ("nom_process", "nom_temperature", "nom_voltage", "slew_derate_from_library"):
    found = re.findall(rf"^\s*{name}\s*:\s*([-0-9.]+)\s*;", header, re.M)
    if len(found) != 1:
        fail(f"no single {name} in {kit}")
    conditions[name] = float(found[0])
thresholds = {}
for name in ("input_threshold_pct", "output_threshold_pct", "slew_lower_threshold_pct", "slew_upper_threshold_pct"):
    for rf in ("rise", "fall"):
        found = re.findall(rf"^\s*{name}_{rf}\s*:\s*([0-9.]+)\s*;", header, re.M)
        if len(found) != 1:
            fail(f"no single {name}_{rf} in {kit}")
        thresholds[f"{name}_{rf}"] = float(found[0])
if not re.search(r'time_unit\s*:\s*"1ns"', header) or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)",
                                                                    header, re.I):
    fail(f"{kit} is not in ns and pF")
volts = conditions["nom_voltage"]


def numbers(values):
    return ", ".join(f"{value:.5f}" for value in values)


def table(name, template, index_1, values, index_2=None, pad="        "):
    lines = [f"{pad}{name}({template}) {{", f'{pad}  index_1("{numbers(index_1)}");']
    if index_2 is None:
        lines.append(f'{pad}  values("{numbers(values)}");')
    else:
        lines.append(f'{pad}  index_2("{numbers(index_2)}");')
        rows = [f'"{numbers(row)}"' for row in values]
        separator = ", \\\n" + pad + "         "
        lines.append(f"{pad}  values({separator.join(rows)});")
    lines.append(f"{pad}}}")
    return lines


def grid(table_points, pick=lambda value: value):
    return [[pick(table_points[(i, j)]) for j in range(data_points)] for i in range(clock_points)]


check_types = {("max", "setup"): "setup_rising", ("max", "recovery"): "recovery_rising",
               ("min", "hold"): "hold_rising", ("min", "removal"): "removal_rising"}


def pin_group(name, view, pad="    "):
    direction, capacitance = pins[name]
    lines = [f'{pad}pin("{name}") {{', f"{pad}  direction : {direction};", f'{pad}  related_power_pin : "VDD";',
             f'{pad}  related_ground_pin : "VSS";']
    if name in clocks:
        lines.append(f"{pad}  clock : true;")
    lines.append(f"{pad}  capacitance : {capacitance:.4f};")
    inner = pad + "    "
    if name in clocks:
        for bound, timing_type in ((0, "min_clock_tree_path"), (1, "max_clock_tree_path")):
            lines += [f"{pad}  timing() {{", f"{pad}    timing_sense : positive_unate;",
                      f"{pad}    timing_type : {timing_type};"]
            for rf in ("rise", "fall"):
                if (name, rf) not in trees:
                    fail(f"no clock tree delays of {name} for {rf}")
                values = [trees[(name, rf)][i][bound] for i in range(clock_points)]
                lines += table(f"cell_{rf}", "tree_template", indices[("clock", name, rf)], values, pad=inner)
            lines.append(f"{pad}  }}")
    for clock in clocks:
        for kind, check_side in (("setup", "max"), ("hold", "min")):
            tables = {}
            for rf in ("rise", "fall"):
                if (name, clock, kind, rf) in checks:
                    role = kinds.get((name, check_side, rf))
                    if (check_side, role) not in check_types:
                        fail(f"{name} has {kind} tables ({rf}) on {clock} and a worst {check_side} path of kind {role}")
                    tables.setdefault(check_types[(check_side, role)], []).append(rf)
            for timing_type, edges in tables.items():
                lines += [f"{pad}  timing() {{", f'{pad}    related_pin : "{clock}";',
                          f"{pad}    timing_type : {timing_type};"]
                for rf in edges:
                    lines += table(f"{rf}_constraint", "constraint_template", indices[("clock", clock, "rise")],
                                   grid(checks[(name, clock, kind, rf)]), indices[("data", name, rf)], pad=inner)
                lines.append(f"{pad}  }}")
        side = {"early": "min", "late": "max"}[view]
        tables = [rf for rf in ("rise", "fall") if (name, clock, side, rf) in delays]
        # The chip adds the pin's own capacitance, which holds the wire inside, to the load that it drives, so
        # the loads of the index are counted with it.
        loads = [load + float(f"{capacitance:.4f}") for load in indices["load"]]
        if tables:
            lines += [f"{pad}  timing() {{", f'{pad}    related_pin : "{clock}";', f"{pad}    timing_type : rising_edge;"]
            for rf in tables:
                measured = delays[(name, clock, side, rf)]
                lines += table(f"cell_{rf}", "delay_template", indices[("clock", clock, "rise")],
                               grid(measured, lambda value: value[0]), loads, pad=inner)
                lines += table(f"{rf}_transition", "delay_template", indices[("clock", clock, "rise")],
                               grid(measured, lambda value: value[1]), loads, pad=inner)
            lines.append(f"{pad}  }}")
    lines.append(f"{pad}}}")
    return lines


# buses in the order of their first bit
buses = {}
for name in pins:
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        buses.setdefault(match.group(1), []).append(int(match.group(2)))
for base, bits in buses.items():
    if sorted(bits) != list(range(len(bits))):
        fail(f"bus {base} has bits {sorted(bits)}")
    if len({pins[f"{base}[{bit}]"][0] for bit in bits}) != 1:
        fail(f"bus {base} mixes directions")

first_clock = next(iter(clocks))
first_data = next(key for key in indices if key[0] == "data")
for view, path in outputs.items():
    text = [f"library (mendoza_ace_{corner}_{view}) {{",
            "  delay_model : table_lookup;",
            "  capacitive_load_unit (1,pF);",
            "  leakage_power_unit : 1pW;",
            '  current_unit : "1uA";',
            '  pulling_resistance_unit : "1kohm";',
            '  time_unit : "1ns";',
            '  voltage_unit : "1V";',
            ""]
    text += [f"  {name} : {value:g};" for name, value in thresholds.items()]
    text += [f"  slew_derate_from_library : {conditions['slew_derate_from_library']:g};",
             f"  nom_process : {conditions['nom_process']:g};",
             f"  nom_temperature : {conditions['nom_temperature']:g};",
             f"  nom_voltage : {volts:g};",
             f"  voltage_map (VDD, {volts:g});",
             "  voltage_map (VSS, 0);",
             "",
             "  lu_table_template(constraint_template) {",
             "    variable_1 : related_pin_transition;",
             "    variable_2 : constrained_pin_transition;",
             f'    index_1("{numbers(indices[("clock", first_clock, "rise")])}");',
             f'    index_2("{numbers(indices[first_data])}");',
             "  }",
             "  lu_table_template(delay_template) {",
             "    variable_1 : input_net_transition;",
             "    variable_2 : total_output_net_capacitance;",
             f'    index_1("{numbers(indices[("clock", first_clock, "rise")])}");',
             f'    index_2("{numbers(indices["load"])}");',
             "  }",
             "  lu_table_template(tree_template) {",
             "    variable_1 : input_net_transition;",
             f'    index_1("{numbers(indices[("clock", first_clock, "rise")])}");',
             "  }"]
    for base, bits in buses.items():
        text += [f'  type ("{base}") {{', "    base_type : array;", "    data_type : bit;",
                 f"    bit_width : {len(bits)};", f"    bit_from : {len(bits) - 1};", "    bit_to : 0;", "  }"]
    text += ["", '  cell ("mendoza_ace") {', f"    area : {area:.4f};", "    is_macro_cell : true;",
             '    pg_pin("VDD") {', "      voltage_name : VDD;", "      pg_type : primary_power;", "    }",
             '    pg_pin("VSS") {', "      voltage_name : VSS;", "      pg_type : primary_ground;", "    }"]
    done = set()
    for name in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if not match:
            text += pin_group(name, view)
            continue
        base = match.group(1)
        if base in done:
            continue
        done.add(base)
        text += [f'    bus("{base}") {{', f"      bus_type : {base};", f"      direction : {pins[name][0]};"]
        for bit in sorted(buses[base], reverse=True):
            text += pin_group(f"{base}[{bit}]", view, pad="      ")
        text.append("    }")
    text += ["  }", "}"]
    path.write_text("\n".join(text) + "\n")
    timed = {key[0] for key in checks} | {key[0] for key in delays}
    print(f"views: {path} with {len(pins)} pins, arcs at {len(timed)} of them, VDD at {volts:g} V and VSS")
