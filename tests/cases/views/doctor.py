#!/usr/bin/env python3
# Doctored copies of the hand-off views

import re
import sys

# Each case names the view it spoils and what it does to it
CASES = {
    "lef_missing_pin": "drop csi_tvalid from the abstract",
    "lef_layer": "move phy_valid from M4 to M5 in the abstract",
    "lef_side": "mirror csi_tvalid from the west edge to the east edge of the abstract",
    "lib_setup": "add 25 ps to the setup of csi_tvalid",
    "lib_clock_to_output": "take 25 ps off the latest clock-to-output of phy_valid",
    "lib_missing_hold": "drop the hold arc of rst_n",
    "written_hold": "add 1 ps to the hold of csi_tvalid in the model as the writer gave it",
    "lib_untimed_arc": "give scan_en, which is held constant, the setup arc of csi_tvalid",
    "lib_output_capacitance": "add 10 fF to the capacitance of phy_valid, which the timer adds to its load",
    "gds_m8": "draw one shape on M8 in the top cell",
}


def pin_block(text, start, end):
    """Return the span of the first block that begins with start and ends with end."""
    first = text.index(start)
    last = text.index(end, first) + len(end)
    return first, last


def spoil_block(text, start, end, change):
    first, last = pin_block(text, start, end)
    block = text[first:last - len(end)]
    changed = change(block)
    if changed == block:
        sys.exit(f"doctor: nothing changed between '{start}' and '{end}'")
    return text[:first] + changed + text[last - len(end):]


def shift_values(block, amount):
    """Add amount to every number of every values() list in a block."""
    def shift_list(match):
        numbers = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + amount:.2f}",
                         match.group(1))
        return f"values({numbers})"
    return re.sub(r"values\(([^)]*)\)", shift_list, block, flags=re.S)


def timing_groups(block):
    """Split a pin block into the text before its timing groups and the groups themselves."""
    parts = re.split(r"(?=\n\s*timing\(\) \{)", block)
    return parts[0], parts[1:]


def change_arc(block, select, change):
    head, groups = timing_groups(block)
    return head + "".join(change(group) if select(group) else group for group in groups)


def mirror_rects(block, width):
    def mirror(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return f"RECT  {width - x2:g} {y1:g} {width - x1:g} {y2:g}"
    return re.sub(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", mirror, block)


def draw_m8(source, target):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    layer = layout.layer(80, 0)
    top.shapes(layer).insert(db.Box(0, 0, int(4 / layout.dbu), int(4 / layout.dbu)))
    layout.write(target)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CASES:
        sys.exit("usage: doctor.py CASE SOURCE TARGET, with CASE one of " + ", ".join(CASES))
    case, source, target = sys.argv[1:]
    print(f"doctor: {case}: {CASES[case]}")

    if case == "gds_m8":
        draw_m8(source, target)
        return

    with open(source) as stream:
        text = stream.read()
    if case == "lef_missing_pin":
        first, last = pin_block(text, "  PIN csi_tvalid\n", "  END csi_tvalid\n")
        text = text[:first] + text[last:]
    elif case == "lef_layer":
        text = spoil_block(text, "  PIN phy_valid\n", "  END phy_valid\n",
                           lambda block: block.replace("LAYER M4 ;", "LAYER M5 ;"))
    elif case == "lef_side":
        width = float(re.search(r"SIZE ([\d.]+) BY", text).group(1))
        text = spoil_block(text, "  PIN csi_tvalid\n", "  END csi_tvalid\n",
                           lambda block: mirror_rects(block, width))
    elif case == "lib_setup":
        text = spoil_block(text, 'pin("csi_tvalid")', "\n    }\n", lambda block: change_arc(
            block, lambda group: "setup_rising" in group, lambda group: shift_values(group, 25)))
    elif case == "lib_clock_to_output":
        text = spoil_block(text, 'pin("phy_valid")', "\n    }\n", lambda block: change_arc(
            block, lambda group: "rising_edge" in group and "sdf_cond" not in group,
            lambda group: re.sub(r"(cell_(?:rise|fall)\([^)]*\) \{\s*)(values\([^)]*\))",
                                 lambda match: match.group(1) + shift_values(match.group(2), -25), group)))
    elif case == "lib_output_capacitance":
        text = spoil_block(text, 'pin("phy_valid")', "timing()", lambda block: re.sub(
            r"(\n\s*capacitance : )([\d.]+);",
            lambda match: f"{match.group(1)}{float(match.group(2)) + 10:.4f};", block, count=1))
    elif case == "lib_untimed_arc":
        first, last = pin_block(text, 'pin("csi_tvalid")', "\n    }\n")
        _, groups = timing_groups(text[first:last - len("\n    }\n")])
        setup = [group for group in groups if "setup_rising" in group]
        if len(setup) != 1:
            sys.exit(f"doctor: csi_tvalid has {len(setup)} setup arcs, not one")
        text = spoil_block(text, 'pin("scan_en")', "\n    }\n", lambda block: block + setup[0])
    elif case == "written_hold":
        text = spoil_block(text, 'pin("csi_tvalid")', "\n    }\n", lambda block: change_arc(
            block, lambda group: "hold_rising" in group, lambda group: shift_values(group, 1)))
    elif case == "lib_missing_hold":
        text = spoil_block(text, 'pin("rst_n")', "\n    }\n", lambda block: change_arc(
            block, lambda group: "hold_rising" in group, lambda group: ""))

    with open(target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
