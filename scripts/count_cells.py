#!/usr/bin/env python3
"""Cell counts of synthesized netlists, per level and per unit."""
import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam"}


def read_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def read_modules(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
        name = found.group(1).lstrip("\\")
        instances = []
        for statement in found.group(2).split(";"):
            head = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                            statement, flags=re.S)
            if head and head.group(1) not in KEYWORDS:
                instances.append((head.group(1).lstrip("\\"), head.group(3).lstrip("\\")))
        modules[name] = instances
    if not modules:
        sys.exit(f"count_cells: no module in {path}")
    return modules


def flatten(modules, top, prefix=""):
    for cell, name in modules[top]:
        path = prefix + name
        if cell in modules:
            yield from flatten(modules, cell, path + ".")
        else:
            yield cell, path


def unit_of(path, depth):
    parts = path.split(".")[:-1]
    if not parts:
        return "(own logic)"
    return ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in parts[:depth])


def kind_of(cell, areas, boxes):
    if cell in boxes:
        return "partition"
    if cell not in areas:
        return "unknown"
    if cell.startswith("RM_"):
        return "macro"
    if re.search(r"_(dfrbp|dfrbpq|sdfrbp|sdfrbpq|sdfbbp|dlh|dll)", cell):
        return "register"
    if re.search(r"_(buf|inv)_", cell):
        return "buffer"
    if re.search(r"_tie(hi|lo)", cell):
        return "tie"
    if re.search(r"_(slgcp|lgcp)_", cell):
        return "clock gate"
    return "logic"


def count_level(name, path, top, areas, boxes, depth):
    modules = read_modules(path)
    if top not in modules:
        sys.exit(f"count_cells: {path} has no module {top}")
    units = collections.defaultdict(collections.Counter)
    unit_area = collections.Counter()
    placed = collections.Counter()
    unknown = set()
    for cell, instance in flatten(modules, top):
        unit = unit_of(instance, depth)
        kind = kind_of(cell, areas, boxes)
        if kind == "unknown":
            unknown.add(cell)
        if kind == "partition":
            placed[cell] += 1
        units[unit][kind] += 1
        if kind not in ("macro", "partition"):
            unit_area[unit] += areas.get(cell, 0.0)
    if unknown:
        sys.exit(f"count_cells: {path} holds cells that no Liberty file gives: {' '.join(sorted(unknown))}")
    return units, unit_area, placed


def print_level(name, units, unit_area):
    kinds = ["register", "logic", "buffer", "clock gate", "tie", "macro", "partition"]
    header = f"{'unit':32s} {'cells':>8s} " + " ".join(f"{k:>10s}" for k in kinds) + f" {'area um2':>12s}"
    print(f"level {name}")
    print(header)
    print("-" * len(header))
    total = collections.Counter()
    total_area = 0.0
    for unit in sorted(units):
        counts = units[unit]
        cells = sum(v for k, v in counts.items() if k != "partition")
        print(f"{unit:32s} {cells:8d} " + " ".join(f"{counts[k]:10d}" for k in kinds)
              + f" {unit_area[unit]:12.1f}")
        total.update(counts)
        total_area += unit_area[unit]
    cells = sum(v for k, v in total.items() if k != "partition")
    print("-" * len(header))
    print(f"{'total':32s} {cells:8d} " + " ".join(f"{total[k]:10d}" for k in kinds)
          + f" {total_area:12.1f}")
    print(f"cells without buffers and ties: {cells - total['buffer'] - total['tie']}")
    print()
    return cells, total, total_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file for cell areas")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=NETLIST",
                        help="a level and its netlist; the module of that name is the top")
    parser.add_argument("--box", action="append", default=[], help="a partition counted elsewhere")
    parser.add_argument("--depth", type=int, default=1, help="instance levels that name a unit")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    areas = read_areas(args.liberty)
    levels = [entry.split("=", 1) for entry in args.level]
    names = {name for name, _ in levels} | set(args.box)
    copies = collections.Counter()
    whole = []
    for name, path in levels:
        print(f"count_cells: reading {path}", file=sys.stderr)
        units, unit_area, placed = count_level(name, path, name, areas, names - {name}, args.depth)
        cells, total, area = print_level(name, units, unit_area)
        copies.update(placed)
        whole.append((name, cells, total["macro"], area))

    # Count the whole block, each partition as often as it is placed
    cells = sum(max(copies[name], 1) * count for name, count, _, _ in whole)
    macros = sum(max(copies[name], 1) * count for name, _, count, _ in whole)
    area = sum(max(copies[name], 1) * value for name, _, _, value in whole)
    missing = ", ".join(f"{copies[name]} x {name}" for name in args.box if copies[name])
    note = f", leaving out {missing}" if missing else ""
    print(f"whole block: {cells} cells, {macros} macros, {area:.1f} um2 of standard cells{note}")


if __name__ == "__main__":
    main()
