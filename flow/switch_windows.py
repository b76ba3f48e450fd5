"""Switching windows of the top and its partitions in one table."""

import argparse
import csv
import math
import re
import sys

KINDS = ("register", "clock", "logic", "sram", "inactive")
HEADER = ["instance", "master", "kind", "early_ns", "late_ns", "reason"]
SORTED_ARRAY = re.compile(r"^u_detector\.u_window\.g_array\[(\d+)\]\.stored\[")
SORTED_ARRAY_REGISTERS = 784
CLOCK_ROOTS = ["u_clock_mux.u_cell", "u_root_gate.u_cell"]
PARTITION_ROOT = "u_root_gate.u_cell"


class WindowError(Exception):
    pass


def read_level(path, partition_master=None):
    """Rows of one level's table as {instance: (master, kind, early, late, reason)}, and its partition copies."""
    rows, copies = {}, {}
    with open(path, newline="") as table:
        reader = csv.reader(table)
        if next(reader, None) != HEADER:
            raise WindowError(f"{path}: unexpected header")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(HEADER):
                raise WindowError(f"{path}:{number}: unparsed line {','.join(fields)}")
            name, master, kind, early, late, reason = fields
            if name in rows or name in copies:
                raise WindowError(f"{path}:{number}: {name} given twice")
            try:
                times = [float(early), float(late)] if early or late else []
            except ValueError:
                raise WindowError(f"{path}:{number}: unparsed times {early},{late}") from None
            if times and (not all(math.isfinite(t) for t in times) or times[0] > times[1]):
                raise WindowError(f"{path}:{number}: bad window {early}..{late} at {name}")
            if kind == "partition" and master == partition_master:
                if not times:
                    raise WindowError(f"{path}:{number}: partition {name} has no clock arrival")
                copies[name] = times
                continue
            if kind not in KINDS:
                raise WindowError(f"{path}:{number}: unknown kind {kind} at {name}")
            if (kind == "inactive") == bool(times) or (kind == "inactive") != bool(reason):
                raise WindowError(f"{path}:{number}: {kind} cell {name} with window '{early},{late}' "
                                  f"and reason '{reason}'")
            rows[name] = (master, kind, *(times or [None, None]), reason)
    if not rows:
        raise WindowError(f"{path}: no cells")
    return rows, copies


def read_power_names(path):
    names = set()
    with open(path, newline="") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "watts"]:
            raise WindowError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0]:
                raise WindowError(f"{path}:{number}: unparsed line")
            names.add(fields[0])
    return names


def window_text(window):
    return "none" if window is None else f"{window[0]:.3f} .. {window[1]:.3f} ns"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's window table")
    parser.add_argument("--partition", required=True, help="the partition's window table")
    parser.add_argument("--master", required=True, help="the partition's cell name at the top")
    parser.add_argument("--power-table", required=True, help="merged power table whose names the windows take")
    parser.add_argument("--windows", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    top, copies = read_level(args.top, args.master)
    partition, inner = read_level(args.partition)
    if not copies or inner:
        raise WindowError(f"{len(copies)} partition copies at the top, {len(inner)} inside the partition")
    print(f"windows: {len(top)} top cells, {len(partition)} partition cells, copies "
          + ", ".join(f"{name} clocked at {times[0]:.3f} ns" for name, times in sorted(copies.items())),
          flush=True)

    # Shift each copy by the top's clock arrival at its clock pin
    merged = {name: row for name, row in top.items()}
    for copy, (early_shift, late_shift) in sorted(copies.items()):
        for name, (master, kind, early, late, reason) in partition.items():
            if early is not None:
                early, late = early + early_shift, late + late_shift
            merged[f"{copy}/{name}"] = (master, kind, early, late, reason)

    # Check the names against the power table
    power_names = read_power_names(args.power_table)
    missing = sorted(power_names - merged.keys())
    extra = sorted(merged.keys() - power_names)
    for label, names in (("powered instances without a window", missing), ("windows of no powered instance", extra)):
        if names:
            raise WindowError(f"{len(names)} {label}, first {', '.join(names[:3])}")
    print(f"windows: all {len(merged)} instances match {args.power_table}", flush=True)

    with open(args.windows, "w") as out:
        out.write("instance,kind,early_ns,late_ns\n")
        for name, (_, kind, early, late, _) in merged.items():
            if early is None:
                out.write(f"{name},{kind},,\n")
            else:
                out.write(f"{name},{kind},{early:.4f},{late:.4f}\n")

    # Sum up by kind and reason
    lines = []
    counts = {kind: 0 for kind in KINDS}
    reasons = {}
    for _, kind, _, _, reason in merged.values():
        counts[kind] += 1
        if reason:
            reasons[reason] = reasons.get(reason, 0) + 1
    lines.append(f"instances: {len(merged)}, of which " + ", ".join(f"{counts[k]} {k}" for k in KINDS))
    lines.append("inactive by reason: " + ", ".join(f"{n} {r}" for r, n in sorted(reasons.items(), key=lambda x: -x[1])))
    timed = [(row[2], row[3], name) for name, row in merged.items() if row[2] is not None]
    first = min(timed)
    last = max(timed, key=lambda row: row[1])
    lines.append(f"earliest {first[0]:.3f} ns at {first[2]}, latest {last[1]:.3f} ns at {last[2]}")
    for kind in KINDS[:-1]:
        windows = [(row[2], row[3]) for row in merged.values() if row[1] == kind]
        if windows:
            lines.append(f"{kind}: {len(windows)} cells from {min(w[0] for w in windows):.3f} to "
                         f"{max(w[1] for w in windows):.3f} ns")

    # Windows of the partitions' clock pins, the clock roots and the sorted arrays
    for copy, times in sorted(copies.items()):
        lines.append(f"partition {copy}: clock pin at {times[0]:.3f} ns")
    roots = [name for name in CLOCK_ROOTS if name in top]
    roots += [f"{copy}/{PARTITION_ROOT}" for copy in sorted(copies)]
    for name in roots:
        if name not in merged or merged[name][1] != "clock":
            raise WindowError(f"clock root {name} has no clock window")
        lines.append(f"clock root {name}: {window_text(merged[name][2:4])}")
    arrays = {}
    for name, (_, kind, early, late, _) in merged.items():
        copy, _, inner_name = name.rpartition("/")
        found = SORTED_ARRAY.match(inner_name)
        if not found or not copy:
            continue
        if kind != "register":
            raise WindowError(f"sorted array cell {name} is {kind}")
        key = (copy, int(found.group(1)))
        low, high, count = arrays.get(key, (early, late, 0))
        arrays[key] = (min(low, early), max(high, late), count + 1)
    if len(arrays) != 4 * len(copies):
        raise WindowError(f"{len(arrays)} sorted arrays found, {4 * len(copies)} expected")
    for (copy, index), (low, high, count) in sorted(arrays.items()):
        if count != SORTED_ARRAY_REGISTERS:
            raise WindowError(f"sorted array {index} of {copy} has {count} registers")
        lines.append(f"sorted array {copy} g_array[{index}]: {count} registers, {low:.3f} .. {high:.3f} ns")

    with open(args.summary, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"windows: {line}")


if __name__ == "__main__":
    try:
        main()
    except (WindowError, OSError) as error:
        print(f"WINDOWS-FAIL {error}")
        sys.exit(1)
