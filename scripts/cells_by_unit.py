#!/usr/bin/env python3
# Synthesized cells by unit
#
# Registers, macros and named clock gates count in the unit of their hierarchical name. Every
# unnamed cell is shared out among the registers, macros and ports that it feeds, in proportion
# to its loads, and an inferred clock gate goes with the registers that it clocks.
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "rd_out", "H", "L"}


def unit_of(name):
    n = name.lstrip("\\")
    n = re.sub(r"\$.*", "", n)
    parts = n.split(".")
    top = parts[0]
    if top == "u_qr":
        if parts[1].startswith("g_lane"):
            base = re.sub(r"\[\d+\]", "", parts[-1])
            stage = re.search(r"_(\d)$", base)
            if stage and int(stage.group(1)) <= 3:
                return "qr.lane.update"
            if (stage and int(stage.group(1)) >= 4) or base.startswith("dot_"):
                return "qr.lane.dot"
            return "qr.lane.state"
        if parts[1] == "u_tree":
            return "qr.tree"
        base = re.sub(r"\[\d+\]", "", parts[1])
        if base.startswith("bank_"):
            return "qr.banks"
        coefficient = ("coeff_", "entry_shift", "mant_", "scaled_", "partial_", "quotient_",
                       "product_", "window", "sample_", "root_", "square_", "pivot_")
        if base.startswith(coefficient):
            return "qr.coefficient"
        solve = ("column_", "j_1", "z_1", "own_exponent", "factor_", "exponent", "term_",
                 "solve_", "norm_", "nonzero", "last_age", "lane_")
        if base.startswith(solve):
            return "qr.solve"
        return "qr.control"
    if top == "u_scaler":
        if parts[1].startswith("gen_lane"):
            return "scaler.lanes"
        if parts[1] == "u_ratio":
            return "scaler.ratio"
        return "scaler.rest"
    if top.startswith("u_buffer_"):
        return "buffers"
    if top in ("u_regs", "u_config"):
        return "registers"
    if top.endswith("_gate") or top.endswith("reset_pipe"):
        return "gates_resets"
    return top[2:] if top.startswith("u_") else top


def port_unit(port):
    if port.startswith("phy_"):
        return "output"
    if port.startswith("csi_"):
        return "ingest"
    return "registers"


def nets_of(expression):
    expression = expression.strip().strip("{}")
    return [token.strip() for token in expression.split(",") if token.strip()]


def main(path):
    text = open(path).read()
    header, _, body = text.partition(";")
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[[^\]]+\]\s*)?([\w, ]+);", text, re.M):
        for port in match.group(2).split(","):
            outputs.add(port.strip())

    # Read every instance and its pins
    instances = []
    pattern = re.compile(r"^\s+(\w+)\s+(\\?[^\s(]+)\s*\((.*?)\n\s*\);", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,?\s*(?:\n|$))", re.S)
    for match in pattern.finditer(text):
        cell, name, pins = match.groups()
        connections = [(pin, nets_of(expr)) for pin, expr in pin_pattern.findall(pins)]
        instances.append((cell, name, connections))
    print(f"cells_by_unit: {len(instances)} instances read from {path}", file=sys.stderr)

    # Find the loads of every net
    loads = collections.defaultdict(list)
    drives = {}
    for index, (cell, name, connections) in enumerate(instances):
        drives[index] = []
        for pin, nets in connections:
            for net in nets:
                if pin in OUTPUT_PINS:
                    drives[index].append(net)
                else:
                    loads[net].append(index)

    # Give each instance a share of units
    share = {}
    for index, (cell, name, connections) in enumerate(instances):
        bare = name.lstrip("\\")
        if not bare.startswith("_") and not bare.startswith("clockgate$"):
            share[index] = {unit_of(name): 1.0}

    def port_share(net):
        port = re.sub(r"\[\d+\]$", "", net.lstrip("\\"))
        if port in outputs:
            return {port_unit(port): 1.0}
        return None

    state = {}
    for start in range(len(instances)):
        if start in share:
            continue
        stack = [start]
        while stack:
            index = stack[-1]
            if index in share:
                stack.pop()
                continue
            sinks = [load for net in drives[index] for load in loads[net]]
            waiting = [load for load in sinks if load not in share and load != index]
            if state.get(index) is None and waiting:
                state[index] = "open"
                stack.extend(load for load in waiting if state.get(load) != "open")
                continue
            total = collections.Counter()
            count = 0
            for load in sinks:
                if load in share:
                    total.update(share[load])
                    count += 1
            for net in drives[index]:
                found = port_share(net)
                if found:
                    total.update(found)
                    count += 1
            share[index] = ({unit: value / count for unit, value in total.items()}
                            if count else {"unconnected": 1.0})
            stack.pop()

    # Sum by unit, registers and the rest apart
    registers = collections.Counter()
    others = collections.Counter()
    gates = collections.Counter()
    pins = sum(len(nets) for _, _, connections in instances for _, nets in connections)
    print(f"cells_by_unit: {pins} pin connections, {len(loads)} nets with loads", file=sys.stderr)
    for index, (cell, name, connections) in enumerate(instances):
        target = registers if cell.startswith(("DFF", "SDF")) else others
        for unit, value in share[index].items():
            target[unit] += value
            if cell.startswith("ICG"):
                gates[unit] += value
    units = sorted(set(registers) | set(others), key=lambda u: -(registers[u] + others[u]))
    print(f"{'unit':20s} {'registers':>10s} {'other':>10s} {'cells':>10s} {'gates':>10s}")
    for unit in units:
        print(f"{unit:20s} {registers[unit]:10.0f} {others[unit]:10.3f} "
              f"{registers[unit] + others[unit]:12.3f} {gates[unit]:10.0f}")
    print(f"{'total':20s} {sum(registers.values()):10.0f} {sum(others.values()):10.0f} "
          f"{sum(registers.values()) + sum(others.values()):10.0f}")


if __name__ == "__main__":
    main(sys.argv[1])
