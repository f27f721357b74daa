#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched gate-level netlist."""

import argparse
import math
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_")
LOCKUP = re.compile(r"^D([HL])Lx\d+_ASAP7_75t_")
REPEATER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_")
# Clock-path cells by polarity. The trees use CKINVDC as well as INV, and a
# cell in neither list stops the trace rather than being taken as a buffer.
INVERTING_GATE = re.compile(r"^(INV|CKINV|NAND|NOR|AOI|OAI|A2O1A1I|A2O1A1O1I|O2A1O1I|MAJI)\w*_ASAP7_75t_")
NON_INVERTING_GATE = re.compile(r"^(BUF|HB|AND|OR|AO\d+x|OA\d+x|ICG|MAJx)\w*_ASAP7_75t_")
OUTPUT_PINS = ("Q", "QN", "Y", "GCLK", "CON", "SN", "H", "L")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
# Repeaters that port buffering and hold repair may put between two scan
# cells (ten on one routed partition chain)
MOST_HOPS = 64
# Cycles shifted beyond the longest predicted chain, and the fewest bits that
# a measured delay must match. A chain that comes out up to 32 cycles later
# than predicted is then still measured and reported with its delay.
EXTRA_CYCLES = 64
MATCHED_BITS = 32


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def split_nets(expression):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def port_bits(name, high, low):
    """Bit names of a port, most significant first, as a concatenation lists them."""
    if high is None:
        return [name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_netlist(paths):
    modules = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for found in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, _, body = found.groups()
            module = {"ports": {}, "instances": [], "assigns": []}
            for statement in body.split(";"):
                statement = statement.strip()
                declared = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                if declared:
                    direction, _, high, low, names = declared.groups()
                    for port in names.split(","):
                        module["ports"][port.strip()] = (direction, int(high) if high else None, int(low) if low else None)
                    continue
                assigned = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if assigned:
                    module["assigns"].append((assigned.group(1).strip(), assigned.group(2).strip()))
                    continue
                instance = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)$", statement, re.S)
                if instance and instance.group(1) not in ("wire", "reg", "supply0", "supply1"):
                    master, label, connections = instance.groups()
                    pins = {}
                    for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
                        pins[pin.group(1)] = [net.strip() for net in split_nets(pin.group(2))]
                    module["instances"].append((master, label.lstrip("\\").strip(), pins))
            modules[name] = module
    return modules


class Module:
    """Connectivity of one module, with the nets that assigns join under one name."""

    def __init__(self, module, modules):
        self.ports = module["ports"]
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in module["assigns"]:
            alias[find(left)] = find(right)
        self.find = find
        self.pins_of = {label: pins for _, label, pins in module["instances"]}

        # Loads and drivers of each net; a partition's pins are taken bit by bit
        self.loads = defaultdict(list)
        self.gate_of = {}
        self.drivers = {}
        self.feeds = {}
        for master, label, pins in module["instances"]:
            for pin, nets in pins.items():
                if master in modules:
                    direction, high, low = modules[master]["ports"].get(pin, ("input", None, None))
                    for bit, net in zip(port_bits(pin, high, low), nets):
                        if direction == "output":
                            self.drivers[(label, bit)] = find(net)
                        else:
                            self.feeds[(label, bit)] = find(net)
                            self.loads[find(net)].append((master, label, bit))
                elif pin in OUTPUT_PINS:
                    self.gate_of[find(nets[0])] = (master, label, pins)
                else:
                    for net in nets:
                        self.loads[find(net)].append((master, label, pin))
        self.outputs = {}
        for port, (direction, high, low) in self.ports.items():
            if direction == "output":
                for bit in port_bits(port, high, low):
                    self.outputs[find(bit)] = bit

    def output_net(self, label, pin):
        return self.find(self.pins_of[label][pin][0])


class UnknownPolarity(Exception):
    pass


