#!/usr/bin/env python3
# Give a few flip-flops of the synthesized netlist the names that the RTL's registers have where
# a register is written as a whole array or drives a port of its module.
#
#   rtl_register_names.py IN OUT [--lanes N] [--reverse]
#
# IN is a Verilog netlist or a DEF. Only instance names change, never a cell or a connection.
# --reverse gives the flip-flops their synthesis names back, for the equivalence checker, whose
# hints from synthesis use those:
#
# - The QR tree's input lengths, logic [5:0] in_length [LANES], are written as one array
#   (in_length <= lane_length), so the RTL holds them as one word of 6 * LANES bits, element 0
#   in the top bits. Each element's flip-flop u_qr.u_tree.in_length[l][b] takes the name
#   u_qr.u_tree.in_length[(LANES - 1 - l) * 6 + b].
# - The tree's length register drives the tree's output port length, which the QR array reads
#   as tree_length: u_qr.u_tree.length[b] takes the name u_qr.tree_length[b].
#
# The script fails unless it finds each of these flip-flops exactly once and no instance
# already has one of the new names.

import argparse
import re
import sys

WIDTH = 6


def renames(lanes):
    """Map each old register name to its new one."""
    table = {}
    for lane in range(lanes):
        for bit in range(WIDTH):
            table[f"u_qr.u_tree.in_length[{lane}][{bit}]"] = \
                f"u_qr.u_tree.in_length[{(lanes - 1 - lane) * WIDTH + bit}]"
    for bit in range(WIDTH):
        table[f"u_qr.u_tree.length[{bit}]"] = f"u_qr.tree_length[{bit}]"
    return table


def escaped(name, kind):
    """A register name as the netlist or the DEF writes the start of its instance name."""
    if kind == "def":
        return name.replace("[", "\\[").replace("]", "\\]")
    return "\\" + name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--reverse", action="store_true")
    args = parser.parse_args()

    kind = "def" if args.source.endswith(".def") else "verilog"
    with open(args.source) as handle:
        text = handle.read()

    table = renames(args.lanes)
    if args.reverse:
        table = {new: old for old, new in table.items()}
    # An instance name ends in the flip-flop suffix that synthesis gives, such as $_DFF_P_
    suffix = r"(\$_[A-Z0-9_]+_)(?=[\s)])"
    by_text = {escaped(old, kind): escaped(new, kind) for old, new in table.items()}

    def names_pattern(names):
        alternatives = "|".join(re.escape(name) for name in sorted(names, key=len, reverse=True))
        return re.compile("(" + alternatives + ")" + suffix)

    clash = names_pattern(by_text.values()).search(text)
    if clash:
        sys.exit(f"rtl_register_names: an instance already has the name {clash.group(0)}")

    instances = {}
    references = 0

    def swap(match):
        nonlocal references
        references += 1
        instances.setdefault(match.group(1), set()).add(match.group(2))
        return by_text[match.group(1)] + match.group(2)

    text = names_pattern(by_text).sub(swap, text)
    for old in by_text:
        if len(instances.get(old, ())) != 1:
            sys.exit(f"rtl_register_names: {len(instances.get(old, ()))} instances for {old}, "
                     "expected 1")

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"rtl_register_names: {len(instances)} flip-flops renamed in {args.target} "
          f"({references} references)")


if __name__ == "__main__":
    main()
