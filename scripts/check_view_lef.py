#!/usr/bin/env python3
# Abstract pins against the layout

import argparse
import os
import re
import sys

# Shape offsets of a DEF pin, turned by its orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class CheckError(Exception):
    pass


def read_lef(path):
    """Return the macro's size in nm and its pins: name -> (direction, use, [(layer, rect)])."""
    with open(path) as stream:
        text = re.sub(r"#.*", "", stream.read())
    statements = [line.split() for line in re.split(r";|\n", text)]
    statements = [words for words in statements if words]

    size = None
    pins = {}
    pin = None
    layer = None
    in_obstruction = False
    for words in statements:
        keyword = words[0]
        if keyword == "SIZE":
            size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif keyword == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
            raise CheckError(f"the LEF gives the macro an origin of {words[1]} {words[2]}")
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "END" and len(words) == 2 and pin is not None and words[1] in pins:
            pin = None
        elif keyword == "END" and in_obstruction and len(words) == 1 and pin is None:
            in_obstruction = False
        elif pin is None:
            continue
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [round(float(value) * 1000) for value in words[1:] if value != "MASK"][-4:]
            x1, y1, x2, y2 = values
            pin["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif keyword in ("POLYGON", "VIA"):
            raise CheckError(f"the LEF pin has a {keyword}, which this check does not read")
    if size is None:
        raise CheckError("the LEF has no SIZE")
    return size, pins


def def_statements(path):
    """Yield the die area, the database unit and the statements of the PINS section."""
    units = None
    die = None
    in_pins = False
    pending = ""
    with open(path) as stream:
        for line in stream:
            if in_pins:
                if line.strip().startswith("END PINS"):
                    return
                pending += " " + line.strip()
                while ";" in pending:
                    statement, pending = pending.split(";", 1)
                    yield "pin", statement.split()
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                yield "units", units
            elif line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    raise CheckError("the DEF die is not a rectangle")
                die = (min(points[0], points[2]), min(points[1], points[3]),
                       max(points[0], points[2]), max(points[1], points[3]))
                yield "die", die
            elif line.startswith("PINS "):
                in_pins = True
    raise CheckError("the DEF has no complete PINS section")


def read_def(path):
    """Return the die in DEF units, the units and the pins as read_lef gives them, in nm."""
    die = None
    units = None
    pins = {}
    for kind, value in def_statements(path):
        if kind == "units":
            units = value
        elif kind == "die":
            die = value
        elif kind == "pin":
            if not value:
                continue
            pins[value[1]] = parse_def_pin(value)
    if units is None or die is None:
        raise CheckError("the DEF has no units or no die area")
    scale = 1000 / units
    for pin in pins.values():
        pin["shapes"] = [(layer, tuple(round(value * scale) for value in rect))
                         for layer, rect in pin["shapes"]]
    die = tuple(round(value * scale) for value in die)
    return die, pins


def parse_def_pin(words):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    relative = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT":
            place_shapes(pin, relative, None)
            relative = []
        elif word == "LAYER":
            layer = words[index + 1]
            numbers = []
            cursor = index + 2
            while len(numbers) < 4:
                token = words[cursor]
                if token in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    cursor += 2
                    continue
                if token not in ("(", ")"):
                    numbers.append(int(token))
                cursor += 1
            relative.append((layer, numbers))
            index = cursor - 1
        elif word in ("POLYGON", "VIA"):
            raise CheckError(f"DEF pin {words[1]} has a {word}, which this check does not read")
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            place_shapes(pin, relative, (x, y, orientation))
            relative = []
            index += 5
        index += 1
    if relative:
        raise CheckError(f"DEF pin {words[1]} has shapes without a placement")
    return pin


def place_shapes(pin, relative, placement):
    if not relative:
        return
    if placement is None:
        raise CheckError("a DEF pin port has shapes without a placement")
    x, y, orientation = placement
    turn = ORIENTATIONS[orientation]
    for layer, (x1, y1, x2, y2) in relative:
        ax, ay = turn(x1, y1)
        bx, by = turn(x2, y2)
        pin["shapes"].append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))