def clock_inverted(view, stack, net, clock_ports, depth=0):
    """Whether a clock pin's net sees the shift clock inverted, or None if no path to it is found."""
    if depth > 64:
        return None
    if net in clock_ports and not stack:
        return False
    if view.ports.get(re.sub(r"\[\d+\]$", "", net), ("",))[0] == "input":
        if not stack:
            return None
        label, outer = stack[-1]
        outer_net = outer.feeds.get((label, net))
        return None if outer_net is None else clock_inverted(outer, stack[:-1], outer_net, clock_ports, depth + 1)
    if net not in view.gate_of:
        return None
    master, label, pins = view.gate_of[net]
    if SEQUENTIAL.match(master):
        return None
    inputs = ["CLK"] if master.startswith("ICG") else [pin for pin in pins if pin not in OUTPUT_PINS]
    for pin in inputs:
        found = clock_inverted(view, stack, view.find(pins[pin][0]), clock_ports, depth + 1)
        if found is None:
            continue
        if INVERTING_GATE.match(master):
            return not found
        if NON_INVERTING_GATE.match(master):
            return found
        raise UnknownPolarity(f"{master} {label}")
    return None


def trace_chain(modules, views, top, start_port, clock_ports):
    """Follow a chain from a port of the top. Returns (cells, end port, error); each cell is (path, kind, edge)."""
    stack = []
    view = views[top]
    net = view.find(start_port)
    cells = []
    seen = set()
    while True:
        # Search through repeaters for the next scan cell, a partition pin or an output port
        frontier = [(net, False)]
        found = None
        for _ in range(MOST_HOPS):
            next_frontier = []
            for current, inverted in frontier:
                for master, label, pin in view.loads[current]:
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found = ("flop", (master, label), inverted)
                    elif LOCKUP.match(master) and pin == "D" and label.startswith("scan_lockup"):
                        found = ("lockup", (master, label), inverted)
                    elif master in modules and re.match(r"scan_in\[\d+\]$", pin):
                        found = ("enter", (master, label, pin), inverted)
                    elif REPEATER.match(master) and pin == "A":
                        next_frontier.append((view.output_net(label, "Y"), inverted))
                    elif INVERTER.match(master) and pin == "A":
                        next_frontier.append((view.output_net(label, "Y"), not inverted))
                    if found:
                        break
                if not found and view.outputs.get(current, "").startswith("scan_out"):
                    found = ("port", view.outputs[current], inverted)
                if found:
                    break
            if found or not next_frontier:
                break
            frontier = next_frontier
        if not found:
            return cells, None, f"no scan cell, partition or scan_out reached after {len(cells)} cells"
        kind, item, inverted = found
        if inverted:
            cells.append(("".join(part + "/" for part, _ in stack), "inverter", None))
        prefix = "".join(part + "/" for part, _ in stack)
        if kind == "port":
            if stack:
                label, outer = stack.pop()
                net = outer.drivers[(label, item)]
                view = outer
                continue
            return cells, item, None
        if kind == "enter":
            master, label, pin = item
            stack.append((label, view))
            view = views[master]
            net = view.find(pin)
            continue
        master, label = item
        key = prefix + label
        if key in seen:
            return cells, None, f"loop at {key}"
        seen.add(key)
        edge = SCAN_FLOP.match(master).group(1) if kind == "flop" else LOCKUP.match(master).group(1)
        try:
            inverted_clock = clock_inverted(view, stack, view.output_net(label, "CLK"), clock_ports)
        except UnknownPolarity as cell:
            return cells, None, f"the clock of {key} passes {cell}, whose polarity is not known"
        if inverted_clock is None:
            return cells, None, f"no path from the scan clock to the clock pin of {key}"
        if inverted_clock:
            edge = "L" if edge == "H" else "H"
        cells.append((key, kind, edge))
        net = view.output_net(label, "QN" if kind == "flop" else "Q")


def shift_lag(cells):
    """Whole scanclk cycles from driving scan_in after a rising edge to seeing scan_out before a rising edge, and the
    polarity. Times are in cycles from a rising edge. A flop takes its input at its next edge, and a latch passes it at
    once while open or else when it next opens. Edges are those seen through the clock tree."""
    time = 0.25
    inverted = False
    for _, kind, edge in cells:
        if kind == "inverter":
            inverted = not inverted
            continue
        phase = 0.0 if edge == "H" else 0.5
        if kind == "lockup":
            if (time - phase) % 1 >= 0.5:
                time = math.floor(time - phase) + 1 + phase
            continue
        time = math.floor(time - phase) + 1 + phase
        inverted = not inverted
    return math.floor(time), inverted


