#!/usr/bin/env python3
# Netlist copy for eqcheck

import argparse
import re
import sys

PHYSICAL = re.compile(r"^\s*(FILLER\w*|DECAP\w*|TAPCELL\w*)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(\s*\)\s*;\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    args = parser.parse_args()

    removed = set(args.remove_port)
    declaration = re.compile(r"^(\s*)(?:input|output|inout)\b([^;]*?)(\\?[\w.$]+)\s*;\s*$")

    header = []
    body = []
    in_header = False
    physical = 0
    turned = 0
    with open(args.netlist) as source:
        for line in source:
            if not in_header and not header and line.startswith("module "):
                in_header = True
                header.append(line)
                if line.rstrip().endswith(");"):
                    in_header = False
                continue
            if in_header:
                header.append(line)
                if line.rstrip().endswith(");"):
                    in_header = False
                continue

            # Drop cells that carry no logic
            if PHYSICAL.match(line):
                physical += 1
                continue

            # Turn the removed ports into plain wires, so that nothing reads them
            match = declaration.match(line)
            if match and match.group(3) in removed:
                line = f"{match.group(1)}wire{match.group(2)}{match.group(3)};\n"
                turned += 1
            body.append(line)

    # Take the removed ports out of the module's port list
    text = "".join(header)
    opening = text.index("(")
    names = [name.strip() for name in text[opening + 1:text.rindex(")")].split(",")]
    missing = removed - set(names)
    if missing:
        sys.exit(f"eqcheck_netlist: no port {', '.join(sorted(missing))}")
    kept = [name for name in names if name not in removed]
    with open(args.output, "w") as output:
        output.write(text[:opening + 1] + ",\n    ".join(kept) + ");\n")
        output.writelines(body)

    print(f"eqcheck_netlist: {physical} fill, tap and decap cells dropped, {turned} ports made wires")


if __name__ == "__main__":
    main()
