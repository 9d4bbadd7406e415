import json
import os
import re
import subprocess
import sys
from pathlib import Path

# run alone as: python3 scripts/handoff_readback.py check HANDOFF_FOLDER FINAL_FOLDER WORK_FOLDER
scripts = Path(__file__).resolve().parent
supplies = ("VDD", "VSS")
sram = "RM_IHPSG13_1P_256x64_c2_bm_bist"
time_limit = 900


class ReadbackError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise ReadbackError(message)


def listing(items, count=6):
    items = list(items)
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return "; ".join(items[:count]) + more


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def run(command, log, environment=None):
    try:
        with open(log, "w") as output:
            status = subprocess.run([str(word) for word in command], stdout=output, stderr=subprocess.STDOUT,
                                    timeout=time_limit, env={**os.environ, **(environment or {})}).returncode
    except subprocess.TimeoutExpired:
        raise ReadbackError(f"{Path(command[0]).name} timed out after {time_limit} s, see {log}")
    need(status == 0, f"{Path(command[0]).name} exited with {status}, see {log}")


def kit():
    need(os.environ.get("FLOW_HOME"), "FLOW_HOME is not set")
    return Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"


def klayout_python():
    need(os.environ.get("PYTHON_EXE"), "PYTHON_EXE is not set, so KLayout's Python cannot be found")
    return os.environ["PYTHON_EXE"]


# layer map of the kit
def pin_layers():
    """GDS layer and datatype of the pin shapes and of the pin labels, by LEF layer name."""
    path = kit() / "sg13g2.map"
    shapes = {}
    labels = {}
    for line in path.read_text().splitlines():
        fields = line.split("#")[0].split()
        if not fields:
            continue
        need(len(fields) == 4 and fields[2].isdigit() and fields[3].isdigit(), f"unparsed line in {path}: {line}")
        name, purposes, layer, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
        if name == "NAME" and purposes[0].endswith("/PIN"):
            labels.setdefault(purposes[0][:-len("/PIN")], []).append((layer, datatype))
        elif "PIN" in purposes and "NET" not in purposes:
            shapes.setdefault(name, []).append((layer, datatype))
    layers = {}
    for name in sorted(set(shapes) & set(labels)):
        need(len(shapes[name]) == 1 and len(labels[name]) == 1,
             f"{name} has {len(shapes[name])} pin and {len(labels[name])} label datatypes in {path}")
        layers[name] = (shapes[name][0], labels[name][0])
    need(layers, f"no layer with both a pin and a label datatype in {path}")
    return layers


# abstract
def lef_pins(path):
    pins = {}
    name = layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if name is None:
            if words[0] == "PIN":
                name, layer = words[1], None
                need(name not in pins, f"pin {name} twice in {path.name}")
                pins[name] = {"use": "SIGNAL", "shapes": []}
            continue
        if words[:2] == ["END", name]:
            name = None
        elif words[0] == "USE":
            pins[name]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer is not None and len(words) == 6:
            pins[name]["shapes"].append((layer, *map(float, words[1:5])))
        elif words[0] not in ("DIRECTION", "SHAPE", "PORT", "END"):
            raise ReadbackError(f"unparsed line {number} of {path.name}: {line.strip()}")
    need(name is None, f"pin {name} has no END in {path.name}")
    return pins


# layout, read with KLayout's Python in its own process
def dump_gds(gds, layers, dump):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    found = {"dbu": layout.dbu, "tops": [cell.name for cell in tops], "shapes": [], "labels": []}
    if len(tops) == 1:
        for layer, (shape_datatype, label_datatype) in json.loads(layers).items():
            shape_index = layout.find_layer(*shape_datatype)
            label_index = layout.find_layer(*label_datatype)
            if shape_index is not None:
                for shape in tops[0].shapes(shape_index).each():
                    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
                        polygon = shape.polygon
                        box = polygon.bbox()
                        found["shapes"].append([layer, box.left, box.bottom, box.right, box.top, polygon.is_box()])
            if label_index is not None:
                for shape in tops[0].shapes(label_index).each():
                    if shape.is_text():
                        found["labels"].append([layer, shape.text.string, shape.text.x, shape.text.y])
    Path(dump).write_text(json.dumps(found))


def rename_label(source, target, layer, datatype, old, new):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    index = layout.find_layer(int(layer), int(datatype))
    texts = [shape for shape in top.shapes(index).each() if shape.is_text() and shape.text.string == old]
    if len(texts) != 1:
        sys.exit(f"handoff readback: {len(texts)} labels {old} on {layer}/{datatype} in {source}")
    texts[0].text_string = new
    layout.write(target)