def cell_models(model_dir, out_dir):
    """The kit's models for every Vt, with the timing checks taken out and a short clock-to-output delay on
    registers and latches. The tree is simulated without delay, so a register's output must change after every
    clock edge has arrived, or a later-clocked register takes the new value."""
    text = "`timescale 1ps/1ps\n"
    for path in sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_TT_*.v")):
        source = Path(path).read_text()
        source = re.sub(r"\bspecify\b.*?\bendspecify\b", "", source, flags=re.S)
        source = re.sub(r"^\s*wire\s+delayed_[^;]*;", "", source, flags=re.M)
        source = re.sub(r"\bdelayed_(\w+)", r"\1", source)
        source = re.sub(r"^`timescale.*$", "", source, flags=re.M)
        modules = re.findall(r"\bmodule\b.*?\bendmodule\b", source, re.S)
        primitives = re.findall(r"\bprimitive\b.*?\bendprimitive\b", source, re.S)
        if "SEQ" in path.name or "INVBUF" in path.name:
            text += "\n".join(primitives) + "\n"
        for module in modules:
            name = re.match(r"module\s+(\w+)", module).group(1)
            if SEQUENTIAL.match(name):
                module = re.sub(r"\bbuf\s*\((Q|QN),", r"buf #(1) (\1,", module)
            for vt in ("R", "L", "SL"):
                text += re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", module) + "\n"
    target = Path(out_dir, "cells.v")
    target.write_text(text)
    return target


def port_list(module):
    ports = []
    for name, (direction, high, low) in module["ports"].items():
        width = abs(high - low) + 1 if high is not None else 1
        ports.append((name, direction, width))
    return ports


