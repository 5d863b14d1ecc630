#!/usr/bin/env python3
# GDS layer check on drawn cases

import os
import subprocess
import sys

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_gds_layers.py")
WORK = os.path.join(ROOT, "build", "tests", "gds_layers")


def draw(name, layers):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("jtp_case")
    for number in layers:
        index = layout.layer(number, 0)
        top.shapes(index).insert(db.Box(0, 0, 400, 4000))
    path = os.path.join(WORK, f"{name}.gds")
    layout.write(path)
    return path


def run_case(name, layers, expect_pass):
    path = draw(name, layers)
    result = subprocess.run([sys.executable, CHECK, path], capture_output=True, text=True)
    passed = (result.returncode == 0) == expect_pass
    verdict = "ok" if passed else "WRONG"
    print(f"test_gds_layers: {name}: exit {result.returncode}, {verdict}")
    if not passed:
        print(result.stdout + result.stderr)
    return passed


def main():
    os.makedirs(WORK, exist_ok=True)

    # Draw one clean case and one case for each layer above M7
    cases = [("m1_to_m7", [19, 20, 30, 40, 50, 60, 65, 70], True)]
    cases += [(f"layer_{number}", [70, number], False) for number in (75, 80, 85, 90, 95, 96)]

    results = [run_case(name, layers, expect_pass) for name, layers, expect_pass in cases]
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
