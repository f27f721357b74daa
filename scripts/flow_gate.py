#!/usr/bin/env python3
"""Landing gate on the flow's own results of one level.

Fails on negative slack, router DRC violations, unrouted nets or antenna
violations that signoff/pending does not list for that level, and on any
report that is missing or cannot be read.
"""

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def listed(keys, level, check):
    return f"{level}:{check}" in keys or f"{level}:*" in keys


def read_timing(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    header = lines[0].split()
    if header[:3] != ["clock", "setup_wns_ps", "setup_tns_ps"]:
        raise ValueError(f"{path}: unexpected header {header}")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) == len(header):
            rows[fields[0]] = dict(zip(header[1:], fields[1:]))
        elif len(fields) != 2:
            raise ValueError(f"{path}: unparsed line: {line}")
    if not rows:
        raise ValueError(f"{path}: no clock rows")
    return rows


def count_drc(path):
    text = Path(path).read_text()
    return len(re.findall(r"violation type", text, re.IGNORECASE))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--drc", required=True, action="append", help="a router DRC report; once for each routing step")
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    failures = []
    notes = []

    try:
        timing = read_timing(args.timing)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read timing: {error}")
        return 1
    for clock, row in sorted(timing.items()):
        for kind in ("setup", "hold"):
            value = row[f"{kind}_wns_ps"]
            if value == "none":
                continue
            slack = float(value)
            line = f"{clock} {kind} WNS {slack:.1f} ps, TNS {row[kind + '_tns_ps']} ps"
            if slack < 0:
                if listed(keys, args.level, "slack"):
                    notes.append(line + " (listed in pending)")
                else:
                    failures.append(line)
            else:
                notes.append(line)

    drc = 0
    for report in args.drc:
        try:
            drc += count_drc(report)
        except OSError as error:
            print(f"FAIL cannot read the router's DRC report: {error}")
            return 1
    line = f"router DRC violations {drc}"
    if drc and not listed(keys, args.level, "routing"):
        failures.append(line)
    else:
        notes.append(line)

    try:
        log = Path(args.route_log).read_text()
    except OSError as error:
        print(f"FAIL cannot read the routing log: {error}")
        return 1
    if "detailed_route" not in log:
        failures.append("the routing log shows no detailed routing")
    unrouted = re.findall(r"(\d+) unrouted nets?", log, re.IGNORECASE)
    if any(int(count) for count in unrouted):
        failures.append(f"unrouted nets: {unrouted}")
    antenna = [int(count) for count in re.findall(r"Found (\d+) net violations", log)]
    if not antenna:
        failures.append("the routing log has no antenna count")
    elif antenna[-1] and not listed(keys, args.level, "antenna"):
        failures.append(f"antenna net violations {antenna[-1]}")
    else:
        notes.append(f"antenna net violations {antenna[-1] if antenna else 'unknown'}")

    for line in notes:
        print(f"  {line}")
    for line in failures:
        print(f"  not listed: {line}")
    print(f"{args.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