def write_bench(top, module, chains, out_dir, seed):
    cycles = max(chain["lag"] for chain in chains) + EXTRA_CYCLES
    lines = ["`timescale 1ps/1ps", "module scan_shift_tb;"]
    connections = []
    # A partition gets scanclk on its cclk and hclk pins from the test muxes of the top
    from_scan_clock = {"cclk", "hclk"} if module["ports"].get("hclk", ("",))[0] == "input" else set()
    for name, direction, width in port_list(module):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name in from_scan_clock:
            lines.append(f"  wire {name} = scanclk;")
        else:
            lines.append(f"  {'logic' if direction == 'input' else 'wire'} {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  bit pattern [CHAINS][CYCLES];")
    lines.append("  logic observed [CHAINS][CYCLES];")
    lines.append("  int found;")
    lines.append("  bit same;")
    lines.append("  bit flip;")
    lines.append("  initial begin")
    inputs = [name for name, direction, _ in port_list(module) if direction == "input" and name not in from_scan_clock]
    for name in inputs:
        value = "'1" if name in ("scan_en", "test_mode") or name.endswith("rst_n") else "'0"
        lines.append(f"    {name} = {value};")
    generator = random.Random(seed)
    for index, chain in enumerate(chains):
        bits = "".join(str(generator.randint(0, 1)) for _ in range(cycles))
        lines.append(f"    for (int cycle = 0; cycle < CYCLES; cycle++) pattern[{index}][cycle] = {cycles}'b{bits[::-1]} >> cycle;")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      scanclk = 1;")
    lines.append("      #2500;")
    for index, chain in enumerate(chains):
        lines.append(f"      {chain['in']} = pattern[{index}][cycle];")
    lines.append("      #2500;")
    lines.append("      scanclk = 0;")
    lines.append("      #4000;")
    for index, chain in enumerate(chains):
        lines.append(f"      observed[{index}][cycle] = {chain['out']};")
    lines.append("      #1000;")
    lines.append("    end")
    # Each chain's delay and polarity are found as the shift at which the whole
    # pattern comes out, the predicted polarity tried first
    for index, chain in enumerate(chains):
        first = 1 if chain["inverted"] else 0
        lines.append("    found = -1;")
        lines.append("    for (int attempt = 0; attempt < 2 && found < 0; attempt++) begin")
        lines.append(f"      flip = attempt ^ {first};")
        lines.append(f"      for (int lag = 1; lag <= CYCLES - {MATCHED_BITS} && found < 0; lag++) begin")
        lines.append("        same = 1;")
        lines.append(f"        for (int cycle = lag; cycle < CYCLES && same; cycle++)")
        lines.append(f"          if (observed[{index}][cycle] !== (pattern[{index}][cycle - lag] ^ flip)) same = 0;")
        lines.append("        if (same) found = lag;")
        lines.append("      end")
        lines.append("    end")
        lines.append(f"    $display(\"CHAIN {index} LAG %0d INVERTED %0d\", found, flip);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = Path(out_dir, "scan_shift_tb.sv")
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="gate-level netlists: the level, then any partitions that it instantiates")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's standard-cell Verilog models")
    parser.add_argument("--macros", nargs="*", default=[], help="behavioural models of the memories")
    parser.add_argument("--out", required=True, help="scratch folder for the bench and the simulation")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list given last")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    modules = parse_netlist(args.netlists)
    if args.top not in modules:
        print(f"module {args.top} not found in {' '.join(args.netlists)}")
        print("FAIL")
        return 1
    views = {name: Module(module, modules) for name, module in modules.items()}
    top = modules[args.top]
    direction, high, low = top["ports"].get("scan_in", (None, None, None))
    if direction is None:
        print(f"{args.top} has no scan_in port")
        print("FAIL")
        return 1
    scan_inputs = sorted(port_bits("scan_in", high, low), key=lambda bit: int(re.sub(r"\D", "", bit) or 0))

    # Chains by structure. A partition gets scanclk on its cclk and hclk pins from the top.
    clock_ports = {"scanclk", "cclk", "hclk"} if top["ports"].get("hclk", ("",))[0] == "input" else {"scanclk"}
    print(f"scan chains of {args.top} in {' '.join(args.netlists)}")
    chains = []
    failed = False
    ends = set()
    for port in scan_inputs:
        cells, end, error = trace_chain(modules, views, args.top, port, clock_ports)
        registers = [cell for cell in cells if cell[1] == "flop"]
        lockups = [cell for cell in cells if cell[1] == "lockup"]
        if error:
            reason = " (the netlist is not stitched)" if not registers and error.startswith("no scan cell") else ""
            print(f"  {port}: {error}{reason}")
            failed = True
            continue
        lag, inverted = shift_lag(cells)
        ends.add(end)
        print(f"  {port} to {end}: {len(registers)} flops, {len(lockups)} lockup latches, {lag} cycles, {'inverting' if inverted else 'not inverting'}")
        chains.append({"in": port, "out": end, "lag": lag, "inverted": inverted, "flops": len(registers)})
        if not registers:
            print(f"  {port} reaches {end} through no flop (the netlist is not stitched)")
            failed = True
    if len(ends) != len(chains):
        print("  two chains end on one scan_out")
        failed = True

    # Flops outside every chain, counted over each placement of a partition
    def scan_flops(name):
        count = 0
        for master, _, _ in modules[name]["instances"]:
            if SCAN_FLOP.match(master):
                count += 1
            elif master in modules:
                count += scan_flops(master)
        return count
    total = scan_flops(args.top)
    chained = sum(chain["flops"] for chain in chains)
    print(f"  {chained} of {total} scan flops in chains")
    if chained != total:
        failed = True
    if failed or not chains:
        print("FAIL")
        return 1

    # Bench and simulation, all chains at once
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    bench = write_bench(args.top, top, chains, out_dir, args.seed)
    models = cell_models(args.models, out_dir)
    file_list = out_dir / "files.f"
    file_list.write_text("\n".join(str(Path(path).resolve()) for path in [models, *args.macros, *args.netlists, bench]) + "\n")
    command = shlex.split(args.simulator) + [str(file_list.resolve())]
    print(f"  simulating {max(chain['lag'] for chain in chains) + EXTRA_CYCLES} shift cycles: {' '.join(command)}")
    log_path = out_dir / "simulation.log"
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=out_dir)
    log_text = log_path.read_text()
    measured = {int(index): (int(lag), inverted == "1")
                for index, lag, inverted in re.findall(r"^CHAIN (\d+) LAG (-?\d+) INVERTED ([01])", log_text, re.M)}
    passed = result.returncode == 0 and len(measured) == len(chains)
    if not passed:
        print(f"  the simulation did not finish (exit {result.returncode}); see {log_path}")
    for index, chain in enumerate(chains):
        if index not in measured:
            continue
        lag, inverted = measured[index]
        polarity = "inverted" if inverted else "not inverted"
        if lag < 0:
            print(f"  {chain['in']}: the pattern never came out whole at {chain['out']}")
            passed = False
        elif lag != chain["lag"] or inverted != chain["inverted"]:
            expected = "inverted" if chain["inverted"] else "not inverted"
            print(f"  {chain['in']}: the pattern came out after {lag} cycles, {polarity}, where {chain['lag']} cycles, {expected}, were predicted")
            passed = False
        else:
            print(f"  {chain['in']}: the pattern came out whole, {polarity}, after {lag} cycles")
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
