#!/usr/bin/env python3
"""Decap places in the fill of a routed layout."""
import argparse
import re
import sys
from collections import defaultdict

from def_wiring import entry_name, parse_wiring, read_layers, read_rules, split_sections

DECAPS = ("sg13g2_decap_8", "sg13g2_decap_4")

# Metal1 space that a decap's own shapes keep from any other shape, in um
# This is the kit's spacing table at its widest (0.30 um and over, 1 um of parallel run), not the
# least space of 0.18 um, so that the rule holds without measuring run lengths. It refuses a few
# places that the table would allow.
DECAP_SPACING = 0.22

# Grid of the shape index, in database units
BIN = 5000



def read_cells(paths):
    """Size, class and Metal1 boxes of every macro, each box with its pin name or OBS."""
    cells = {}
    for path in paths:
        for block in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", open(path).read(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block.group(2))
            kind = re.search(r"CLASS (\w+)", block.group(2))
            shapes = []
            parts = [(pin.group(1), pin.group(2)) for pin in
                     re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", block.group(2), re.M | re.S)]
            obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", block.group(2), re.M | re.S)
            if obstruction:
                parts.append(("OBS", obstruction.group(1)))
            for owner, body in parts:
                layer = None
                for line in body.splitlines():
                    found = re.match(r"\s*LAYER (\S+)", line)
                    if found:
                        layer = found.group(1)
                        continue
                    found = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
                    if found and layer == "Metal1":
                        shapes.append((owner, tuple(float(value) for value in found.groups())))
            cells[block.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                     "class": kind.group(1) if kind else "", "shapes": shapes}
    return cells


def read_vias(path, units):
    """Metal1 box of each via of the technology LEF that lands on Metal1."""
    vias = {}
    for block in re.finditer(r"^Via\s+(\S+)(?: DEFAULT)?\s*$(.*?)^\s*END \1\s*$", open(path).read(),
                             re.M | re.S | re.I):
        metal1 = re.search(r"LAYER Metal1 ;\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", block.group(2))
        if metal1:
            vias[block.group(1)] = [round(float(value) * units) for value in metal1.groups()]
    return vias


def placed(box, x, y, width, height, orient):
    """A cell's box in the layout, for the row orientations and their mirrors about y."""
    left, bottom, right, top = box
    if orient in ("FS", "S"):
        bottom, top = height - top, height - bottom
    if orient in ("FN", "S"):
        left, right = width - right, width - left
    return (x + left, y + bottom, x + right, y + top)


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return (dx * dx + dy * dy) ** 0.5


class ShapeIndex:
    """Metal1 boxes on a grid of bins, each with what it is."""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, box, what):
        for column in range(box[0] // BIN, box[2] // BIN + 1):
            for row in range(box[1] // BIN, box[3] // BIN + 1):
                self.bins[column, row].append((box, what))

    def near(self, box, space):
        found = []
        for column in range((box[0] - space) // BIN, (box[2] + space) // BIN + 1):
            for row in range((box[1] - space) // BIN, (box[3] + space) // BIN + 1):
                for other, what in self.bins.get((column, row), ()):
                    if distance(box, other) < space:
                        found.append((other, what))
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-rule", action="store_true",
                        help="take every fill place a decap fits, near wires or not (the trial's cause run)")
    parser.add_argument("--against-rule", type=int, default=0, metavar="COUNT",
                        help="write only COUNT decaps, each at a place the rule refuses (the check's bad input)")
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layers = read_layers(args.tech_lef)
    cells = read_cells(args.lef)
    vias = read_vias(args.tech_lef, units)
    for master in DECAPS:
        if master not in cells:
            sys.exit(f"decap: {master} is in no LEF given")
    space = round(DECAP_SPACING * units)
    site = int(re.search(r"^ROW .* STEP (\d+) 0", text, re.M).group(1))
    height = round(cells[DECAPS[0]]["height"] * units)
    print(f"decap: reading {args.def_path}, level {args.level}", flush=True)

    # Clip each cell's Metal1 to the band between the rails
    # The rails are the same in fill and decap cells, and a finger's end inside a rail merges with it,
    # so only the shapes between the rails can come too near a decap's.
    rail_bottom = round(0.22 * units)
    rail_top = height - rail_bottom
    own = {}
    for master in DECAPS:
        width = round(cells[master]["width"] * units)
        shapes = []
        for owner, box in cells[master]["shapes"]:
            box = tuple(round(value * units) for value in box)
            box = (box[0], max(box[1], rail_bottom), box[2], min(box[3], rail_top))
            if box[1] < box[3]:
                shapes.append((owner, box))
        own[master] = (width, shapes)

    # Read the rows, the fill cells and every other cell
    rows = {}
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, orient, count, step = (int(row.group(1)), int(row.group(2)), row.group(3), int(row.group(4)),
                                     int(row.group(5)))
        rows.setdefault(y, []).append((x, x + count * step, orient))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    fill = defaultdict(list)
    index = ShapeIndex()
    others = 0
    for found in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                             components, re.M):
        name, master, x, y, orient = (found.group(1), found.group(2), int(found.group(3)), int(found.group(4)),
                                      found.group(5))
        if master not in cells:
            sys.exit(f"decap: {name} is a {master}, which no LEF given holds")
        if master.startswith("sg13g2_fill_"):
            fill[y].append((x, x + round(cells[master]["width"] * units), name))
            continue
        if master.startswith("sg13g2_decap_"):
            sys.exit(f"decap: {name} is a decap cell already; the layout must hold fill cells alone")
        width = round(cells[master]["width"] * units)
        cell_height = round(cells[master]["height"] * units)
        for owner, box in cells[master]["shapes"]:
            box = tuple(round(value * units) for value in box)
            if cell_height == height:
                box = (box[0], max(box[1], rail_bottom), box[2], min(box[3], rail_top))
                if box[1] >= box[3]:
                    continue
            index.add(placed(box, x, y, width, cell_height, orient), ("cell", f"{name} ({master}) {owner}"))
        others += 1
    print(f"decap: {sum(len(pieces) for pieces in fill.values())} fill cells in {len(fill)} rows, "
          f"{others} other cells and blocks")

    # Add the routed Metal1 wires and via landings of the signal nets
    _, entries, _ = split_sections(text)
    rules = read_rules(text, layers, units)
    wires = 0
    for entry in entries:
        try:
            shapes = parse_wiring(entry, layers, rules, units)
        except ValueError as error:
            sys.exit(f"decap: {error}")
        for shape in shapes:
            if shape[0] == "via":
                _, layer, (x, y), via = shape
                if layer != "Metal1":
                    continue
                if via not in vias:
                    sys.exit(f"decap: via {via} of {entry_name(entry)} is not in the technology LEF")
                left, bottom, right, top = vias[via]
                index.add((x + left, y + bottom, x + right, y + top), ("via", entry_name(entry)))
                wires += 1
            elif shape[1] == "Metal1":
                index.add(shape[2], ("wire", entry_name(entry)))
                wires += 1
    print(f"decap: {wires} routed Metal1 shapes of signal nets")

    # Count the fill cells that routed Metal1 crosses between the rails
    crossed = 0
    for y, pieces in fill.items():
        for x0, x1, _ in pieces:
            if any(kind != "cell" for _, (kind, _) in index.near((x0, y + rail_bottom, x1, y + rail_top), 1)):
                crossed += 1
    print(f"decap: {crossed} fill cells have routed Metal1 between their rails")

    def refusal(master, x, y, orient):
        """Why a decap may not go here, as (kind, what), or None where it may."""
        width, shapes = own[master]
        for _, box in shapes:
            box = placed(box, x, y, width, height, orient)
            for _, (kind, what) in index.near(box, space):
                return kind, what
        return None

    # Find the runs of abutting fill cells in each row
    runs = []
    for y, pieces in sorted(fill.items()):
        for x0, x1, name in sorted(pieces):
            if runs and runs[-1][1] == y and runs[-1][3] == x0:
                runs[-1][3] = x1
                runs[-1][4].append((x0, x1, name))
            else:
                runs.append([len(runs), y, x0, x1, [(x0, x1, name)]])

    def row_orient(y, x):
        for x0, x1, orient in rows.get(y, ()):
            if x0 <= x < x1:
                return orient
        sys.exit(f"decap: no row at ({x / units:.2f}, {y / units:.2f}) um")

    mirror = {"N": "FN", "FS": "S"}

    # Walk each run and take decap_8 first, then decap_4, in the row's orientation or its mirror
    chosen = []
    refused = defaultdict(int)
    examples = {}
    for _, y, start, end, pieces in runs:
        x = start
        taken = set()
        while x < end:
            place = None
            reason = None
            for master in DECAPS:
                width = own[master][0]
                if x + width > end:
                    continue
                orients = (row_orient(y, x),) if args.no_rule else (row_orient(y, x), mirror[row_orient(y, x)])
                for orient in orients:
                    why = None if args.no_rule else refusal(master, x, y, orient)
                    if why is None:
                        place = (master, orient, width)
                        break
                    reason = reason or why
                if place:
                    break
            if args.against_rule and reason and reason[0] == "wire" and place is None:
                master = DECAPS[1]
                chosen.append((master, x, y, row_orient(y, x), [name for a, b, name in pieces
                                                                if a < x + own[master][0] and b > x]))
                print(f"decap: against the rule, {master} at ({x / units:.2f}, {y / units:.2f}) um, "
                      f"within {DECAP_SPACING} um of the routed Metal1 of {reason[1]}")
                if len(chosen) == args.against_rule:
                    break
                x = end
                continue
            if place is None:
                kind = "run shorter than a decap_4" if reason is None else {
                    "wire": "routed Metal1 wire", "via": "via landing on Metal1",
                    "cell": "neighbour cell's Metal1"}[reason[0]]
                refused[kind] += 1
                examples.setdefault(kind, (x, y, reason[1] if reason else ""))
                x += site
                continue
            master, orient, width = place
            if args.against_rule:
                x += width
                continue
            removed = [name for a, b, name in pieces if a < x + width and b > x and name not in taken]
            taken.update(removed)
            chosen.append((master, x, y, orient, removed))
            x += width
        if args.against_rule and len(chosen) == args.against_rule:
            break
    if args.against_rule and len(chosen) < args.against_rule:
        sys.exit(f"decap: found {len(chosen)} places against the rule, {args.against_rule} asked for")

    # Write the list
    lines = ["name,master,x,y,orient,removed"]
    for number, (master, x, y, orient, removed) in enumerate(chosen):
        lines.append(f"decap_{number:06d},{master},{x},{y},{orient},{' '.join(removed)}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    # Report counts, area and refusals
    area = 0.0
    for master in DECAPS:
        count = sum(1 for item in chosen if item[0] == master)
        area += count * cells[master]["width"] * cells[master]["height"]
        print(f"decap: {master}: {count}")
    fill_area = sum(x1 - x0 for pieces in fill.values() for x0, x1, _ in pieces) * height / units / units
    print(f"decap: {len(chosen)} decap cells, {area:.1f} um2, {100 * area / fill_area:.1f}% of the "
          f"{fill_area:.1f} um2 of fill, {sum(len(item[4]) for item in chosen)} fill cells replaced")
    if args.no_rule:
        print("decap: rule off, every fill run filled with decap cells")
    for kind in sorted(refused):
        x, y, what = examples[kind]
        print(f"decap: refused {refused[kind]} site places, {kind}, first at ({x / units:.2f}, {y / units:.2f}) um"
              + (f" ({what})" if what else ""))
    print(f"decap: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
