#!/usr/bin/env python3
"""Idle standard-cell power against the sustained workload's."""
import argparse
import re
import sys

KEYS = ("run", "activity", "window_edges", "begin_edge", "end_edge", "total_mw", "macro_mw", "stdcell_mw",
        "clock_mw", "sequential_mw", "combinational_mw", "srams", "top_gate_duty", "top_gate_toggles",
        "lane_root_edges")
GROUPS = (("total", "total_mw"), ("macros", "macro_mw"), ("standard cells", "stdcell_mw"),
          ("clock network", "clock_mw"), ("sequential", "sequential_mw"),
          ("combinational", "combinational_mw"))


def stop(message):
    print(f"idle power: cannot judge, {message}")
    sys.exit(2)


def read_figures(path, run):
    """Figures of one run as the power script wrote them, one 'key {value}' a line."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"{path} cannot be read ({error.strerror})")
    figures = {}
    for number, line in enumerate(lines, 1):
        match = re.fullmatch(r"(\w+) \{([^{}]*)\}", line)
        if not match:
            stop(f"{path} line {number} cannot be read: {line!r}")
        figures[match.group(1)] = match.group(2)
    missing = [key for key in KEYS if key not in figures]
    if missing:
        stop(f"{path} lacks {', '.join(missing)}")
    if figures["run"] != run:
        stop(f"{path} holds the {figures['run']} run, expected {run}")
    try:
        for _, key in GROUPS:
            figures[key] = float(figures[key])
        figures["top_gate_duty"] = float(figures["top_gate_duty"])
        for key in ("window_edges", "begin_edge", "end_edge", "srams", "top_gate_toggles"):
            figures[key] = int(figures[key])
        words = figures["lane_root_edges"].split()
        figures["lane_root_edges"] = dict(zip(words[0::2], (int(word) for word in words[1::2])))
    except ValueError as error:
        stop(f"{path} has a figure that is no number ({error})")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workload", required=True, help="figures of the workload run")
    parser.add_argument("--idle", required=True, help="figures of the idle run")
    parser.add_argument("--limit", type=float, required=True,
                        help="highest idle standard-cell power, in percent of the workload's")
    parser.add_argument("--lane-limit", type=float, required=True,
                        help="highest share of the idle window's edges on a partition's root clock, in percent")
    args = parser.parse_args()

    # Read both runs
    workload = read_figures(args.workload, "workload")
    idle = read_figures(args.idle, "idle")
    if workload["stdcell_mw"] <= 0:
        stop(f"the workload's standard cells draw {workload['stdcell_mw']} mW")

    # Show the groups side by side
    print(f"{'Group':<16}{'workload (mW)':>15}{'idle (mW)':>12}")
    for name, key in GROUPS:
        print(f"{name:<16}{workload[key]:>15.3f}{idle[key]:>12.3f}")
    for name, figures in (("workload", workload), ("idle", idle)):
        print(f"{name} window: edges {figures['begin_edge']} to {figures['end_edge']} "
              f"({figures['window_edges']} cycles) of the {figures['activity']} run, "
              f"{figures['srams']} SRAMs in the macro group")

    # Judge the ratio and the top's sleep
    failures = []
    ratio = 100.0 * idle["stdcell_mw"] / workload["stdcell_mw"]
    if ratio > args.limit:
        failures.append(f"idle standard-cell power {ratio:.1f}% of the workload's, over the "
                        f"specification's {args.limit:g}%")
    if idle["top_gate_duty"] > 0 or idle["top_gate_toggles"] > 0:
        failures.append(f"the top's root clock gate enable was high for {100 * idle['top_gate_duty']:.1f}% of the "
                        f"idle window and changed {idle['top_gate_toggles']} times")

    # Judge each partition's sleep
    lanes = sorted(idle["lane_root_edges"])
    if lanes != [f"u_lane{number}" for number in range(4)]:
        stop(f"{args.idle} gives root clock edges for {' '.join(lanes) or 'no partition'}, "
             f"expected u_lane0 to u_lane3")
    if idle["window_edges"] <= 0:
        stop(f"the idle window holds {idle['window_edges']} edges")
    for lane, count in idle["lane_root_edges"].items():
        share = 100.0 * count / idle["window_edges"]
        verdict = "FAIL" if share > args.lane_limit else "PASS"
        print(f"partition {lane}: root clock ran {count} of the idle window's {idle['window_edges']} edges, "
              f"{share:.1f}% against {args.lane_limit:g}%: {verdict}")
        if verdict == "FAIL":
            failures.append(f"partition {lane} root clock ran {count} of the idle window's "
                            f"{idle['window_edges']} edges, {share:.1f}% over {args.lane_limit:g}%")

    # Give the verdict
    verdict = "FAIL" if failures else "PASS"
    print(f"idle power: standard cells {idle['stdcell_mw']:.3f} mW idle, {workload['stdcell_mw']:.3f} mW "
          f"in the workload, {ratio:.1f}% against the specification's {args.limit:g}%, "
          f"{len(failures)} of {2 + len(lanes)} checks failed: {verdict}")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
