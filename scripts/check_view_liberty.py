#!/usr/bin/env python3
# Timing view arcs against the timer

import argparse
import bisect
import os
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class CheckError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(text):
    """Read a Liberty file into groups; attributes keep their last value."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError("a group closes that was never opened")
            index += 1
        elif token == ";":
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = tokens.index(";", index + 2)
            stack[-1].attributes[token] = " ".join(unquote(value) for value in tokens[index + 2:end])
            index = end + 1
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index + 2)
            arguments = [unquote(value) for value in tokens[index + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes[token] = arguments
                index = end + 1
        else:
            raise CheckError(f"cannot read the Liberty near '{' '.join(tokens[index:index + 6])}'")
    if len(stack) != 1:
        raise CheckError("the Liberty ends inside a group")
    return root


def numbers(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


def table(group, templates):
    """Return the table's variables, indexes and rows."""
    template = templates.get(group.arguments[0] if group.arguments else "scalar", {})
    variables = [template.get(f"variable_{axis}") for axis in (1, 2)]
    indexes = []
    for axis in (1, 2):
        key = f"index_{axis}"
        source = group.attributes.get(key, template.get(key))
        indexes.append(numbers(source) if source else None)
    rows = [numbers([row]) for row in group.attributes["values"]]
    return variables, indexes, rows


def interpolate(index, values, point):
    if index is None or len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    share = (point - low) / (high - low)
    return values[position] + share * (values[position + 1] - values[position])


def look_up(group, templates, conditions):
    """Interpolate a table at the given value of each of its variables."""
    variables, indexes, rows = table(group, templates)
    points = []
    for variable in variables:
        if variable is None:
            points.append(0.0)
        elif variable not in conditions:
            raise CheckError(f"table variable {variable} is not one the check knows")
        else:
            points.append(conditions[variable])
    if indexes[1] is None:
        flat = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(indexes[0], flat, points[0])
    column = [interpolate(indexes[1], row, points[1]) for row in rows]
    return interpolate(indexes[0], column, points[0])


def model_arcs(library, load):
    """Return {(port, clock, kind, edge): value} for the arcs that the timer figures cover."""
    templates = {}
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"the Liberty has {len(cells)} cells, not one")
    for group in library.children("lu_table_template"):
        templates[group.arguments[0]] = {
            key: value for key, value in group.attributes.items()}

    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))

    # Ports and clocks carry no slew. An output sees the constrained load and its own pin
    # capacitance, which the timer at the top adds to the net's load as it does a cell's: on
    # scan_out[0], whose internal net is 3.17 fF, the two readings differ by 9 ps
    arcs = {}
    for pin in pins:
        port = pin.arguments[0]
        own = 0.0
        if pin.attributes.get("direction") == "output":
            if "capacitance" not in pin.attributes:
                raise CheckError(f"output {port} has no capacitance")
            own = float(pin.attributes["capacitance"])
        conditions = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                      "input_net_transition": 0.0, "total_output_net_capacitance": load + own}
        for timing in pin.children("timing"):
            clock = timing.attributes.get("related_pin")
            kind = timing.attributes.get("timing_type")
            if kind in ("setup_rising", "hold_rising"):
                name = kind.split("_")[0]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind == "rising_edge":
                name = "early" if "sdf_cond" in timing.attributes else "late"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                continue
            for edge, table_kind in tables.items():
                found = timing.children(table_kind)
                if found:
                    arcs[(port, clock, name, edge)] = look_up(found[0], templates, conditions)
    return arcs


def read_figures(path):
    figures = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 6:
                raise CheckError(f"{path}:{number} is not a figure line: {line.strip()}")
            group, port, clock, kind, edge, value = words
            figures.append((group, port, clock, kind, edge, float(value)))
    if not figures:
        raise CheckError(f"{path} holds no figure")
    return figures


