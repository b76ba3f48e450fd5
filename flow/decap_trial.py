#!/usr/bin/env python3
"""New rule markers of a decap trial, by rule and cause."""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from def_wiring import entry_name, parse_wiring, read_layers, read_rules, split_sections
from eco4_place import DECAP_SPACING, ShapeIndex, distance, placed, read_cells, read_vias

# Examples printed for each rule and cause
EXAMPLES = 3

MARKER = re.compile(r"violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - "
                    r"\(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)\n")


def read_router(path):
    """Markers of the router's report as (rule, layer, sources, box in um)."""
    text = open(path).read()
    markers = []
    for found in MARKER.finditer(text):
        markers.append((found.group(1), found.group(7), found.group(2).strip(),
                        tuple(float(found.group(index)) for index in range(3, 7))))
    if len(markers) != text.count("violation type:"):
        sys.exit(f"trial: read {len(markers)} of the {text.count('violation type:')} markers of {path}")
    if MARKER.sub("", text).strip():
        sys.exit(f"trial: {path} holds lines that are no marker: {MARKER.sub('', text).strip()[:200]}")
    return markers


def read_klayout(path):
    """Markers of a KLayout report database as (rule, Metal1, '', box in um)."""
    text = open(path).read()
    if "<report-database>" not in text:
        sys.exit(f"trial: {path} is no KLayout report database")
    markers = []
    items = re.search(r"<items>(.*)</items>", text, re.S)
    for item in re.findall(r"<item>(.*?)</item>", items.group(1) if items else "", re.S):
        rule = re.search(r"<category>'?([^<']+)'?</category>", item)
        value = re.search(r"<value>([^<]+)</value>", item)
        if not rule or not value:
            sys.exit(f"trial: a marker of {path} has no rule or shape: {item[:200]}")
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.group(1).split(":", 1)[-1])]
        if len(numbers) < 4 or len(numbers) % 2:
            sys.exit(f"trial: unread marker shape in {path}: {value.group(1)[:200]}")
        xs, ys = numbers[0::2], numbers[1::2]
        markers.append((rule.group(1), "Metal1", "", (min(xs), min(ys), max(xs), max(ys))))
    return markers


def marker_key(marker):
    rule, layer, sources, box = marker
    return rule, layer, sources, tuple(round(value, 3) for value in box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the trial's routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--router", nargs=2, action="append", default=[], metavar=("TRIAL", "RELEASE"),
                        help="the router's report of the trial and of the release")
    parser.add_argument("--klayout", nargs=2, action="append", default=[], metavar=("TRIAL", "RELEASE"),
                        help="the KLayout deck's report database of the trial and of the release")
    parser.add_argument("--expect", choices=("clean", "markers", "any"), default="any",
                        help="fail where new markers are found (clean) or where none are (markers)")
    parser.add_argument("--name", default="trial")
    args = parser.parse_args()
    if not args.router and not args.klayout:
        sys.exit("trial: no report given")

    # Gather the markers that the release does not have
    new = []
    # Each report is named by its file, such as drc, drc_cells or the deck's table
    for trial, release, reader in ([(t, r, read_router) for t, r in args.router]
                                   + [(t, r, read_klayout) for t, r in args.klayout]):
        source = os.path.splitext(os.path.basename(trial))[0]
        before = Counter(marker_key(marker) for marker in reader(release))
        markers = reader(trial)
        for marker in markers:
            key = marker_key(marker)
            if before[key]:
                before[key] -= 1
            else:
                new.append((source, trial, marker))
        print(f"trial: {trial}: {len(markers)} markers, {sum(1 for item in new if item[1] == trial)} "
              f"new against {release}")

    # Read the trial's cells, decaps and routed Metal1
    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layers = read_layers(args.tech_lef)
    cells = read_cells(args.lef)
    vias = read_vias(args.tech_lef, units)
    space = round(DECAP_SPACING * units)
    decaps = ShapeIndex()
    neighbours = ShapeIndex()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for found in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                             components, re.M):
        name, master, x, y, orient = (found.group(1), found.group(2), int(found.group(3)), int(found.group(4)),
                                      found.group(5))
        if master not in cells:
            sys.exit(f"trial: {name} is a {master}, which no LEF given holds")
        if master.startswith("sg13g2_fill_"):
            continue
        width = round(cells[master]["width"] * units)
        cell_height = round(cells[master]["height"] * units)
        if master.startswith("sg13g2_decap_"):
            decaps.add((x, y, x + width, y + cell_height), name)
            continue
        for owner, box in cells[master]["shapes"]:
            box = placed(tuple(round(value * units) for value in box), x, y, width, cell_height, orient)
            neighbours.add(box, f"{name} ({master}) {owner}")
    wiring = ShapeIndex()
    _, entries, _ = split_sections(text)
    rules = read_rules(text, layers, units)
    for entry in entries:
        try:
            shapes = parse_wiring(entry, layers, rules, units)
        except ValueError as error:
            sys.exit(f"trial: {error}")
        for shape in shapes:
            if shape[0] == "via" and shape[1] == "Metal1":
                _, _, (x, y), via = shape
                if via not in vias:
                    sys.exit(f"trial: via {via} of {entry_name(entry)} is not in the technology LEF")
                left, bottom, right, top = vias[via]
                wiring.add((x + left, y + bottom, x + right, y + top), ("via landing", entry_name(entry)))
            elif shape[0] == "rect" and shape[1] == "Metal1":
                wiring.add(shape[2], ("routed wire", entry_name(entry)))

    # Name the decap and the other shape of each new marker
    groups = defaultdict(list)
    for source, _, (rule, layer, sources, box) in new:
        area = tuple(round(value * units) for value in box)
        touching = sorted({name for _, name in decaps.near(area, space)})
        nets = [item[4:] for item in sources.split() if item.startswith("net:") and item[4:] not in ("VDD", "VSS")]
        other = sorted(wiring.near(area, space), key=lambda item: (item[1][1] not in nets, distance(area, item[0])))
        cell = sorted(neighbours.near(area, space), key=lambda item: distance(area, item[0]))
        if not touching:
            cause = "no decap near"
            what = sources
        elif other:
            cause = f"decap against a {other[0][1][0]} of a signal net"
            what = f"net {other[0][1][1]}"
        elif cell:
            cause = "decap against a neighbour cell's pin or obstruction"
            what = cell[0][1]
        else:
            cause = "decap against a decap's own shapes at an abutment" if len(touching) > 1 else \
                "decap with no other shape found"
            what = " ".join(touching)
        groups[source, rule, layer, cause].append((box, touching[:2], what))

    # Summarize
    print(f"trial: {args.name}: {len(new)} new markers")
    for (source, rule, layer, cause), items in sorted(groups.items(), key=lambda item: -len(item[1])):
        print(f"trial: {source:10s} {rule:15s} {layer:7s} {len(items):6d}  {cause}")
        for box, touching, what in items[:EXAMPLES]:
            print(f"trial:     at ({box[0]:.3f}, {box[1]:.3f}) - ({box[2]:.3f}, {box[3]:.3f}) um, "
                  f"{' '.join(touching) or '-'} against {what}")
    if args.expect == "clean" and new:
        print(f"trial: FAIL, {args.name} has {len(new)} new markers")
        return 1
    if args.expect == "markers" and not new:
        print(f"trial: FAIL, {args.name} has no new marker, so the check did not see the decap cells")
        return 1
    print(f"trial: {args.name} done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
