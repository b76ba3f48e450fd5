#!/usr/bin/env python3
"""Routed slack and router findings against the pending list."""
import argparse
import os
import re
import sys

MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("slow", "fast")
NUMBER = r"(-?\d+\.\d+)"
TIMING = re.compile(rf"TIMING (\S+) final (\S+) (\S+) setup {NUMBER} tns {NUMBER} hold {NUMBER} tns {NUMBER}$")

# Lines of the router's violation report, three to a finding
VIOLATION = re.compile(r"violation type: \S.*$")
SOURCES = re.compile(r"\tsrcs:( \S+)*\s*$")
BOX = re.compile(rf"\tbbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\) on Layer \S+$")


class Gate:
    def __init__(self, pending):
        self.pending = pending
        self.used = set()
        self.failed = 0
        self.open = 0
        self.passed = 0

    def report(self, verdict, key, detail):
        print(f"{verdict} {key}: {detail}", flush=True)
        if verdict == "FAIL":
            self.failed += 1
        elif verdict == "OPEN":
            self.open += 1
        else:
            self.passed += 1

    # Judge one item: a miss passes only where the pending list names it
    def judge(self, key, missed, detail, figure=None):
        row = self.pending.get(key)
        if row is not None:
            self.used.add(key)
        if not missed:
            if row is not None:
                self.report("FAIL", key, f"{detail}, yet the pending list still names it ({row})")
            else:
                self.report("PASS", key, detail)
            return
        if row is None:
            self.report("FAIL", key, f"{detail}, not in the pending list")
            return
        listed = re.match(r"(\d[\d,]*)\b", row)
        if figure is not None and (listed is None or int(listed.group(1).replace(",", "")) != figure):
            self.report("FAIL", key, f"{detail}, but the pending row does not begin with {figure} ({row})")
            return
        self.report("OPEN", key, f"{detail} [listed: {row}]")


# Read the rows of the pending list that name this gate's items, keys without a colon
def read_pending(path):
    rows = {}
    for line in open(path):
        fields = line.strip().split(None, 1)
        if len(fields) == 2 and ":" not in fields[0] and fields[0].startswith("routed/"):
            rows[fields[0]] = fields[1]
    return rows


def check_timing(gate, name, folder):
    level = None
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, f"final_report_{mode}_{corner}.log")
            key = f"routed/{name}/{mode}/{corner}"
            if not os.path.exists(path):
                gate.report("FAIL", key, f"{path} is missing")
                continue
            lines = [line.rstrip("\n") for line in open(path) if line.startswith("TIMING")]
            found = [TIMING.match(line) for line in lines]
            if len(lines) != 1 or not found[0]:
                gate.report("FAIL", key, f"{path} holds {len(lines)} TIMING lines, not one that reads as such")
                continue
            line_level, line_mode, line_corner, setup, _, hold, _ = found[0].groups()
            if (line_mode, line_corner) != (mode, corner) or (level is not None and line_level != level):
                gate.report("FAIL", key, f"{path} reports {line_level} {line_mode} {line_corner}")
                continue
            level = line_level
            gate.judge(f"{key}/setup", float(setup) < 0, f"{level} setup {float(setup):+.3f} ns")
            gate.judge(f"{key}/hold", float(hold) < 0, f"{level} hold {float(hold):+.3f} ns")


def check_router(gate, name, folder, report):
    path = os.path.join(folder, report)
    key = f"routed/{name}/{os.path.splitext(os.path.basename(report))[0]}"
    if not os.path.exists(path):
        gate.report("FAIL", key, f"{path} is missing")
        return
    lines = [line.rstrip("\n") for line in open(path) if line.strip()]
    patterns = (VIOLATION, SOURCES, BOX)
    for index, line in enumerate(lines):
        if not patterns[index % 3].match(line):
            gate.report("FAIL", key, f"line {index + 1} of {path} does not read as a router finding: {line!r}")
            return
    if len(lines) % 3:
        gate.report("FAIL", key, f"{path} ends inside a finding")
        return
    count = len(lines) // 3
    kinds = {}
    for line in lines[0::3]:
        kind = line.split(":", 1)[1].strip()
        kinds[kind] = kinds.get(kind, 0) + 1
    listing = ", ".join(f"{number} {kind}" for kind, number in sorted(kinds.items()))
    gate.judge(key, count > 0, f"{count} router findings" + (f" ({listing})" if listing else ""), count)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", required=True, help="pending list whose routed/ rows stay open")
    parser.add_argument("--layout", nargs=3, action="append", required=True,
                        metavar=("NAME", "FOLDER", "REPORTS"),
                        help="a routed layout: its name, its build folder, and its router reports, "
                             "comma-separated and relative to the folder")
    args = parser.parse_args()

    gate = Gate(read_pending(args.pending))
    names = []
    for name, folder, reports in args.layout:
        print(f"Reading the routed layout {name} in {folder}", flush=True)
        names.append(name)
        check_timing(gate, name, folder)
        for report in reports.split(","):
            check_router(gate, name, folder, report)

    # Refuse rows for these layouts that name nothing that was judged
    for key, row in gate.pending.items():
        if key.split("/")[1] in names and key not in gate.used:
            gate.report("FAIL", key, f"the pending row names no item of this gate ({row})")

    print(f"routed gate: {gate.passed} passed, {gate.open} open, {gate.failed} failed")
    return 1 if gate.failed else 0


if __name__ == "__main__":
    sys.exit(main())
