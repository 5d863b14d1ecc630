#!/usr/bin/env python3
# Register renaming (scripts/rtl_register_names.py) on small netlists and DEFs

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "rtl_register_names.py")
WORK = os.path.join(ROOT, "build", "tests", "rtl_register_names")
LANES = 8


def register_names(lanes=LANES, drop=None, extra=None):
    """The flip-flop names of the QR tree as synthesis writes them."""
    names = [f"u_qr.u_tree.in_length[{lane}][{bit}]" for lane in range(lanes) for bit in range(6)]
    names += [f"u_qr.u_tree.length[{bit}]" for bit in range(6)]
    names = [name for name in names if name != drop]
    return names + (extra or [])


def verilog(names):
    lines = ["module jtp_top (clk);", "  input clk;"]
    for number, name in enumerate(names):
        lines += [f"  DFFHQNx1_ASAP7_75t_L \\{name}$_DFF_P_  (", f"    .QN(_{number}_),",
                  "    .CLK(clk),", f"    .D(_{number}_)", "  );"]
    lines += ["  DFFHQNx1_ASAP7_75t_L \\u_qr.u_tree.in_re[1][5]$_DFF_P_  (", "    .QN(q),",
              "    .CLK(clk),", "    .D(q)", "  );", "endmodule"]
    return "\n".join(lines) + "\n"


def def_text(names):
    lines = ["DESIGN jtp_top ;", f"COMPONENTS {len(names)} ;"]
    for name in names:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"    - {escaped}$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;")
    lines += ["END COMPONENTS", "NETS 1 ;", "    - clk"]
    for name in names:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"      ( {escaped}$_DFF_P_ CLK )")
    lines += ["    ;", "END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def run_case(name, text, suffix, expect_pass, expect=(), absent=()):
    source = os.path.join(WORK, f"{name}.{suffix}")
    target = os.path.join(WORK, f"{name}.out.{suffix}")
    with open(source, "w") as handle:
        handle.write(text)
    if os.path.exists(target):
        os.remove(target)
    result = subprocess.run([sys.executable, SCRIPT, source, target], capture_output=True,
                            text=True)
    good = (result.returncode == 0) == expect_pass
    if good and expect_pass:
        with open(target) as handle:
            out = handle.read()
        good = all(item in out for item in expect) and not any(item in out for item in absent)
    print(f"test_rtl_register_names: {name}: exit {result.returncode}, {'ok' if good else 'WRONG'}")
    if not good:
        print(result.stdout + result.stderr)
    return good


def main():
    os.makedirs(WORK, exist_ok=True)
    names = register_names()
    # Each flip-flop keeps its connections: number k drives _k_, and [l][b] is number 6 l + b
    renamed = ["\\u_qr.u_tree.in_length[47]$_DFF_P_  (\n    .QN(_5_)",
               "\\u_qr.u_tree.in_length[41]$_DFF_P_  (\n    .QN(_11_)",
               "\\u_qr.u_tree.in_length[0]$_DFF_P_  (\n    .QN(_42_)",
               "\\u_qr.tree_length[5]$_DFF_P_  (\n    .QN(_53_)",
               "\\u_qr.u_tree.in_re[1][5]$_DFF_P_"]
    gone = ["in_length[0][5]", "in_length[1][5]", "u_tree.length["]
    def_renamed = ["u_qr.u_tree.in_length\\[41\\]$_DFF_P_ SDFHx1", "( u_qr.tree_length\\[0\\]$_DFF_P_ CLK )"]
    cases = [
        # Element 0 goes to the top bits: [0][5] -> 47, [1][5] -> 41, [7][0] -> 0
        ("verilog", verilog(names), "v", True, renamed, gone),
        ("def", def_text(names), "def", True, def_renamed, ["in_length\\[1\\]\\[5\\]"]),
        # A flip-flop missing, a name taken already, and a netlist renamed twice all fail
        ("missing", verilog(register_names(drop="u_qr.u_tree.length[3]")), "v", False),
        ("taken", verilog(register_names(extra=["u_qr.tree_length[2]"])), "v", False),
        ("empty", "module jtp_top (clk);\n  input clk;\nendmodule\n", "v", False),
    ]
    results = [run_case(*case) for case in cases]
    # Running the script on its own output fails, since the new names are taken
    twice = os.path.join(WORK, "verilog.out.v")
    result = subprocess.run([sys.executable, SCRIPT, twice, twice + ".again"], capture_output=True,
                            text=True)
    print(f"test_rtl_register_names: twice: exit {result.returncode}, "
          f"{'ok' if result.returncode != 0 else 'WRONG'}")
    results.append(result.returncode != 0)
    # --reverse gives the synthesis names back, byte for byte
    back = os.path.join(WORK, "verilog.back.v")
    result = subprocess.run([sys.executable, SCRIPT, "--reverse", twice, back], capture_output=True,
                            text=True)
    with open(os.path.join(WORK, "verilog.v")) as first, open(back) as second:
        same = result.returncode == 0 and first.read() == second.read()
    print(f"test_rtl_register_names: reverse: exit {result.returncode}, {'ok' if same else 'WRONG'}")
    results.append(same)
    # and fails on a netlist that has them already
    result = subprocess.run([sys.executable, SCRIPT, "--reverse", back, back + ".again"],
                            capture_output=True, text=True)
    print(f"test_rtl_register_names: reverse twice: exit {result.returncode}, "
          f"{'ok' if result.returncode != 0 else 'WRONG'}")
    results.append(result.returncode != 0)
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
