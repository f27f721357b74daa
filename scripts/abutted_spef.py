#!/usr/bin/env python3
"""Top SPEF joining top ports to the partition pins they lie on, for flat timing.

Read it after the top SPEF and before the partition SPEFs (read with -path),
whose networks then join it at the partition pin. Without it the timer keeps
these nets' wire capacitance but drops their resistance.
"""

import argparse
import os
import re
import sys
import tempfile

JOIN_OHMS = 0.001
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    sys.exit(f"FAIL: {message}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def module_body(path, module):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    found = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule\b", text, re.S | re.M)
    if not found:
        fail(f"no module {module} in {path}")
    return found.group(1)


def statements(body):
    tokens = TOKEN.findall(body)
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)


def declared_ports(body):
    """Port name to (direction, list of bit names, most significant first)."""
    ports = {}
    for statement in statements(body):
        if not statement or statement[0] not in ("input", "output", "inout"):
            continue
        direction = statement[0]
        rest = statement[1:]
        bits = None
        if rest[0] == "[":
            left, right = int(rest[1]), int(rest[3])
            step = -1 if left >= right else 1
            bits = list(range(left, right + step, step))
            rest = rest[5:]
        for name in (token for token in rest if token != ","):
            name = plain(name)
            ports[name] = (direction, [f"{name}[{bit}]" for bit in bits] if bits else [name])
    return ports


def expression_bits(tokens, ports, wires):
    """Net names of a connection expression, most significant first; None for a constant."""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if "'" in token:
            width = int(token.split("'")[0])
            bits.extend([None] * width)
            index += 1
            continue
        name = plain(token)
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            bits.append(f"{name}[{tokens[index + 2]}]")
            index += 4
        elif index + 5 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == ":":
            left, right = int(tokens[index + 2]), int(tokens[index + 4])
            step = -1 if left >= right else 1
            bits.extend(f"{name}[{bit}]" for bit in range(left, right + step, step))
            index += 6
        elif name in ports:
            bits.extend(ports[name][1])
            index += 1
        elif name in wires:
            bits.extend(wires[name])
            index += 1
        else:
            bits.append(name)
            index += 1
    return bits


def connections(statement):
    """(pin, tokens) of each named connection of an instance statement."""
    index = 2
    if statement[index] != "(":
        fail(f"instance {statement[1]} is not in the form this script reads")
    index += 1
    while index < len(statement):
        if statement[index] == ".":
            pin = plain(statement[index + 1])
            depth = 0
            start = index + 3
            index = start
            while True:
                token = statement[index]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                index += 1
            yield pin, statement[start:index]
        index += 1


def spef_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def spef_escape(name):
    """SPEF form of a netlist name: bus brackets kept, other special characters escaped."""
    bus = re.match(r"^(.*)(\[\d+\])$", name)
    stem, index = (bus.group(1), bus.group(2)) if bus else (name, "")
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", stem) + index