def check_pin_shapes(handoff, final, work):
    work.mkdir(parents=True, exist_ok=True)
    layers = pin_layers()
    lef = handoff / "mendoza_ace.lef"
    gds = handoff / "mendoza_ace.gds"
    need(lef.is_file() and gds.is_file(), f"no {lef.name} or no {gds.name} in {handoff}")
    signals = {name: pin["shapes"] for name, pin in lef_pins(lef).items() if pin["use"] not in ("POWER", "GROUND")}
    count = sum(len(shapes) for shapes in signals.values())
    need(count, f"no signal pin shapes in {lef.name}")
    unmapped = {shape[0] for shapes in signals.values() for shape in shapes} - set(layers)
    need(not unmapped, f"signal pins on {', '.join(sorted(unmapped))}, which the kit's map gives no pin datatype")

    dump = work / "gds_pins.json"
    dump.unlink(missing_ok=True)
    run([klayout_python(), Path(__file__).resolve(), "dump-gds", gds, json.dumps(layers), dump], work / "gds_pins.log")
    found = json.loads(dump.read_text())
    need(found["tops"] == ["mendoza_ace"], f"top cells {found['tops']} in {gds.name}")
    need(found["shapes"], f"no pin shapes in the top cell of {gds.name}")
    need(found["labels"], f"no pin labels in the top cell of {gds.name}")

    # the GDS side in its own units, each pin shape with the labels at or inside it
    dbu = found["dbu"]
    shapes = [(layer, tuple(box), rectangle) for layer, *box, rectangle in found["shapes"]]
    names = {shape: [] for shape in shapes}
    stray = []
    for layer, text, x, y in found["labels"]:
        under = [shape for shape in shapes if shape[0] == layer and shape[1][0] <= x <= shape[1][2]
                 and shape[1][1] <= y <= shape[1][3] and shape[2]]
        for shape in under:
            names[shape].append(text)
        if not under and text not in supplies:
            stray.append(f"GDS label {text} on {layer} at {x * dbu:g} {y * dbu:g} lies on no pin shape")

    def microns(box):
        return " ".join(f"{value * dbu:g}" for value in box)

    def grid(rect):
        box = tuple(round(value / dbu) for value in rect)
        return box if all(abs(value / dbu - step) < 1e-6 for value, step in zip(rect, box)) else None

    problems = []
    reported = set()
    wanted = set()
    for name, pin_shapes in signals.items():
        for layer, *rect in pin_shapes:
            box = grid(rect)
            if box is None:
                problems.append(f"{name}: {layer} shape {' '.join(map(str, rect))} is off the GDS grid of {dbu} um")
                reported.add(name)
                continue
            wanted.add((name, layer, box))
            same = [shape for shape in shapes if shape[0] == layer and shape[1] == box]
            if same:
                labels = sorted({text for shape in same for text in names[shape]})
                if name not in labels:
                    other = f" (labelled {', '.join(labels)})" if labels else ""
                    problems.append(f"{name}: no label {name} on its {layer} shape {microns(box)}{other}")
                    reported.add(name)
                    reported.update(labels)
                continue
            elsewhere = sorted({shape[0] for shape in shapes if shape[1] == box and name in names[shape]})
            labelled = [shape for shape in shapes if name in names[shape]]
            if elsewhere:
                problems.append(f"{name}: {layer} shape {microns(box)} is on {', '.join(elsewhere)} in the GDS")
            elif labelled:
                gds_shapes = ", ".join(f"{shape[0]} {microns(shape[1])}" for shape in labelled)
                problems.append(f"{name}: {layer} shape {microns(box)} differs from the GDS shape {gds_shapes}")
            else:
                problems.append(f"{name}: no GDS pin shape on {layer} at {microns(box)}")
            reported.add(name)

    # labelled GDS pin shapes that the abstract lacks
    for shape in shapes:
        for text in sorted(set(names[shape])):
            if text in supplies or text in reported:
                continue
            if text not in signals:
                problems.append(f"GDS label {text} on {shape[0]} at {microns(shape[1])} names no LEF pin")
                reported.add(text)
            elif (text, shape[0], shape[1]) not in wanted:
                problems.append(f"{text}: GDS pin shape {shape[0]} {microns(shape[1])} is not in the LEF")
                reported.add(text)
    problems.extend(stray)
    need(not problems, f"{plural(len(problems), 'problem')} in {len(signals)} signal pins: {listing(problems)}")
    used = sorted({shape[0] for shapes in signals.values() for shape in shapes})
    datatypes = ", ".join(f"{layer} {layers[layer][0][0]}/{layers[layer][0][1]} with labels on "
                          f"{layers[layer][1][0]}/{layers[layer][1][1]}" for layer in used)
    return (f"{count} shapes of {len(signals)} signal pins in {lef.name} equal labelled pin shapes in the top cell of "
            f"{gds.name} ({datatypes})")


