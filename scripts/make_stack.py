#!/usr/bin/env python3
# Reduced M1 to M7 stack

import argparse
import os
import re
import sys

# Layers above M7 and the cuts that reach them. V9 and Pad only connect
# through M9, so they go with it.
REMOVED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
REMOVED_GDS = {75, 80, 85, 90, 95, 96}
TOP_LEVEL = 7


def platform_file(*parts):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("make_stack: FLOW_HOME is not set")
    path = os.path.join(flow_home, "platforms", "asap7", *parts)
    if not os.path.isfile(path):
        sys.exit(f"make_stack: missing platform file {path}")
    return path


def reduce_lef(text):
    lines = text.splitlines(keepends=True)
    output = []
    removed = []
    index = 0
    block_start = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)")
    while index < len(lines):
        match = block_start.match(lines[index])
        if not match:
            output.append(lines[index])
            index += 1
            continue

        # Collect one LAYER, VIA or VIARULE block up to its END line
        kind, name = match.groups()
        end = index + 1
        while end < len(lines) and not re.match(r"^END\s", lines[end]):
            end += 1
        block = lines[index:end + 1]

        # Drop the block if it is a removed layer or touches one
        inner_layers = {
            found.group(1)
            for line in block[1:]
            if (found := re.match(r"^\s*LAYER\s+(\S+)\s*;", line))
        }
        if (kind == "LAYER" and name in REMOVED_LAYERS) or inner_layers & set(REMOVED_LAYERS):
            removed.append(f"{kind} {name}")
        else:
            output.extend(block)
        index = end + 1
    return "".join(output), removed


def reduce_rcx(text):
    blocks = re.split(r"\n(?=Metal \d+ )", text)
    header, tables = blocks[0], blocks[1:]

    # Keep the metal count in step with the LEF
    header, count = re.subn(r"LayerCount \d+", f"LayerCount {TOP_LEVEL}", header)
    if count != 1:
        sys.exit("make_stack: no LayerCount in the extraction rules")

    output = [header]
    dropped = 0
    for table in tables:
        title = table.split("\n", 1)[0]
        levels = [int(level) for level in re.findall(r"\d+", title)]
        metal = levels[0]
        neighbours = levels[1:]
        kind = title.split()[2]

        # Drop every table of a removed metal or against one
        if metal > TOP_LEVEL or any(level > TOP_LEVEL for level in neighbours if kind != "RESOVER"):
            dropped += 1
            continue

        # Give the new top metal empty coupling headers, as the kit does for its own top
        if metal == TOP_LEVEL and len(levels) == 1 and kind in ("UNDER", "DIAGUNDER"):
            table = f"{title}\nWIDTH Table 0 entries: \n"
        if metal == TOP_LEVEL and kind == "OVERUNDER":
            dropped += 1
            continue
        output.append(table)

    # Keep the closing line of the file
    last = output[-1]
    if "END DensityModel" not in last:
        output[-1] = last.rstrip("\n") + "\nEND DensityModel 0\n"
    return "\n".join(output), dropped


def reduce_lyt(text, lef_path, lyp_name):
    # Point the LEF/DEF reader at the reduced LEF by absolute path, because
    # relative paths count from the DEF's folder.
    text = re.sub(r"<lef-files>.*?</lef-files>", f"<lef-files>{lef_path}</lef-files>", text)
    text = re.sub(r"<layer-properties_file>.*?</layer-properties_file>",
                  f"<layer-properties_file>{lyp_name}</layer-properties_file>", text)
    text = re.sub(r"<name>.*?</name>", "<name>ASAP7 M1-M7</name>", text, count=1)

    # Remove the map entries, symbols and connections of the removed layers
    for layer in REMOVED_LAYERS:
        text = re.sub(rf"'{layer}(\.[A-Z]+)? : \d+/\d+';?", "", text)
        text = re.sub(rf"\s*<symbols>{layer}='[^']*'</symbols>", "", text)
    text = re.sub(r"\s*<connection>[^<]*\b(?:" + "|".join(REMOVED_LAYERS) + r")\b[^<]*</connection>", "", text)
    text = text.replace(";)", ")")
    return text


def reduce_lyp(text):
    entries = re.split(r"(?= <properties>)", text)
    kept = []
    for entry in entries:
        source = re.search(r"<source>(\d+)/\d+@\d+</source>", entry)
        if source and int(source.group(1)) in REMOVED_GDS:
            continue
        kept.append(entry)
    return "".join(kept)


def leftovers(lef, rules, lyt, lyp):
    faults = []
    for layer in REMOVED_LAYERS:
        if re.search(rf"^\s*LAYER\s+{layer}\b", lef, re.MULTILINE):
            faults.append(f"{layer} left in the LEF")
        if re.search(rf"'{layer}(\.[A-Z]+)? :|\b{layer}='|<connection>[^<]*\b{layer}\b", lyt):
            faults.append(f"{layer} left in the layer map")
    metals = {int(level) for level in re.findall(r"^Metal (\d+) ", rules, re.MULTILINE)}
    if max(metals, default=TOP_LEVEL + 1) > TOP_LEVEL or f"LayerCount {TOP_LEVEL}\n" not in rules:
        faults.append(f"extraction rules reach metal {max(metals, default=0)}")
    numbers = {int(number) for number in re.findall(r"<source>(\d+)/\d+@\d+</source>", lyp)}
    if numbers & REMOVED_GDS:
        faults.append(f"GDS layers {sorted(numbers & REMOVED_GDS)} left in the layer properties")
    return faults


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    print(f"make_stack: wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/stack")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Reduce the technology LEF
    with open(platform_file("lef", "asap7_tech_1x_201209.lef")) as handle:
        lef, removed = reduce_lef(handle.read())
    print(f"make_stack: removed from the LEF: {', '.join(removed)}")
    lef_path = os.path.join(out, "asap7_tech_m7.lef")
    write(lef_path, lef)

    # Reduce the extraction rules
    with open(platform_file("rcx_patterns.rules")) as handle:
        rules, dropped = reduce_rcx(handle.read())
    print(f"make_stack: removed {dropped} extraction tables above M{TOP_LEVEL}")
    write(os.path.join(out, "rcx_m7.rules"), rules)

    # Reduce the KLayout technology and layer properties
    with open(platform_file("KLayout", "asap7.lyp")) as handle:
        lyp = reduce_lyp(handle.read())
    write(os.path.join(out, "asap7_m7.lyp"), lyp)
    with open(platform_file("KLayout", "asap7.lyt")) as handle:
        lyt = reduce_lyt(handle.read(), lef_path, "asap7_m7.lyp")
    write(os.path.join(out, "asap7_m7.lyt"), lyt)

    # Check that nothing above M7 survived in any of the four files
    faults = leftovers(lef, rules, lyt, lyp)
    if faults:
        sys.exit(f"make_stack: {'; '.join(faults)}")
    kept = re.findall(r"^LAYER\s+(\S+)", lef, re.MULTILINE)
    print(f"make_stack: kept in the LEF: {', '.join(kept)}")
    print("make_stack: done")


if __name__ == "__main__":
    main()
