#!/usr/bin/env python3
# Gate-level reset stand-ins for the four-state check

import os
import sys

PORTS = [
    ("input", "clk", 1), ("input", "rst_n", 1), ("input", "aclk", 1), ("input", "aresetn", 1),
    ("output", "irq", 1), ("input", "csi_tvalid", 1), ("output", "csi_tready", 1),
    ("input", "csi_tdata", 64), ("input", "csi_tlast", 1), ("input", "csi_tuser", 2),
    ("output", "phy_valid", 1), ("input", "phy_ready", 1), ("output", "phy_data", 64),
    ("output", "phy_first", 1), ("output", "phy_last", 1), ("input", "axil_awvalid", 1),
    ("output", "axil_awready", 1), ("input", "axil_awaddr", 8), ("input", "axil_wvalid", 1),
    ("output", "axil_wready", 1), ("input", "axil_wdata", 32), ("input", "axil_wstrb", 4),
    ("output", "axil_bvalid", 1), ("input", "axil_bready", 1), ("output", "axil_bresp", 2),
    ("input", "axil_arvalid", 1), ("output", "axil_arready", 1), ("input", "axil_araddr", 8),
    ("output", "axil_rvalid", 1), ("input", "axil_rready", 1), ("output", "axil_rdata", 32),
    ("output", "axil_rresp", 2), ("input", "scan_en", 1), ("input", "scan_in", 16),
    ("output", "scan_out", 16),
]


def netlist(shut):
    """A gated state bit behind phy_valid. With shut, its gate stays closed during reset."""
    lines = [f"module jtp_top ({', '.join(name for _, name, _ in PORTS)});"]
    for direction, name, width in PORTS:
        lines.append(f" {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    lines += [
        " TIELOx1_ASAP7_75t_L tie_low (.L(low));",
        " TIEHIx1_ASAP7_75t_L tie_high (.H(high));",
        " DFFHQNx1_ASAP7_75t_L reset_reg (.D(rst_n), .CLK(clk), .QN(reset));",
        " DFFHQNx1_ASAP7_75t_L areset_reg (.D(aresetn), .CLK(aclk), .QN(areset));",
        " DFFHQNx1_ASAP7_75t_L ready_reg (.D(reset), .CLK(clk), .QN(csi_tready));",
        f" ICGx1_ASAP7_75t_L output_gate (.CLK(clk), .ENA({'low' if shut else 'reset'}), .SE(scan_en), "
        ".GCLK(output_clk));",
        " NOR2xp33_ASAP7_75t_L pending_next (.A(reset), .B(pending_n), .Y(pending_d));",
        " DFFHQNx1_ASAP7_75t_L pending_reg (.D(pending_d), .CLK(output_clk), .QN(pending_n));",
        " OR2x2_ASAP7_75t_L valid_next (.A(pending_n), .B(reset), .Y(valid_d));",
    ]
    for name in ("phy_valid", "phy_first", "phy_last"):
        lines.append(f" DFFHQNx1_ASAP7_75t_L {name}_reg (.D(valid_d), .CLK(clk), .QN({name}));")
    for name in ("axil_awready", "axil_wready", "axil_bvalid", "axil_arready", "axil_rvalid"):
        lines.append(f" DFFHQNx1_ASAP7_75t_L {name}_reg (.D(areset), .CLK(aclk), .QN({name}));")
    lines.append(" DFFHQNx1_ASAP7_75t_L irq_reg (.D(high), .CLK(aclk), .QN(irq));")
    for name, width in (("phy_data", 64), ("axil_bresp", 2), ("axil_rdata", 32), ("axil_rresp", 2),
                        ("scan_out", 16)):
        for bit in range(width):
            lines.append(f" assign {name}[{bit}] = low;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for shut in (False, True):
        path = os.path.join(folder, f"four_state_gates_{'shut' if shut else 'good'}.v")
        with open(path, "w") as handle:
            handle.write(netlist(shut))
    print(f"four_state_gates: wrote two netlists in {folder}")


if __name__ == "__main__":
    main()
