#!/usr/bin/env python3
"""Hold report by endpoint class, level, mode and corner, with the hold buffers of each level."""

import argparse
import fnmatch
import json
import os
import re
import sys

from cell_list import default_cell_lefs, read_cell_areas, read_instances, standard_cells
from hold_buffers import HOLD_BUFFER

LEVELS = ("fcu_port", "fcu_top", "flat")
LEVEL_TITLES = {"fcu_port": "Partition fcu_port", "fcu_top": "Top fcu_top", "flat": "Flat across the hierarchy"}
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
RULE_KEYS = {"from", "to", "launch", "capture"}
OTHER = "other"
HEADER = re.compile(r"^hold endpoints of (\S+), corner (\S+), mode (\S+)$")
HEADER_FIELDS = ("design", "constraints", "parasitics", "clocks")
FOOTER = re.compile(r"^end of (\d+) endpoints$")


class ReportError(Exception):
    pass


def read_classes(path):
    try:
        data = json.load(open(path))
        classes = data["classes"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ReportError(f"cannot read the classes in {path}: {error}")
    names = set()
    for entry in classes:
        if set(entry) != {"name", "covers", "rules"} or not entry["rules"]:
            raise ReportError(f"{path}: a class needs exactly name, covers and rules: {entry}")
        if entry["name"] in names or entry["name"] == OTHER:
            raise ReportError(f"{path}: class name {entry['name']!r} used twice or reserved")
        names.add(entry["name"])
        for rule in entry["rules"]:
            if not rule or not set(rule) <= RULE_KEYS or not all(isinstance(globs, list) and globs for globs in rule.values()):
                raise ReportError(f"{path}: class {entry['name']!r} has a rule with unknown keys or empty lists: {rule}")
    return classes


def read_endpoints(path):
    """Header fields and {endpoint: (startpoint, launch, capture, slack)} of one session's dump."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"missing timing dump {path}: {error}")
    if not lines:
        raise ReportError(f"{path} is empty")
    header = HEADER.match(lines[0])
    if not header:
        raise ReportError(f"{path}:1: not a hold dump: {lines[0]!r}")
    info = {"level": header.group(1), "corner": header.group(2), "mode": header.group(3)}
    for number, field in enumerate(HEADER_FIELDS, start=2):
        line = lines[number - 1] if number <= len(lines) else ""
        if not line.startswith(field + ": "):
            raise ReportError(f"{path}:{number}: expected the {field} line, found {line!r}")
        info[field] = line[len(field) + 2:]
    if not info["parasitics"].startswith("SPEF"):
        raise ReportError(f"{path}: timed without sign-off parasitics ({info['parasitics']})")

    endpoints = {}
    rows = 0
    footer = None
    for number, line in enumerate(lines[len(HEADER_FIELDS) + 1:], start=len(HEADER_FIELDS) + 2):
        if footer is not None:
            raise ReportError(f"{path}:{number}: line after the end: {line!r}")
        done = FOOTER.match(line)
        if done:
            footer = int(done.group(1))
            continue
        fields = line.split("\t")
        try:
            if len(fields) != 5:
                raise ValueError
            slack = float(fields[4])
        except ValueError:
            raise ReportError(f"{path}:{number}: unparsed line {line!r}")
        endpoint, startpoint, launch, capture = (field.replace("\\", "") for field in fields[:4])
        rows += 1
        if endpoint not in endpoints or slack < endpoints[endpoint][3]:
            endpoints[endpoint] = (startpoint, launch, capture, slack)
    if footer is None:
        raise ReportError(f"{path}: no end line, the session was cut short")
    if footer != rows:
        raise ReportError(f"{path}: {rows} endpoint lines, the end line says {footer}")
    if not endpoints:
        raise ReportError(f"{path}: no timed hold endpoint")
    return info, endpoints


def matches(globs, name):
    return any(fnmatch.fnmatchcase(name, glob) for glob in globs)


def classify(classes, endpoint, startpoint, launch, capture):
    names = {"to": endpoint, "from": startpoint, "launch": launch, "capture": capture}
    for entry in classes:
        for rule in entry["rules"]:
            if all(matches(globs, names[key]) for key, globs in rule.items()):
                return entry["name"]
    return OTHER


def hold_buffers(netlist, areas):
    try:
        cells = standard_cells(read_instances(netlist))
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {netlist}: {error}")
    unknown = sorted({master for _, master in cells if master not in areas})
    if not cells or unknown:
        raise ReportError(f"{netlist}: " + ("no standard cells" if not cells else f"no LEF size for {', '.join(unknown[:5])}"))
    pattern = re.compile(HOLD_BUFFER)
    hold = [master for name, master in cells if pattern.match(name)]
    return len(hold), sum(areas[master] for master in hold), sum(areas[master] for _, master in cells)


def cell(summary):
    if summary is None:
        return "none"
    worst, failing = summary
    return f"{worst:+.1f} ({failing})"


def total(summary):
    """Worst slack and failing count over every class of one session."""
    return min(worst for worst, _ in summary.values()), sum(failing for _, failing in summary.values())


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dumps", nargs="+", help="per-session dumps of hold_report.tcl")
    parser.add_argument("--classes", required=True, help="class definitions (JSON)")
    parser.add_argument("--run", required=True, help="name of the run that the figures come from")
    parser.add_argument("--netlist", nargs=2, action="append", metavar=("LEVEL", "NETLIST"), required=True,
                        help="netlist of fcu_port and of fcu_top, for the hold buffers")
    parser.add_argument("--copies", type=int, default=4, help="partition instances in the top")
    parser.add_argument("--lef", nargs="*", help="standard-cell LEF files (default: the platform's)")
    parser.add_argument("--out", required=True, help="reStructuredText report to write")
    args = parser.parse_args()

    try:
        if not re.fullmatch(r"[a-z]+\d+", args.run):
            raise ReportError(f"run name {args.run!r} is not of the form s05")
        classes = read_classes(args.classes)
        class_names = [entry["name"] for entry in classes] + [OTHER]

        # Worst slack and failing count per class and session
        sessions = {}
        matched = {name: 0 for name in class_names}
        for path in args.dumps:
            info, endpoints = read_endpoints(path)
            key = (info["level"], info["mode"], info["corner"])
            if key in sessions:
                raise ReportError(f"{path}: a second dump of {key}")
            summary = {}
            for endpoint, (startpoint, launch, capture, slack) in endpoints.items():
                name = classify(classes, endpoint, startpoint, launch, capture)
                matched[name] += 1
                worst, failing = summary.get(name, (slack, 0))
                summary[name] = (min(worst, slack), failing + (slack < 0))
            sessions[key] = summary
        missing = [key for key in ((level, mode, corner) for level in LEVELS for mode in MODES for corner in CORNERS) if key not in sessions]
        if missing:
            raise ReportError("no dump for " + ", ".join(" ".join(key) for key in missing))
        unused = [name for name in class_names[:-1] if matched[name] == 0]
        if unused:
            raise ReportError("classes that match no endpoint at any level, mode or corner: " + ", ".join(unused))

        # Hold buffers, with the partition counted once per instance in the flat design
        netlists = dict(args.netlist)
        if set(netlists) != {"fcu_port", "fcu_top"}:
            raise ReportError("give --netlist for fcu_port and fcu_top")
        platform_dir = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
        areas = read_cell_areas(args.lef or default_cell_lefs(platform_dir))
        buffers = {level: hold_buffers(netlists[level], areas) for level in ("fcu_port", "fcu_top")}
        buffers["flat"] = tuple(top + args.copies * port for top, port in zip(buffers["fcu_top"], buffers["fcu_port"]))
    except ReportError as error:
        print(f"hold report: {error}")
        print("FAIL")
        return 1

    # Report
    run = args.run
    text = [
        f".. Generated by ``make hold-report`` (scripts/hold_report.py, classes in scripts/hold_classes.json), run {run}. Do not edit.",
        "",
        "Hold report",
        "===========",
        "",
        "Sirente-FCU is timed for hold on its final layouts with the sign-off parasitics, at three",
        "levels: the partition ``fcu_port`` alone, the top ``fcu_top`` with the partition's Liberty",
        "view, and the flat design with both netlists and the partition's parasitics read for each of",
        "``u_port0`` to ``u_port3``. The partition is timed with its own constraints, the top with",
        "the top's, and the flat design with the top's and the partitions' own asynchronous crossings.",
        "Each corner and mode is timed in a session of its own, because",
        "a session with several corners mixes the latencies of generated clocks. Each session reads",
        "the parasitics before the constraints, as sign-off does, so that the port budgets at the",
        "mean clock arrival count from a register chosen with the wires in place. Every figure below",
        f"comes from run {run}.",
        "",
        "Every hold endpoint counts once, in the first class below that its worst hold path matches.",
        "A class is matched by the names of the path's endpoint, startpoint and clocks, with the",
        "patterns and their order given in ``scripts/hold_classes.json``, and an endpoint that",
        "matches no class counts as ``other``.",
        "",
    ]
    text += list_table("Endpoint classes", ["Class", "Covers"], [[entry["name"], entry["covers"]] for entry in classes]
                       + [[OTHER, "endpoints that match no class above"]], widths=(35, 65))
    text += [
        "A cell gives the worst hold slack in ps and, in parentheses, the number of endpoints with",
        "negative slack, and ``none`` marks a class with no timed hold endpoint in that mode. In ``shift``",
        "only the scan chains, the scan ports and the asynchronous reset pins are timed. At the top the",
        "partition's inner endpoints are hidden in its Liberty view.",
        "",
    ]
    columns = [(mode, corner) for mode in MODES for corner in CORNERS]
    for level in LEVELS:
        rows = []
        for name in class_names:
            rows.append([name] + [cell(sessions[(level, mode, corner)].get(name)) for mode, corner in columns] + [run])
        rows.append(["all endpoints"] + [cell(total(sessions[(level, mode, corner)])) for mode, corner in columns] + [run])
        text += [LEVEL_TITLES[level], "-" * len(LEVEL_TITLES[level]), ""]
        text += list_table(f"Hold slack (ps) and failing endpoints of {level}, run {run}",
                           ["Class"] + [f"{mode} {corner}" for mode, corner in columns] + ["Run"], rows,
                           widths=(30, 10, 10, 10, 10, 10, 10, 6))

    text += [
        "Hold buffers",
        "------------",
        "",
        "Hold buffers are the cells that hold repair inserted, named ``hold<N>``. The specification",
        "allows them at most 6% of the standard-cell area at each level, reported with the TT hold",
        f"slack. The flat row counts the partition {args.copies} times.",
        "",
    ]
    rows = []
    for level in LEVELS:
        count, hold_area, cell_area = buffers[level]
        tt = [cell(total(sessions[(level, mode, "TT")])) for mode in MODES]
        rows.append([level, str(count), f"{hold_area:.1f}", f"{cell_area:.1f}", f"{hold_area / cell_area:.2%}"] + tt + [run])
    text += list_table(f"Hold buffers and TT hold slack (ps), run {run}",
                       ["Level", "Hold buffers", "Buffer area (um2)", "Cell area (um2)", "Share", "TT func", "TT shift", "Run"], rows)

    with open(args.out, "w") as handle:
        handle.write("\n".join(text).rstrip() + "\n")

    failing = sum(failing for summary in sessions.values() for _, failing in summary.values())
    print(f"hold report of run {run} written to {args.out}: {len(sessions)} sessions, {failing} failing endpoint checks in all")
    for level in LEVELS:
        count, hold_area, cell_area = buffers[level]
        print(f"  {level}: hold buffers {count}, {hold_area / cell_area:.2%} of cell area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
