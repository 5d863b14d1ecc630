#!/usr/bin/env python3
# SLVT share of the instances

import re
import sys

LIMIT_PCT = 28.0


def cells_of_verilog(text):
    skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    for match in re.finditer(r"^\s*(\w+)\s+(?:\\\S+|[\w$\[\].]+)\s*\(", text, re.MULTILINE):
        if match.group(1) not in skip:
            yield match.group(1)


def cells_of_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        sys.exit("check_slvt: no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.MULTILINE):
        yield match.group(1)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_slvt.py NETLIST.v|LAYOUT.def")
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    cells = list(cells_of_def(text) if path.endswith(".def") else cells_of_verilog(text))

    # Count ASAP7 cells by their threshold suffix, leaving out fill and tap cells
    counts = {"L": 0, "SL": 0, "R": 0, "SRAM": 0, "other": 0}
    for cell in cells:
        if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", cell)
        counts[match.group(1) if match else "other"] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"check_slvt: no instances in {path}")
    share = 100.0 * counts["SL"] / total
    print(f"check_slvt: {total} instances, LVT {counts['L']}, SLVT {counts['SL']}, "
          f"RVT {counts['R']}, other {counts['other']}")
    print(f"check_slvt: SLVT share {share:.1f}% against at most {LIMIT_PCT:.0f}%")
    if share > LIMIT_PCT:
        print("check_slvt: FAIL")
        sys.exit(1)
    print("check_slvt: PASS")


if __name__ == "__main__":
    main()
