#!/usr/bin/env python3
"""Placed cell counts of routed layouts."""
import argparse
import collections
import re
import sys

# Physical cells, counted apart from the logic
KINDS = (("fill", r"sg13g2_fill_"), ("decap", r"sg13g2_decap_"), ("tap", r"sg13g2_tap"),
         ("antenna", r"sg13g2_antenna"))


# Spare cells of ECO 2, by instance name
SPARE = re.compile(r"spare_g\d\d_")


def read_components(path):
    """Masters of the placed components of a DEF, the spare cells counted under "spare"."""
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"cells: {path} has no COMPONENTS section")
    masters = collections.Counter()
    for found in re.finditer(r"^\s*- (\S+) (\S+)", section.group(1), re.M):
        masters["spare" if SPARE.match(found.group(1)) else found.group(2)] += 1
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, help="LEVEL=DEF of a routed level")
    parser.add_argument("--partition", required=True, help="master of the hardened partition")
    parser.add_argument("--copies", type=int, required=True, help="partition copies at the top")
    args = parser.parse_args()

    # Sort each level's cells by kind
    counts = {}
    for item in args.level:
        level, path = item.split("=", 1)
        print(f"cells: reading {path}", flush=True)
        kinds = collections.Counter()
        for master, count in read_components(path).items():
            kind = "spare" if master == "spare" else next(
                (name for name, pattern in KINDS if re.match(pattern, master)), None)
            if kind is None:
                kind = "macro" if master.startswith("RM_") or master == args.partition else "logic"
            kinds[kind] += count
        counts[level] = kinds

    # Show the levels and the whole block
    names = ["logic", "spare"] + [name for name, _ in KINDS] + ["macro"]
    print(f"{'Level':<10}" + "".join(f"{name:>10}" for name in names))
    for level, kinds in counts.items():
        print(f"{level:<10}" + "".join(f"{kinds[name]:>10}" for name in names))
    if args.partition not in counts or len(counts) != 2:
        sys.exit("cells: give the partition and the top")
    top = next(level for level in counts if level != args.partition)
    block = {name: counts[top][name] + args.copies * counts[args.partition][name] for name in names}
    # Count the SRAMs alone, since the top's macros are the partitions themselves
    block["macro"] = args.copies * counts[args.partition]["macro"]
    print(f"{'block':<10}" + "".join(f"{block[name]:>10}" for name in names))
    print(f"cells: {block['logic']} placed standard cells in the block, {counts[args.partition]['logic']} a "
          f"partition and {counts[top]['logic']} at the top, without spare, fill, decap, tap and antenna cells")
    print(f"cells: {block['spare']} spare cells in the block, {counts[args.partition]['spare']} a partition "
          f"and {counts[top]['spare']} at the top")
    return 0


if __name__ == "__main__":
    sys.exit(main())