def spef_nets(path, design):
    names = {}
    nets = set()
    seen_design = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                seen_design = line.split('"')[1]
            elif re.match(r"^\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = spef_unescape(value.strip())
            elif line.startswith("*D_NET "):
                name = line.split()[1]
                nets.add(names.get(name, spef_unescape(name)))
    if seen_design != design:
        fail(f"{path} is the SPEF of '{seen_design}', not of {design}")
    if not nets:
        fail(f"no D_NET in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_netlist")
    parser.add_argument("partition_netlist")
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="fcu_top")
    parser.add_argument("--partition", default="fcu_port")
    args = parser.parse_args()

    partition_ports = declared_ports(module_body(args.partition_netlist, args.partition))
    if not partition_ports:
        fail(f"no ports of {args.partition} in {args.partition_netlist}")

    # Top ports, wires and every pin on each net
    body = module_body(args.top_netlist, args.top)
    top_ports = declared_ports(body)
    port_of_bit = {bit: (name, direction) for name, (direction, bits) in top_ports.items() for bit in bits}
    wires = {}
    for statement in statements(body):
        if statement and statement[0] == "wire" and statement[1] == "[":
            left, right = int(statement[2]), int(statement[4])
            step = -1 if left >= right else 1
            name = plain(statement[6])
            wires[name] = [f"{name}[{bit}]" for bit in range(left, right + step, step)]
    partition_pins = {}
    other_pins = {}
    assigned = set()
    copies = []
    for statement in statements(body):
        if not statement or statement[0] in ("(", "input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if statement[0] == "assign":
            assigned.update(expression_bits(statement[1:], top_ports, wires))
            continue
        cell, instance = plain(statement[0]), plain(statement[1])
        for pin, tokens in connections(statement):
            nets = expression_bits(tokens, top_ports, wires)
            if cell == args.partition:
                if pin not in partition_ports:
                    fail(f"{instance} connects {pin}, which {args.partition} does not have")
                direction, pin_bits = partition_ports[pin]
                if len(nets) != len(pin_bits):
                    fail(f"{instance}.{pin} has {len(nets)} bits connected, {args.partition} declares {len(pin_bits)}")
                for net, pin_bit in zip(nets, pin_bits):
                    if net is not None:
                        partition_pins.setdefault(net, []).append((instance, pin_bit, direction))
            else:
                for net in nets:
                    if net is not None:
                        other_pins[net] = other_pins.get(net, 0) + 1
        if cell == args.partition:
            copies.append(instance)
    if not copies or not partition_pins:
        fail(f"no connected instance of {args.partition} in {args.top_netlist}")

    # A partition net without a top D_NET must meet only top ports and partition pins
    wired = spef_nets(args.top_spef, args.top)
    joined = []
    for net in sorted(partition_pins):
        if net in wired:
            continue
        if net in other_pins or net in assigned:
            fail(f"net {net} meets {args.partition} and other cells but has no D_NET in {args.top_spef}")
        nodes = []
        if net in port_of_bit:
            name, direction = port_of_bit[net]
            nodes.append((spef_escape(net), "*P", {"input": "I", "output": "O", "inout": "B"}[direction]))
        for instance, pin_bit, direction in partition_pins[net]:
            nodes.append((f"{spef_escape(instance)}:{spef_escape(pin_bit)}", "*I", {"input": "I", "output": "O", "inout": "B"}[direction]))
        if len(nodes) > 1:
            joined.append((net, nodes))

    # One D_NET per net, its nodes joined in a chain. The file is written aside
    # and moved into place, because parallel sessions may ask for it at once.
    directory = os.path.dirname(os.path.abspath(args.out))
    handle, part = tempfile.mkstemp(dir=directory, prefix=os.path.basename(args.out) + ".")
    with os.fdopen(handle, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n')
        out.write(f'*DESIGN "{args.top}"\n')
        out.write('*DATE ""\n*VENDOR ""\n')
        out.write('*PROGRAM "scripts/abutted_spef.py"\n*VERSION ""\n')
        out.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        out.write("*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n")
        out.write("*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n")
        out.write(f"\n// Generated by scripts/abutted_spef.py from {args.top_netlist} and {args.top_spef}.\n")
        out.write(f"// Read after the top SPEF and before the {args.partition} SPEFs.\n")
        for net, nodes in joined:
            out.write(f"\n*D_NET {spef_escape(net)} 0\n*CONN\n")
            for name, kind, direction in nodes:
                out.write(f"{kind} {name} {direction}\n")
            out.write("*RES\n")
            for index, (first, second) in enumerate(zip(nodes, nodes[1:]), 1):
                out.write(f"{index} {first[0]} {second[0]} {JOIN_OHMS}\n")
            out.write("*END\n")
    os.chmod(part, 0o644)
    os.replace(part, args.out)

    inputs = sum(1 for net, nodes in joined if nodes[0][1] == "*P" and nodes[0][2] == "I")
    outputs = sum(1 for net, nodes in joined if nodes[0][1] == "*P" and nodes[0][2] == "O")
    print(f"{args.out}: {len(joined)} abutted nets of {len(copies)} partitions joined "
          f"({inputs} from input ports, {outputs} to output ports, {len(joined) - inputs - outputs} between partitions)")


if __name__ == "__main__":
    main()
