#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys

CHAINS = 16
CLOCK_OF_CHAIN = ["clk"] * 15 + ["aclk"]
MARGIN = 64

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def log(message):
    print(f"scan_shift: {message}", flush=True)


class Netlist:
    """Flat gate-level netlist of one module, enough to trace chains and clocks."""

    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
        body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.DOTALL)
        if not body:
            raise ValueError(f"no module {top} in {path}")
        self.ports = {}
        self.instances = {}
        self.alias = {}
        for statement in body.group(1).split(";"):
            self.read_statement(" ".join(statement.split()))

    def read_statement(self, statement):
        declaration = re.match(r"^(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[(\d+):(\d+)\])?\s*(.*)$", statement)
        if declaration:
            direction, _, high, low, names = declaration.groups()
            for name in names.split(","):
                name = name.strip()
                if name:
                    width = abs(int(high) - int(low)) + 1 if high else 0
                    self.ports[name] = (direction, width)
            return
        assignment = re.match(r"^assign\s+(\S+(?: \])?)\s*=\s*(\S+)$", statement)
        if assignment:
            left, right = (self.net(side) for side in assignment.groups())
            self.join(left, right)
            return
        instance = re.match(r"^(\w+)\s+(?:#\(.*?\)\s*)?(\\\S+|\w[\w$]*)\s*\((.*)\)$", statement)
        if instance and instance.group(1) not in ("module", "wire", "reg", "supply0", "supply1"):
            cell, name, connections = instance.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
                if net and not net.startswith("{"):
                    pins[pin] = self.net(net)
            self.instances[name] = (cell, pins)

    @staticmethod
    def net(text):
        text = text.strip()
        if text.startswith("\\"):
            return text.split()[0]
        return text.replace(" ", "")

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def index(self):
        self.loads = {}
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_net = {}
        for port, (_, width) in self.ports.items():
            bits = [f"{port}[{bit}]" for bit in range(width)] if width else [port]
            for bit in bits:
                self.port_net[self.find(bit)] = bit

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)


def trace_clock(netlist, net):
    """Follow a clock pin's net back through buffers, inverters and gates to a port."""
    for _ in range(64):
        if net in netlist.port_net:
            return netlist.port_net[net]
        if net not in netlist.driver:
            return "undriven"
        name, _ = netlist.driver[net]
        cell = netlist.cell(name)
        if CLOCK_GATE.match(cell):
            net = netlist.pin(name, "CLK")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.pin(name, "A")
        else:
            return f"{cell} {name}"
    return "too deep"


def next_stop(netlist, net):
    """Find where a chain net leads, through buffers and inverters.

    Returns a list of (kind, name, inversions), kind being 'flop' or 'port'."""
    found = []
    frontier = [(net, 0)]
    seen = {net}
    for _ in range(64):
        following = []
        for current, inversions in frontier:
            if current in netlist.port_net:
                found.append(("port", netlist.port_net[current], inversions))
            for name, pin in netlist.loads.get(current, []):
                cell = netlist.cell(name)
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = netlist.pin(name, "Y")
                    if output and output not in seen:
                        seen.add(output)
                        following.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
        frontier = following
    return found


def trace_chain(netlist, chain):
    """Walk chain from scan_in through the SI pins to scan_out. Returns flops, parities, end, fault."""
    start = netlist.find(f"scan_in[{chain}]")
    flops = []
    parities = []
    parity = 0
    net = start
    on_chain = set()
    while True:
        stops = next_stop(netlist, net)
        flop_stops = [stop for stop in stops if stop[0] == "flop"]
        port_stops = [stop for stop in stops if stop[0] == "port" and stop[1].startswith("scan_out")]
        where = f"after {flops[-1]}" if flops else "at scan_in"
        if len(flop_stops) > 1:
            return flops, parities, None, f"forks {where} into {len(flop_stops)} scan inputs"
        if flop_stops:
            _, name, inversions = flop_stops[0]
            if name in on_chain:
                return flops, parities, None, f"loops back to {name}"
            on_chain.add(name)
            # The scan flip-flop's only output is QN, which inverts what it took
            parity ^= (inversions + 1) & 1
            flops.append(name)
            parities.append(parity)
            net = netlist.pin(name, "QN")
            if net is None:
                return flops, parities, None, f"{name} has no QN connection"
            continue
        if port_stops:
            _, port, inversions = port_stops[0]
            return flops, parities + [parity ^ (inversions & 1)], port, None
        return flops, parities, None, f"is open {where}"


