#!/usr/bin/env python3
"""Top pins that meet a partition pin by abutment, with no wire between them.

Every unrouted net of the top DEF must join exactly one top pin and one pin of
a partition, on the same layer, with overlapping shapes. Prints a count and
PASS, or each net that breaks the rule and FAIL.
"""

import argparse
import re
import sys


def lef_pins(path, macro):
    pins = {}
    text = open(path).read()
    body = re.search(rf"MACRO {re.escape(macro)}\b(.*?)END {re.escape(macro)}\b", text, re.S)
    if not body:
        sys.exit(f"FAIL: no macro {macro} in {path}")
    for name, pin in re.findall(r"PIN (\S+)(.*?)END \1\s", body.group(1), re.S):
        shapes = []
        layer = None
        for line in pin.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT") and layer:
                x0, y0, x1, y1 = (float(value) for value in line.split()[1:5])
                shapes.append((layer, x0, y0, x1, y1))
        pins[name] = shapes
    return pins


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        sys.exit(f"FAIL: no {name} section in the DEF")
    return found.group(1)


def overlap(first, second):
    return first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3] and first[2] <= second[4] and second[2] <= first[4]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="fcu_port")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macro_pins = lef_pins(args.lef, args.macro)

    top_pins = {}
    for entry in section(text, "PINS").split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", entry)
        if name and shape and place:
            x, y = int(place.group(1)), int(place.group(2))
            layer, x0, y0, x1, y1 = shape.group(1), *(int(value) for value in shape.groups()[1:])
            top_pins[name.group(1)] = (layer, (x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)

    partitions = {}
    for name, master, x, y, orient in re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section(text, "COMPONENTS")):
        if master == args.macro:
            if orient != "N":
                sys.exit(f"FAIL: {name} has orientation {orient}, which this check does not read")
            partitions[name] = (int(x) / units, int(y) / units)

    checked = 0
    unused = 0
    unread = []
    faults = []
    for entry in section(text, "NETS").split(";\n"):
        header = re.search(r"^\s*-\s+(\S+)", entry)
        if not header or "ROUTED" in entry:
            continue
        net = header.group(1)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        ports = [pin for inst, pin in connections if inst == "PIN"]
        blocks = [(inst, pin) for inst, pin in connections if inst in partitions]
        if not ports and not blocks:
            continue
        if len(connections) == 1:
            if ports:
                unread.append(ports[0])
            else:
                unused += 1
            continue
        if len(connections) != 2 or len(ports) != 1 or len(blocks) != 1:
            faults.append(f"{net}: joins {len(connections)} pins without a wire")
            continue
        inst, pin = blocks[0]
        origin_x, origin_y = partitions[inst]
        port_shape = top_pins.get(ports[0])
        shapes = [(layer, origin_x + x0, origin_y + y0, origin_x + x1, origin_y + y1) for layer, x0, y0, x1, y1 in macro_pins.get(pin, [])]
        if port_shape is None or not any(overlap(port_shape, shape) for shape in shapes):
            faults.append(f"{net}: top pin {ports[0]} does not overlap {inst}/{pin}")
            continue
        checked += 1

    print(f"abutted pins of {args.def_file}: {checked} top pins on a partition pin, no wire")
    print(f"  {unused} partition outputs left open, top pins that nothing reads: {' '.join(unread) or 'none'}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"  {len(faults)} unrouted nets break the rule")
        print("FAIL")
        return 1
    if checked == 0:
        print("FAIL: no abutted pin found")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
