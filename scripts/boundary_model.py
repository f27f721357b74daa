#!/usr/bin/env python3
"""Slack through the partition pins, flat against the top timed by the partition's Liberty view."""

import argparse
import re
import sys

LEVELS = ("flat", "fcu_top")
MODES = ("func", "shift")
CHECKS = ("setup", "hold")
LIMIT = 10.0
HEADER = re.compile(r"^boundary paths of (\S+), corner (\S+), mode (\S+)$")
HEADER_FIELDS = ("design", "constraints", "parasitics", "clocks")
FOOTER = re.compile(r"^end of (\d+) rows$")


class ReportError(Exception):
    pass


def read_rows(path):
    """Header fields and {(class, check): (slack, startpoint, endpoint)} of one session, slack None where no path is timed."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"missing boundary dump {path}: {error}")
    header = HEADER.match(lines[0]) if lines else None
    if not header:
        raise ReportError(f"{path}:1: not a boundary dump")
    info = {"level": header.group(1), "corner": header.group(2), "mode": header.group(3)}
    for number, field in enumerate(HEADER_FIELDS, start=2):
        line = lines[number - 1] if number <= len(lines) else ""
        if not line.startswith(field + ": "):
            raise ReportError(f"{path}:{number}: expected the {field} line, found {line!r}")
        info[field] = line[len(field) + 2:]
    if not info["parasitics"].startswith("SPEF"):
        raise ReportError(f"{path}: timed without sign-off parasitics ({info['parasitics']})")

    rows = {}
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
            if len(fields) != 5 or fields[1] not in CHECKS or (fields[2] == "-") != (fields[3:] == ["-", "-"]):
                raise ValueError
            slack = None if fields[2] == "-" else float(fields[2])
        except ValueError:
            raise ReportError(f"{path}:{number}: unparsed line {line!r}")
        rows[(fields[0], fields[1])] = (slack, fields[3].replace("\\", ""), fields[4].replace("\\", ""))
    if footer is None:
        raise ReportError(f"{path}: no end line, the session was cut short")
    if footer != len(rows):
        raise ReportError(f"{path}: {len(rows)} rows, the end line says {footer}")
    return info, rows


def slack_text(value):
    return "none" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dumps", nargs="+", help="per-session dumps of boundary_model.tcl")
    parser.add_argument("--run", required=True, help="name of the run that the figures come from")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    args = parser.parse_args()

    try:
        if not re.fullmatch(r"[a-z]+\d+", args.run):
            raise ReportError(f"run name {args.run!r} is not of the form s05")
        sessions = {}
        for path in args.dumps:
            info, rows = read_rows(path)
            key = (info["level"], info["mode"], info["corner"])
            if key in sessions:
                raise ReportError(f"{path}: a second dump of {key}")
            sessions[key] = rows
        missing = [key for key in ((level, mode, corner) for level in LEVELS for mode in MODES for corner in args.corners) if key not in sessions]
        if missing:
            raise ReportError("no dump for " + ", ".join(" ".join(key) for key in missing))
        classes = list(dict.fromkeys(name for rows in sessions.values() for name, _ in rows))
        for key, rows in sessions.items():
            if set(rows) != {(name, check) for name in classes for check in CHECKS}:
                raise ReportError(f"the dump of {' '.join(key)} does not hold every class with setup and hold")
        timed = {name for rows in sessions.values() for (name, _), (slack, _, _) in rows.items() if slack is not None}
        if set(classes) - timed:
            raise ReportError("classes with no timed path in any run: " + ", ".join(sorted(set(classes) - timed)))
    except ReportError as error:
        print(f"boundary model: {error}")
        print("FAIL")
        return 1

    run = args.run
    table = []
    findings = []
    for corner in args.corners:
        for mode in MODES:
            for name in classes:
                for check in CHECKS:
                    flat, flat_start, flat_end = sessions[("flat", mode, corner)][(name, check)]
                    top, top_start, top_end = sessions[("fcu_top", mode, corner)][(name, check)]
                    if flat is None and top is None:
                        difference, flag = "", ""
                    elif flat is None or top is None:
                        difference, flag = "", "timed on one side only"
                    else:
                        difference = f"{top - flat:+.1f}"
                        flag = f"over {LIMIT:.0f} ps" if abs(top - flat) > LIMIT else ""
                    table.append([corner, mode, name, check, slack_text(flat), slack_text(top), difference, flag, run])
                    if flag:
                        findings.append((corner, mode, name, check, flat, flat_start, flat_end, top, top_start, top_end))

    text = [
        f".. Generated by ``make boundary-model`` (scripts/boundary_model.py), run {run}. Do not edit.",
        "",
        "Boundary model against flat timing",
        "==================================",
        "",
        "Each row gives the worst slack of the paths through one group of partition pins on any of",
        "``u_port0`` to ``u_port3``: flat, with both netlists and the partition's parasitics read for",
        "each instance, and at the top, with the partition's Liberty view of the same corner. The",
        "difference is the top's slack less the flat slack, so a positive difference means the top",
        f"is optimistic. A difference of more than {LIMIT:.0f} ps is flagged, and ``none`` means that no",
        f"path through those pins is timed in that mode. The records class also holds ``rec_ready``,",
        "their handshake from the top, and the pin groups are listed in ``scripts/boundary_model.tcl``.",
        f"Every figure is in ps and comes from run {run}.",
        "",
        f".. list-table:: Worst slack through the partition pins, run {run}",
        "   :header-rows: 1",
        "",
    ]
    for row in [["Corner", "Mode", "Class", "Check", "Flat", "Top", "Difference", "Flag", "Run"]] + table:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {value}" for value in row[1:])
    text += ["", "Flagged rows", "------------", ""]
    if not findings:
        text.append("No row differs by more than the limit.")
    for corner, mode, name, check, flat, flat_start, flat_end, top, top_start, top_end in findings:
        text += [
            f"* {corner} {mode}, {name}, {check} (run {run}):",
            "",
            f"  - flat {slack_text(flat)} ps, ``{flat_start}`` to ``{flat_end}``" if flat is not None else "  - flat: no timed path",
            f"  - top {slack_text(top)} ps, ``{top_start}`` to ``{top_end}``" if top is not None else "  - top: no timed path",
            "",
        ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(text).rstrip() + "\n")
    print(f"boundary model of run {run} written to {args.out}: {len(table)} rows, {len(findings)} flagged")
    for finding in findings:
        corner, mode, name, check, flat, _, _, top, _, _ = finding
        print(f"  {corner} {mode} {name} {check}: flat {slack_text(flat)}, top {slack_text(top)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
