"""Scan chain lengths of a gate-level netlist, traced from each scan_in port to its scan_out port."""

import re
import sys
from collections import defaultdict

CHAINS = 16


def read_instances(path):
    text = open(path).read()
    statement = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")
    loads = defaultdict(list)
    for target, source in re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", text, re.M):
        loads[source.lstrip("\\")].append((target.lstrip("\\"), "assign", "A"))
        loads[target.lstrip("\\")].append((source.lstrip("\\"), "assign", "A"))
    instances = {}
    for cell, name, body in statement.findall(text):
        pins = dict(pin.findall(body))
        instances[name] = (cell, pins)
        for pin_name, net in pins.items():
            loads[net.lstrip("\\")].append((name, cell, pin_name))
    return loads, instances


# A chain passes only through buffers and delay cells between flip-flops, so exactly one scan input or the
# scan_out port must be reachable from each net. A cut, a fork or a loop stops the trace.
def next_stops(net, loads, instances, seen):
    stops = []
    frontier = [net]
    while frontier:
        current = frontier.pop()
        if current in seen:
            raise ValueError(f"loop at net {current}")
        seen.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            stops.append(("port", current))
        for name, cell, pin_name in loads.get(current, []):
            if pin_name == "SCD":
                stops.append(("flop", name))
            elif cell == "assign":
                if name not in seen:
                    frontier.append(name)
            elif (cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dly")) and pin_name == "A":
                output = instances[name][1].get("X")
                if output is not None:
                    frontier.append(output.lstrip("\\"))
    return stops


def trace(chain, loads, instances):
    net = f"scan_in[{chain}]"
    count = 0
    seen = set()
    while True:
        stops = next_stops(net, loads, instances, seen)
        if len(stops) != 1:
            raise ValueError(f"chain {chain} reaches {len(stops)} scan inputs or ports after "
                             f"{count} flip-flops, from net {net}")
        kind, target = stops[0]
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain} ends on {target}")
            return count
        count += 1
        q = instances[target][1].get("Q")
        if q is None:
            raise ValueError(f"flip-flop {target} of chain {chain} has no Q")
        net = q.lstrip("\\")


def main():
    loads, instances = read_instances(sys.argv[1])
    failures = 0
    for chain in range(CHAINS):
        try:
            print(f"chain {chain} {trace(chain, loads, instances)}")
        except ValueError as error:
            print(f"FAIL trace: {error}")
            failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