def side(shapes, die):
    """Name the die edge that the pin's shapes lie nearest to."""
    x1 = min(rect[0] for _, rect in shapes)
    y1 = min(rect[1] for _, rect in shapes)
    x2 = max(rect[2] for _, rect in shapes)
    y2 = max(rect[3] for _, rect in shapes)
    gaps = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
    return min(gaps, key=gaps.get)


def compare(lef_size, lef_pins, die, def_pins):
    failures = []
    lef_die = (0, 0, lef_size[0], lef_size[1])
    width, height = die[2] - die[0], die[3] - die[1]
    if (width, height) != lef_size:
        failures.append(f"LEF size {lef_size[0]} x {lef_size[1]} nm, DEF die {width} x {height} nm")

    # Compare the pin names both ways
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"{name} is in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"{name} is in the LEF, not in the DEF")

    # Compare direction, use, layers, side and shapes of each pin
    sides = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        for field in ("direction", "use"):
            if lef_pin[field] != def_pin[field]:
                failures.append(f"{name} {field} {lef_pin[field]} in the LEF, {def_pin[field]} in the DEF")
        lef_layers = sorted({layer for layer, _ in lef_pin["shapes"]})
        def_layers = sorted({layer for layer, _ in def_pin["shapes"]})
        if not lef_layers or not def_layers:
            failures.append(f"{name} has no shape in the {'LEF' if not lef_layers else 'DEF'}")
            continue
        if lef_layers != def_layers:
            failures.append(f"{name} on {' '.join(lef_layers)} in the LEF, {' '.join(def_layers)} in the DEF")
            continue
        if def_pin["use"] in ("POWER", "GROUND"):
            continue
        lef_side = side(lef_pin["shapes"], lef_die)
        def_side = side(def_pin["shapes"], die)
        if lef_side != def_side:
            failures.append(f"{name} on the {lef_side} edge in the LEF, the {def_side} edge in the DEF")
            continue
        sides[def_side] = sides.get(def_side, 0) + 1
        moved = [(layer, (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]))
                 for layer, (x1, y1, x2, y2) in def_pin["shapes"]]
        if sorted(lef_pin["shapes"]) != sorted(moved):
            failures.append(f"{name} shapes {sorted(lef_pin['shapes'])} in the LEF, {sorted(moved)} in the DEF")
    return failures, sides


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract LEF's pins with the DEF's")
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    arguments = parser.parse_args()

    for path in (arguments.lef, arguments.def_file):
        if not os.path.isfile(path):
            print(f"check_view_lef: FAIL missing input {path}")
            sys.exit(1)
    print(f"check_view_lef: {arguments.lef} against {arguments.def_file}")

    try:
        lef_size, lef_pins = read_lef(arguments.lef)
        die, def_pins = read_def(arguments.def_file)
    except (CheckError, ValueError, IndexError, KeyError) as error:
        print(f"check_view_lef: FAIL cannot read the pins: {error}")
        sys.exit(1)

    failures, sides = compare(lef_size, lef_pins, die, def_pins)
    power = sorted(name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND"))
    print(f"check_view_lef: {len(lef_pins)} pins in the LEF, {len(def_pins)} in the DEF")
    print("check_view_lef: signal pins by edge: "
          + ", ".join(f"{edge} {count}" for edge, count in sorted(sides.items())))
    print(f"check_view_lef: supply pins compared by layer only: {' '.join(power)}")
    for failure in failures[:40]:
        print(f"check_view_lef: FAIL {failure}")
    if len(failures) > 40:
        print(f"check_view_lef: FAIL and {len(failures) - 40} more")
    if failures or not def_pins:
        sys.exit(1)
    print("check_view_lef: PASS names, layers, edges and shapes of every pin")


if __name__ == "__main__":
    main()
