#!/usr/bin/env python3
# GDS layers above M7

import sys

import klayout.db as db

# GDS layer numbers of V7, M8, V8, M9, V9 and Pad in the ASAP7 layer map
ABOVE_M7 = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9", 96: "Pad"}


def shapes_above_m7(path):
    layout = db.Layout()
    layout.read(path)
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in ABOVE_M7:
            continue
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if count:
            found[f"{ABOVE_M7[info.layer]} ({info.layer}/{info.datatype})"] = count
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_gds_layers.py FILE.gds")
    path = sys.argv[1]
    print(f"check_gds_layers: reading {path}")
    found = shapes_above_m7(path)
    for layer, count in sorted(found.items()):
        print(f"check_gds_layers: {count} shapes on {layer}")
    if found:
        print("check_gds_layers: FAIL, shapes above M7")
        sys.exit(1)
    print("check_gds_layers: PASS, no shape above M7")


if __name__ == "__main__":
    main()
