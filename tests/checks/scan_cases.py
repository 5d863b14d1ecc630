#!/usr/bin/env python3
# Small scan netlists for the scan shift check

import os
import sys

CHAINS = 16


def netlist(fault=None):
    """Sixteen short chains with clock buffers, gates and inverters, and one planted fault."""
    lines = [
        "module jtp_top (clk, aclk, rst_n, scan_en, scan_in, scan_out, data_in, data_out);",
        " input clk;",
        " input aclk;",
        " input rst_n;",
        " input scan_en;",
        " input [15:0] scan_in;",
        " output [15:0] scan_out;",
        " input data_in;",
        " output data_out;",
        " wire tie_low;",
        " TIELOx1_ASAP7_75t_L tie (.L(tie_low));",
        " BUFx4_ASAP7_75t_L clock_root (.A(clk), .Y(clk_tree));",
        " BUFx4_ASAP7_75t_L aclk_root (.A(aclk), .Y(aclk_tree));",
        " ICGx1_ASAP7_75t_L gate_core (.CLK(clk_tree), .ENA(rst_n), .SE("
        + ("tie_low" if fault == "gate" else "scan_en") + "), .GCLK(clk_gated));",
    ]
    outputs = {}
    for chain in range(CHAINS):
        length = 3 + chain % 4
        previous = f"scan_in[{chain}]"
        for place in range(length):
            name = f"\\u_unit_{chain}.state_reg[{place}] "
            clock = "aclk_tree" if chain == 15 else ("clk_gated" if chain % 3 == 0 else "clk_tree")
            if fault == "clock" and chain == 4 and place == 1:
                clock = "aclk_tree"
            scan_input = previous
            if fault == "open" and chain == 5 and place == 2:
                scan_input = "tie_low"
            # Put an inverter between some stages, as repair may do
            if place == 1 and chain % 2:
                lines.append(f" INVx1_ASAP7_75t_SL inv_{chain} (.A({previous}), .Y(inverted_{chain}));")
                scan_input = f"inverted_{chain}" if scan_input == previous else scan_input
            data = "data_in" if place == 0 else f"q_{chain}_{place - 1}"
            lines.append(f" SDFHx1_ASAP7_75t_L {name}(.CLK({clock}), .D({data}), .SE(scan_en), "
                         f".SI({scan_input}), .QN(q_{chain}_{place}));")
            previous = f"q_{chain}_{place}"
        outputs[chain] = previous
    if fault == "crossed":
        outputs[2], outputs[3] = outputs[3], outputs[2]
    for chain in range(CHAINS):
        lines.append(f" BUFx2_ASAP7_75t_L out_{chain} (.A({outputs[chain]}), .Y(scan_out[{chain}]));")
    lines.append(" assign data_out = q_0_0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for fault in (None, "open", "crossed", "clock", "gate"):
        with open(os.path.join(folder, f"scan_{fault or 'good'}.v"), "w") as handle:
            handle.write(netlist(fault))
    print(f"scan_cases: wrote five netlists in {folder}")


if __name__ == "__main__":
    main()
