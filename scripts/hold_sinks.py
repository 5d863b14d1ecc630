#!/usr/bin/env python3
# Hold buffers by the pin that their chain ends on
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "rd_out", "H", "L"}
text = open(sys.argv[1]).read()
pattern = re.compile(r"^\s+(\w+)\s+(\\?[^\s(]+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
drives, loads, cells = {}, collections.defaultdict(list), {}
for match in pattern.finditer(text):
    cell, name, pins = match.groups()
    name = name.lstrip("\\")
    cells[name] = cell
    for pin, expression in pin_pattern.findall(pins):
        for net in [t.strip() for t in expression.strip().strip("{}").split(",") if t.strip()]:
            if pin in OUTPUT_PINS:
                drives.setdefault(name, []).append(net)
            else:
                loads[net].append((name, pin))


def sinks(name, depth=0):
    found = []
    for net in drives.get(name, []):
        if not loads[net]:
            found.append(("<port>", net))
        for load, pin in loads[net]:
            if load.startswith("hold") and depth < 50:
                found += sinks(load, depth + 1)
            else:
                found.append((load, pin))
    return found


kinds = collections.Counter()
for name in cells:
    if re.match(r"hold\d+$", name):
        seen = set()
        for load, pin in sinks(name):
            if pin == "SI":
                seen.add("scan in")
            elif cells.get(load, "").startswith("fakeram"):
                seen.add("sram")
            elif load == "<port>":
                seen.add("port")
            else:
                seen.add("data")
        kinds[" + ".join(sorted(seen))] += 1
for kind, count in kinds.most_common():
    print(count, kind)