# constraints read back on the netlist and parasitics in a fresh OpenSTA session
def check_sdc(handoff, final, work, mode):
    work.mkdir(parents=True, exist_ok=True)

    # The SRAM models are the flow's run-time copies beside the final folder, as flow/common.tcl reads them.
    libraries = {
        "slow": [kit() / "lib/sg13g2_stdcell_slow_1p08V_125C.lib", final.parent / f"kit/{sram}_slow_1p08V_125C.lib"],
        "fast": [kit() / "lib/sg13g2_stdcell_fast_1p32V_m40C.lib", final.parent / f"kit/{sram}_fast_1p32V_m55C.lib"],
    }
    views = {"NETLIST": handoff / "mendoza_ace.v", "SPEF_SLOW": handoff / "mendoza_ace_slow.spef",
             "SPEF_FAST": handoff / "mendoza_ace_fast.spef", "SDC": handoff / f"mendoza_ace_{mode}.sdc"}
    missing = [str(path) for path in [*libraries["slow"], *libraries["fast"], *views.values()] if not path.is_file()]
    need(not missing, f"missing {', '.join(missing)}")
    environment = {key: str(path) for key, path in views.items()}
    environment.update({f"LIBERTY_{corner.upper()}": " ".join(map(str, paths)) for corner, paths in libraries.items()})
    log = work / f"sdc_readback_{mode}.log"
    try:
        run(["sta", "-no_init", "-no_splash", "-exit", scripts / "handoff_readback.tcl"], log, environment)
        stopped = None
    except ReadbackError as error:
        stopped = str(error)

    # each finding of check_setup with the objects listed under it
    lines = log.read_text(errors="replace").splitlines()
    warnings = []
    for number, line in enumerate(lines):
        if re.search(r"warning|error", line, re.I):
            objects = []
            for following in lines[number + 1:]:
                if not following.startswith("  "):
                    break
                objects.append(following.strip())
            warnings.append(line.strip() + (f" ({', '.join(objects[:4])}{', ...' if len(objects) > 4 else ''})"
                                            if objects else ""))
    need(stopped is None, f"{stopped}: {listing(warnings, 3)}" if warnings else stopped)
    need(not warnings, f"{plural(len(warnings), 'warning')} reading {views['SDC'].name}, see {log}: "
         f"{listing(warnings, 3)}")
    need("readback: check_setup clean" in lines, f"check_setup did not report, see {log}")
    need("readback: done" in lines, f"the session did not finish, see {log}")
    clocks = [line.split()[2:] for line in lines if line.startswith("readback: clocks")]
    need(clocks and clocks[0], f"no clocks defined by {views['SDC'].name}")
    slacks = [line.split()[-1] for line in lines if line.startswith("worst slack")]
    need(len(slacks) == 2, f"no worst slacks in {log}")
    return (f"{views['SDC'].name} read with the netlist and both SPEFs without a warning, clocks "
            f"{' '.join(clocks[0])}, check_setup clean, worst setup {slacks[0]} ns and hold {slacks[1]} ns over "
            f"both corners")


def check_sdc_func(handoff, final, work):
    return check_sdc(handoff, final, work, "func")


def check_sdc_shift(handoff, final, work):
    return check_sdc(handoff, final, work, "shift")


checks = {"pin shapes": check_pin_shapes, "sdc readback func": check_sdc_func, "sdc readback shift": check_sdc_shift}


# spoiled copy
def spoil(bad):
    bad = Path(bad)

    # a GDS label renamed to a bit that the port does not have
    name = "mendoza_ace.gds"
    label = pin_layers()["Metal3"][1]
    target = bad / f".spoiled_{name}"
    run([klayout_python(), Path(__file__).resolve(), "rename-label", (bad / name).resolve(), target, *label,
         "scan_in[3]", "scan_in[16]"], bad / f".{name}.log")
    os.replace(target, bad / name)

    # a functional constraint on a port that does not exist
    name = "mendoza_ace_func.sdc"
    text = (bad / name).read_text()
    (bad / name).unlink()
    (bad / name).write_text(text + "set_input_delay 1.0 -clock [get_clocks {clk}] [get_ports {fe_sample_ready}]\n")

    # the shift mode without its hclk
    name = "mendoza_ace_shift.sdc"
    text = (bad / name).read_text()
    clock = re.findall(r"^create_clock -name hclk .*\n", text, re.M)
    need(len(clock) == 1, f"{len(clock)} create_clock lines for hclk in {name}")
    (bad / name).unlink()
    (bad / name).write_text(text.replace(clock[0], ""))
    return ("the GDS label scan_in[3] renamed scan_in[16], a set_input_delay on a port fe_sample_ready in the "
            "functional constraints and the hclk clock dropped from the shift constraints")


if __name__ == "__main__":
    if sys.argv[1] == "dump-gds":
        dump_gds(*sys.argv[2:5])
    elif sys.argv[1] == "rename-label":
        rename_label(*sys.argv[2:8])
    elif sys.argv[1] == "spoil":
        print(spoil(sys.argv[2]))
    elif sys.argv[1] == "check":
        handoff, final, work = (Path(argument) for argument in sys.argv[2:5])
        failed = 0
        for name, function in checks.items():
            try:
                print(f"PASS {name}: {function(handoff, final, work)}", flush=True)
            except ReadbackError as error:
                print(f"FAIL {name}: {error}", flush=True)
                failed += 1
            except Exception as error:
                print(f"FAIL {name}: could not run: {type(error).__name__}: {error}", flush=True)
                failed += 1
        sys.exit(1 if failed else 0)
    else:
        sys.exit(f"handoff readback: unknown command {sys.argv[1]}")
