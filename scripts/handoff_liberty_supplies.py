import re
import sys
from pathlib import Path

# run as: python3 scripts/handoff_liberty_supplies.py WRITTEN_LIBERTY LIBERTY
written = Path(sys.argv[1])
liberty = Path(sys.argv[2])
supplies = {"VDD": "primary_power", "VSS": "primary_ground"}


def fail(message):
    sys.exit(f"views: {written}: {message}")


text = written.read_text()
voltage = re.findall(r"^( *)nom_voltage\s*:\s*([0-9.]+);\n", text, re.M)
if len(voltage) != 1:
    fail("no single nom_voltage")
indent, volts = voltage[0]

# supply voltages at the library's own corner
maps = f"{indent}voltage_map (VDD, {float(volts):g});\n{indent}voltage_map (VSS, 0);\n"
text = re.sub(r"^ *nom_voltage\s*:.*\n", lambda match: match.group(0) + maps, text, count=1, flags=re.M)

# supplies as pg_pin groups
# write_timing_model gives each supply as an input without arcs, which is replaced whole, so any other
# content there is an error.
for name, kind in supplies.items():
    pattern = rf'^( *)pin\("{name}"\) \{{\n *direction : input;\n *capacitance : [0-9.]+;\n *\}}\n'
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        fail(f"{name} is not a single input pin without arcs")
    pad = found[0]
    group = f'{pad}pg_pin("{name}") {{\n{pad}  voltage_name : {name};\n{pad}  pg_type : {kind};\n{pad}}}\n'
    text = re.sub(pattern, lambda match: group, text, count=1, flags=re.M)

# every signal pin related to both supplies
pattern = r'^( *)(pin\("[^"]+"\) \{\n *direction : \w+;\n)'
related = 0


def relate(match):
    global related
    related += 1
    pad = match.group(1) + "  "
    return f'{match.group(0)}{pad}related_power_pin : "VDD";\n{pad}related_ground_pin : "VSS";\n'


text = re.sub(pattern, relate, text, flags=re.M)
if related != len(re.findall(r'^ *pin\(', text, re.M)) or related == 0:
    fail("a signal pin without a direction as its first attribute")
liberty.write_text(text)
print(f"views: {liberty} with VDD at {float(volts):g} V and VSS, {related} signal pins related to both")