def read_constraints(path):
    """Return the output load and the cell derates of the constraints, and refuse port slews."""
    with open(path) as stream:
        text = stream.read()
    for command in ("set_driving_cell", "set_input_transition"):
        if re.search(rf"^\s*{command}\b", text, re.M):
            raise CheckError(f"{path} has {command}, so ports have a slew that the check does not look up")
    loads = re.findall(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]\s*$", text, re.M)
    if len(loads) != 1:
        raise CheckError(f"{path} has {len(loads)} set_load lines for all outputs, not one")
    derates = {}
    for side, value in re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$",
                                  text, re.M):
        derates[side] = float(value)
    if sorted(derates) != ["early", "late"]:
        raise CheckError(f"{path} has no early and late cell derate for the whole design")
    return float(loads[0]), derates


def main():
    parser = argparse.ArgumentParser(description="Compare a timing view with the timer's port figures")
    parser.add_argument("liberty")
    parser.add_argument("figures")
    parser.add_argument("--sdc", required=True, help="constraints that the view and the figures came from")
    parser.add_argument("--tolerance", type=float, default=3.0, help="largest difference in ps")
    arguments = parser.parse_args()

    for path in (arguments.liberty, arguments.figures, arguments.sdc):
        if not os.path.isfile(path):
            print(f"check_view_liberty: FAIL missing input {path}")
            sys.exit(1)
    print(f"check_view_liberty: {arguments.liberty} against {arguments.figures}")

    try:
        load, derates = read_constraints(arguments.sdc)
        with open(arguments.liberty) as stream:
            libraries = parse_liberty(stream.read()).children("library")
        if len(libraries) != 1:
            raise CheckError("the file holds no single library")
        time_unit = libraries[0].attributes.get("time_unit")
        if time_unit != "1ps":
            raise CheckError(f"time unit {time_unit}, not 1ps")
        arcs = model_arcs(libraries[0], load)
        figures = read_figures(arguments.figures)
    except (CheckError, ValueError, IndexError, KeyError, OSError) as error:
        print(f"check_view_liberty: FAIL cannot read the inputs: {error}")
        sys.exit(1)

    # Compare each figure with the model's arc at zero port slew and the constrained load. The
    # model's clock-to-output arcs carry no derate, which the user's timer applies to the block as
    # to any cell, so they are scaled by the constraints' cell derates first.
    print(f"check_view_liberty: clock-to-output arcs scaled by {derates['early']} (early) "
          f"and {derates['late']} (late)")
    failures = 0
    worst = {}
    print(f"check_view_liberty: {'group':<13} {'port':<16} {'arc':<12} {'model':>8} {'timer':>8} {'diff':>6}")
    for group, port, clock, kind, edge, value in figures:
        label = f"{kind} {edge}"
        model = arcs.get((port, clock, kind, edge))
        if model is None:
            print(f"check_view_liberty: FAIL {port} has no {label} arc to {clock} in the Liberty")
            failures += 1
            continue
        if kind in derates:
            model *= derates[kind]
        difference = model - value
        verdict = "" if abs(difference) <= arguments.tolerance else "  FAIL"
        print(f"check_view_liberty: {group:<13} {port:<16} {label:<12} {model:8.2f} {value:8.2f} "
              f"{difference:6.2f}{verdict}")
        if verdict:
            failures += 1
        worst[group] = max(worst.get(group, 0.0), abs(difference))

    # Every arc of the model must have a figure: an arc of a port that the timer leaves untimed,
    # or to a clock that does not capture or launch it, is one the timer does not vouch for
    timed = {(port, clock, kind, edge) for _, port, clock, kind, edge, _ in figures}
    for port, clock, kind, edge in sorted(set(arcs) - timed):
        print(f"check_view_liberty: FAIL {port} has a {kind} {edge} arc to {clock} in the Liberty, "
              f"which the timer does not time")
        failures += 1

    for group, difference in sorted(worst.items()):
        print(f"check_view_liberty: {group} differs by {difference:.2f} ps at most")
    if failures:
        print(f"check_view_liberty: FAIL {failures} of {len(figures)} arcs missing, beyond "
              f"{arguments.tolerance} ps or not timed")
        sys.exit(1)
    print(f"check_view_liberty: PASS {len(figures)} arcs within {arguments.tolerance} ps, "
          f"load {load} fF and each output's own capacitance")


if __name__ == "__main__":
    main()