def lag_fit(samples, pattern, bit):
    """Return (length, parity) that explains the samples of one chain output, or None."""
    count = len(samples)
    sent = "".join(word[bit] for word in pattern)
    tail_length = min(MARGIN, count)
    tail = samples[count - tail_length:]
    if any(value not in "01" for value in tail):
        return None
    flipped = {"0": "1", "1": "0"}
    for parity, wanted in ((0, tail), (1, "".join(flipped[value] for value in tail))):
        position = sent.find(wanted)
        while position >= 0:
            # Sample k shows the bit sent at k - length + 1
            length = count - tail_length - position + 1
            if length >= 1 and all(
                    samples[k] == (sent[k - length + 1] if not parity else flipped[sent[k - length + 1]])
                    for k in range(length - 1, count)):
                return length, parity
            position = sent.find(wanted, position + 1)
    return None


def write_bench(netlist, top, work, cycles, chains):
    ports = []
    for port, (direction, width) in netlist.ports.items():
        if port in ("clk", "aclk", "scan_en", "scan_in", "scan_out"):
            ports.append(f"    .{port}({port})")
        elif direction == "input":
            ports.append(f"    .{port}('0)")
        else:
            ports.append(f"    .{port}()")
    peeks = []
    for chain, (flops, _, _, _) in enumerate(chains):
        for flop in flops:
            peeks.append(f'    $fwrite(state, "%b", dut.{flop} .QN);')
        peeks.append('    $fwrite(state, "\\n");')
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  logic clk = 1'b0;",
        "  logic aclk = 1'b0;",
        "  logic scan_en = 1'b1;",
        "  logic [15:0] scan_in = '0;",
        "  wire [15:0] scan_out;",
        f"  logic [15:0] pattern [0:{cycles - 1}];",
        "  integer samples;",
        "  integer state;",
        "",
        f"  {top} dut (",
        ",\n".join(ports),
        "  );",
        "",
        "  // Shift one phase at 100 MHz with the chosen clocks",
        "  task automatic shift(input string phase, input bit use_clk, input bit use_aclk);",
        f'    $readmemb({{"{work}/", phase, ".in"}}, pattern);',
        f'    samples = $fopen({{"{work}/", phase, ".out"}}, "w");',
        f'    $display("scan_shift: phase %s, {cycles} cycles", phase);',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = pattern[cycle];",
        "      #5;",
        "      clk = use_clk;",
        "      aclk = use_aclk;",
        "      #5;",
        "      clk = 1'b0;",
        "      aclk = 1'b0;",
        "      #1;",
        '      $fwrite(samples, "%b\\n", scan_out);',
        "    end",
        "    $fclose(samples);",
        "  endtask",
        "",
        "  initial begin",
        '    shift("both", 1\'b1, 1\'b1);',
        "",
        "    // Record every chain's flip-flops in chain order",
        f'    state = $fopen("{work}/both.state", "w");',
        *peeks,
        "    $fclose(state);",
        "",
        '    shift("clk", 1\'b1, 1\'b0);',
        '    shift("aclk", 1\'b0, 1\'b1);',
        '    $display("scan_shift: simulation done");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = os.path.join(work, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def read_samples(path, cycles):
    with open(path) as handle:
        words = [line.strip() for line in handle if line.strip()]
    if len(words) != cycles:
        raise ValueError(f"{path} has {len(words)} samples, not {cycles}")
    # Bit 0 of the bus is the last character
    return ["".join(word[CHAINS - 1 - bit] for word in words) for bit in range(CHAINS)]


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("netlist", nargs="?", default=os.path.join(root, "build/pd/routed.v"))
    parser.add_argument("--top", default="jtp_top")
    parser.add_argument("--cells", default=os.path.join(root, "build/checks/cells/asap7_cells.v"))
    parser.add_argument("--models", nargs="*", default=[os.path.join(root, "tb/models/fakeram_256x64.sv")])
    parser.add_argument("--work", default=os.path.join(root, "build/checks/scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    simulator = os.environ.get("SIM", os.path.join(root, "tools/run_sim.sh"))

    # Refuse to judge without every input
    for path in [args.netlist, args.cells] + args.models:
        if not os.path.isfile(path):
            log(f"FAIL missing input {path}")
            return 1
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    # Read the netlist
    log(f"reading {args.netlist}")
    try:
        netlist = Netlist(args.netlist, args.top)
    except ValueError as error:
        log(f"FAIL {error}")
        return 1
    netlist.index()
    for port, width in (("scan_in", CHAINS), ("scan_out", CHAINS), ("scan_en", 0), ("clk", 0), ("aclk", 0)):
        if netlist.ports.get(port, (None, None))[1] != width:
            log(f"FAIL port {port} is missing or not {width or 1} bits wide")
            return 1
    scan_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    plain_flops = [name for name, (cell, _) in netlist.instances.items() if PLAIN_FLOP.match(cell)]
    log(f"{len(netlist.instances)} instances, {len(scan_flops)} scan flip-flops, "
        f"{len(plain_flops)} other storage cells")

    # Trace the chains through the netlist
    faults = []
    chains = []
    for chain in range(CHAINS):
        flops, parities, end, fault = trace_chain(netlist, chain)
        chains.append((flops, parities, end, fault))
        if fault:
            faults.append(f"chain {chain} {fault}")
        elif end != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends at {end}")
        clocks = {}
        for flop in flops:
            clocks.setdefault(trace_clock(netlist, netlist.pin(flop, "CLK")), []).append(flop)
        for clock, members in clocks.items():
            if clock != CLOCK_OF_CHAIN[chain]:
                faults.append(f"chain {chain} holds {len(members)} flip-flops on {clock}, "
                              f"such as {members[0]}, instead of {CLOCK_OF_CHAIN[chain]}")
    placed = set(flop for flops, _, _, _ in chains for flop in flops)
    missing = [flop for flop in scan_flops if flop not in placed]
    if missing:
        faults.append(f"{len(missing)} scan flip-flops are on no chain, such as {missing[0]}")
    if plain_flops:
        faults.append(f"{len(plain_flops)} storage cells cannot shift, such as {plain_flops[0]}")
    longest = max(len(flops) for flops, _, _, _ in chains)
    if any(fault for _, _, _, fault in chains):
        longest = max(longest, len(scan_flops))
    cycles = longest + MARGIN
    log(f"traced {len(placed)} flip-flops on {CHAINS} chains, longest {longest}; shifting {cycles} cycles")

    # Write a random pattern for every phase
    generator = random.Random(args.seed)
    patterns = {}
    for phase in ("both", "clk", "aclk"):
        words = ["".join(generator.choice("01") for _ in range(CHAINS)) for _ in range(cycles)]
        # Keep bit 0 of the bus in the first character of each stored pattern
        patterns[phase] = words
        with open(os.path.join(work, f"{phase}.in"), "w") as handle:
            handle.write("\n".join(word[::-1] for word in words) + "\n")
    bench = write_bench(netlist, args.top, work, cycles, chains)

    # Simulate
    log_path = os.path.join(work, "sim.log")
    command = [simulator, "gate", "scan_shift_tb", args.cells, *args.models, args.netlist, bench]
    log(f"simulating, log in {log_path}")
    with open(log_path, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        log(f"FAIL the simulation exited with {status}")
        with open(log_path) as handle:
            print("".join(handle.readlines()[-15:]), end="")
        return 1
    try:
        samples = {phase: read_samples(os.path.join(work, f"{phase}.out"), cycles)
                   for phase in patterns}
        with open(os.path.join(work, "both.state")) as handle:
            states = [line.strip() for line in handle]
    except (OSError, ValueError) as error:
        log(f"FAIL {error}")
        return 1

    # Judge every chain: its own data at its own output, in every phase that runs its clock
    for chain in range(CHAINS):
        flops, parities, _, _ = chains[chain]
        clock = CLOCK_OF_CHAIN[chain]
        fit = lag_fit(samples["both"][chain], patterns["both"], chain)
        verdict = "pass"
        if fit is None:
            others = [other for other in range(CHAINS)
                      if other != chain and lag_fit(samples["both"][chain], patterns["both"], other)]
            if others:
                verdict = f"carries the data of chain {others[0]}"
            else:
                verdict = "broken, its output does not follow its input"
        else:
            length, parity = fit
            if length != len(flops) or (parities and parity != parities[-1]):
                verdict = f"shifts through {length} stages, but the netlist orders {len(flops)}"
            elif lag_fit(samples[clock][chain], patterns[clock], chain) != fit:
                other = "aclk" if clock == "clk" else "clk"
                verdict = f"changes clock, it does not shift on {clock} alone (flip-flops on {other})"
            else:
                other = "aclk" if clock == "clk" else "clk"
                still = samples[other][chain]
                if len(set(still[MARGIN:])) != 1:
                    verdict = f"moves on {other} alone"
        # Every flip-flop must hold the bit sent as many cycles ago as its place in the chain
        if verdict == "pass" and flops:
            held = states[chain] if chain < len(states) else ""
            sent = patterns["both"]
            for place, flop in enumerate(flops):
                expected = sent[cycles - 1 - place][chain]
                if parities[place]:
                    expected = "1" if expected == "0" else "0"
                if place >= len(held) or held[place] != expected:
                    verdict = f"misordered at place {place} ({flop})"
                    break
        if verdict != "pass":
            faults.append(f"chain {chain} {verdict}")
        log(f"chain {chain:2d} on {clock:4s} {len(flops):6d} flip-flops  {verdict}")

    for fault in faults:
        log(f"fault: {fault}")
    if faults:
        log(f"FAIL {len(faults)} faults")
        return 1
    log(f"PASS {CHAINS} chains, {len(placed)} flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
