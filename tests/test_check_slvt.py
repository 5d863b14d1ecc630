#!/usr/bin/env python3
# SLVT share check on small netlists

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_slvt.py")
WORK = os.path.join(ROOT, "build", "tests", "check_slvt")


def netlist(name, cells):
    lines = [f"module {name} (a, y);", "  input a;", "  output y;"]
    for number, cell in enumerate(cells):
        lines += [f"  {cell} u_{number} (", "    .A(a),", "    .Y(y)", "  );"]
    lines.append("endmodule")
    path = os.path.join(WORK, f"{name}.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def run_case(name, cells, expect_pass):
    result = subprocess.run([sys.executable, CHECK, netlist(name, cells)], capture_output=True, text=True)
    passed = (result.returncode == 0) == expect_pass
    print(f"test_check_slvt: {name}: exit {result.returncode}, {'ok' if passed else 'WRONG'}")
    if not passed:
        print(result.stdout + result.stderr)
    return passed


def main():
    os.makedirs(WORK, exist_ok=True)

    # Build netlists just under, at and over the 28% limit
    lvt = "BUFx2_ASAP7_75t_L"
    slvt = "BUFx2_ASAP7_75t_SL"
    cases = [
        ("share_27", [slvt] * 27 + [lvt] * 73, True),
        ("share_28", [slvt] * 28 + [lvt] * 72, True),
        ("share_29", [slvt] * 29 + [lvt] * 71, False),
        ("empty", [], False),
    ]
    results = [run_case(*case) for case in cases]
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
