#!/usr/bin/env python3
# Clock gate test enables to scan_en

import re
import sys

GATE = re.compile(r"^\s*(ICG\w+)\s+(\S+)\s*\(")
TIE = re.compile(r"^\s*(TIELO\w+)\s+(\S+)\s*\(")


def instances(lines):
    """Yield (cell, name, first line, last line) of every cell instance."""
    index = 0
    while index < len(lines):
        match = re.match(r"^\s*(\w+)\s+(\\\S+|\w[\w$\[\].]*)\s*\(", lines[index])
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            end = index
            while not lines[end].rstrip().endswith(");"):
                end += 1
            yield match.group(1), match.group(2), index, end
            index = end + 1
        else:
            index += 1


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: connect_test_enable.py IN.v OUT.v")
    with open(sys.argv[1]) as handle:
        lines = handle.readlines()

    # Find the nets that tie cells hold low
    tied_low = set()
    for cell, name, first, last in instances(lines):
        if cell.startswith("TIELO"):
            text = "".join(lines[first:last + 1])
            tied_low.update(re.findall(r"\.L\(([^)]+)\)", text))

    # Move every clock gate test pin that is tied low to scan_en
    moved = 0
    for cell, name, first, last in instances(lines):
        if not cell.startswith("ICG"):
            continue
        for number in range(first, last + 1):
            pin = re.search(r"\.SE\(([^)]*)\)", lines[number])
            if pin and pin.group(1).strip() in tied_low:
                lines[number] = lines[number][:pin.start(1)] + "scan_en" + lines[number][pin.end(1):]
                moved += 1

    # Report what is left tied low
    text = "".join(lines)
    left = [net for net in tied_low if len(re.findall(re.escape(net) + r"\b", text)) > 2]
    if "input scan_en" not in text and not re.search(r"input\s+scan_en\s*;", text):
        sys.exit("connect_test_enable: the netlist has no scan_en input")
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(f"connect_test_enable: {moved} clock gate test pins moved to scan_en, "
          f"{len(left)} other tied-low nets left as they are")


if __name__ == "__main__":
    main()
