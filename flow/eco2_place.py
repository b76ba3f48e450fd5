#!/usr/bin/env python3
"""Places of a level's spare groups in the fill of a routed layout."""
import argparse
import bisect
import re
import sys

from def_wiring import entry_name, parse_wiring, read_layers, read_rules, split_sections

# A cell goes clear of the grid's via columns if that place is at most this much farther, in um
COLUMN_DETOUR = 50.0

# Farthest place of a group's cell from its anchor, x plus y in um, so that a group stays in its
# region and its tie nets stay short
MEMBER_REACH = 150.0

# Whether a spare's pins must lie clear of the release's Metal2 wires. The top's strips are crossed
# by Metal2 nearly everywhere, so there the groups would spread over hundreds of um, and the router
# moves the few wires that lie over a spare's pins aside instead.
METAL2_CLEAR = {"imb_lane": True, "imb": False}

# Grid of groups over each region of standard cells, as columns and rows
REGIONS = {
    "imb_lane": [("logic", 14, 2), ("west_end", 2, 1), ("east_end", 2, 1)],
    "imb": [("west_strip", 1, 6), ("east_strip", 1, 12)],
}


def read_cells(paths):
    """Size, class and signal pin boxes of every macro in the LEFs."""
    cells = {}
    for path in paths:
        for block in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", open(path).read(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block.group(2))
            kind = re.search(r"CLASS (\w+)", block.group(2))
            pins = []
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", block.group(2), re.M | re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                for box in re.findall(r"RECT ([-\d.]+) [-\d.]+ ([-\d.]+) [-\d.]+", pin.group(2)):
                    pins.append(tuple(float(value) for value in box))
            cells[block.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                     "class": kind.group(1) if kind else "", "pins": pins}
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(REGIONS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mix", required=True, help="ROLE=CELL:COUNT,...")
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layers = read_layers(args.tech_lef)
    cells = read_cells(args.lef)
    vias = read_vias(args.tech_lef, units)
    spacing = round(layers["Metal1"]["spacing"] * units)
    print(f"place: reading {args.def_path}", flush=True)

    # Read the group's mix
    mix = []
    for item in args.mix.split(","):
        found = re.fullmatch(r"(\w+)=(\w+):(\d+)", item)
        if not found or found.group(2) not in cells:
            sys.exit(f"place: mix item '{item}' is not ROLE=CELL:COUNT of a known cell")
        for index in range(int(found.group(3))):
            mix.append((round(cells[found.group(2)]["width"] * units), f"{found.group(1)}{index}", found.group(2),
                        [(round(x0 * units), round(x1 * units)) for x0, x1 in cells[found.group(2)]["pins"]]))
    mix.sort(key=lambda item: -item[0])

    # Read the rows, the fill cells and the macros
    rows = {}
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, orient, count, step = int(row.group(1)), int(row.group(2)), row.group(3), int(row.group(4)), int(row.group(5))
        rows.setdefault(y, []).append((x, x + count * step, orient))
    site = int(re.search(r"^ROW .* STEP (\d+) 0", text, re.M).group(1))
    row_height = round(cells[mix[0][2]]["height"] * units)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    fill = {}
    macros = []
    for found in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        name, master, x, y = found.group(1), found.group(2), int(found.group(3)), int(found.group(4))
        if master.startswith("sg13g2_fill_"):
            fill.setdefault(y, []).append((x, x + round(cells[master]["width"] * units), name))
        elif cells.get(master, {}).get("class") == "BLOCK":
            macros.append((x, y, x + round(cells[master]["width"] * units), y + round(cells[master]["height"] * units)))
    if not macros:
        sys.exit("place: no macros in the layout")

    # Map the free runs of each row, where fill cells abut
    free = {}
    for y, pieces in fill.items():
        runs = []
        for x0, x1, name in sorted(pieces):
            if runs and runs[-1][1] == x0:
                runs[-1][1] = x1
                runs[-1][2].append((x0, x1, name))
            else:
                runs.append([x0, x1, [(x0, x1, name)]])
        free[y] = runs
    print(f"place: {sum(len(pieces) for pieces in fill.values())} fill cells in {len(free)} rows")

    # Collect the signal wires' Metal1 shapes by row, which a new cell's own Metal1 must keep clear of,
    # and their Metal2 shapes, which must leave room for a via onto each of its pins
    before, entries, _ = split_sections(text)
    rules = read_rules(text, layers, units)
    blocked = {}
    above = {}
    spacing2 = round(layers["Metal2"]["spacing"] * units)
    for entry in entries:
        try:
            shapes = parse_wiring(entry, layers, rules, units)
        except ValueError as error:
            sys.exit(f"place: {error}")
        for shape in shapes:
            if shape[0] == "via":
                _, layer, (x, y), via = shape
                if layer != "Metal1":
                    continue
                if via not in vias:
                    sys.exit(f"place: via {via} of {entry_name(entry)} is not in the technology LEF")
                left, bottom, right, top = vias[via]
                box = (x + left, y + bottom, x + right, y + top)
            elif shape[1] == "Metal1":
                box = shape[2]
            elif shape[1] == "Metal2":
                box = shape[2]
                for index in range(box[1] // row_height, box[3] // row_height + 1):
                    above.setdefault(index, []).append((box[0] - spacing2, box[2] + spacing2))
                continue
            else:
                continue
            first = (box[1] - spacing) // row_height
            last = (box[3] + spacing) // row_height
            for index in range(first, last + 1):
                blocked.setdefault(index, []).append((box[0] - spacing, box[2] + spacing))
    for spans in list(blocked.values()) + list(above.values()):
        spans.sort()
    print(f"place: {sum(len(spans) for spans in blocked.values())} Metal1 and "
          f"{sum(len(spans) for spans in above.values())} Metal2 wire shapes of signal nets by row")

    # Find the grid's via columns, where supply vias stack up from the Metal1 rails
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", before, re.M | re.S).group(1)
    columns = set()
    for found in re.finditer(r"Metal1 0 (?:\+ SHAPE \w+ )?\( (-?\d+) (-?\d+) \) (via1_\w+)", special):
        size = re.fullmatch(r"via1_\d+_(\d+)_(\d+)_.*", found.group(3))
        if not size:
            sys.exit(f"place: supply via {found.group(3)} gives no size in its name")
        half = int(size.group(1)) // 2
        columns.add((int(found.group(1)) - half, int(found.group(1)) + half))
    columns = sorted(columns)
    print(f"place: {len(columns)} via columns of the grid")

    def overlaps(spans, x0, x1):
        """Whether a sorted list of spans meets x0 to x1."""
        index = bisect.bisect_left(spans, (x1,))
        for start, end in reversed(spans[max(0, index - 64):index]):
            if end > x0 and start < x1:
                return True
        return False

    def clear_of_wires(y, x0, x1, pins):
        if overlaps(blocked.get(y // row_height, []), x0, x1):
            return False
        return not METAL2_CLEAR[args.level] or not any(overlaps(above.get(y // row_height, []), x0 + left, x0 + right) for left, right in pins)

    def clear_of_columns(x0, x1):
        return not overlaps(columns, x0 - site, x1 + site)

    # Anchor the groups on each region's grid
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    core_left = min(x0 for spans in rows.values() for x0, _, _ in spans)
    core_right = max(x1 for spans in rows.values() for _, x1, _ in spans)
    core_bottom = min(rows)
    core_top = max(rows) + row_height
    macro_left = min(box[0] for box in macros)
    macro_right = max(box[2] for box in macros)
    macro_bottom = min(box[1] for box in macros)
    boxes = {
        "logic": (core_left, core_bottom, core_right, macro_bottom),
        "west_end": (core_left, macro_bottom, macro_left, core_top),
        "east_end": (macro_right, macro_bottom, core_right, core_top),
        "west_strip": (core_left, core_bottom, macro_left, core_top),
        "east_strip": (macro_right, core_bottom, core_right, core_top),
    }
    anchors = []
    for region, columns_count, rows_count in REGIONS[args.level]:
        x0, y0, x1, y1 = boxes[region]
        for row in range(rows_count):
            for column in range(columns_count):
                anchors.append((region, round(x0 + (column + 0.5) * (x1 - x0) / columns_count),
                                round(y0 + (row + 0.5) * (y1 - y0) / rows_count)))
    if len(anchors) != args.groups:
        sys.exit(f"place: the regions give {len(anchors)} groups, the plan {args.groups}")
    print(f"place: {len(anchors)} groups planned on a die of {die[2] / units:.2f} x {die[3] / units:.2f} um")

    def nearest(anchor_x, anchor_y, width, pins, keep_clear):
        """The free place nearest an anchor as (distance, y, x), or None."""
        best = None
        for dy, y in sorted((abs(y + row_height // 2 - anchor_y), y) for y in free):
            if best and dy >= best[0]:
                break
            for x0, x1, _ in free[y]:
                if x1 - x0 < width:
                    continue
                want = anchor_x - width // 2
                start = max(x0, min(x1 - width, x0 + (want - x0) // site * site))
                for offset in range((x1 - x0) // site + 1):
                    found = None
                    for x in (start - offset * site, start + offset * site):
                        if x < x0 or x + width > x1:
                            continue
                        if keep_clear and not clear_of_columns(x, x + width):
                            continue
                        if not clear_of_wires(y, x, x + width, pins):
                            continue
                        found = x
                        break
                    if found is not None:
                        distance = abs(found + width // 2 - anchor_x) + dy
                        if best is None or distance < best[0]:
                            best = (distance, y, found)
                        break
        return best

    def take(y, x, width):
        """Take a place out of the free runs and give the fill cells under it."""
        runs = []
        removed = []
        for x0, x1, pieces in free[y]:
            if x >= x1 or x + width <= x0:
                runs.append([x0, x1, pieces])
                continue
            removed += [name for a, b, name in pieces if a < x + width and b > x]
            if x > x0:
                runs.append([x0, x, [piece for piece in pieces if piece[1] <= x]])
            if x + width < x1:
                runs.append([x + width, x1, [piece for piece in pieces if piece[0] >= x + width]])
        free[y] = runs
        return removed

    # Place each group, largest cell first, nearest its anchor
    # A removed fill cell's rest stays free for the cells that follow and is filled again at the end.
    lines = ["group,name,cell,x,y,orient,removed"]
    for group, (region, anchor_x, anchor_y) in enumerate(anchors):
        prefix = f"spare_g{group:02d}"
        spans = []
        for width, role, master, pins in mix:
            place = nearest(anchor_x, anchor_y, width, pins, False)
            if place is None or place[0] > MEMBER_REACH * units:
                sys.exit(f"place: no free place for {prefix}_{role} within {MEMBER_REACH:.0f} um of "
                         f"({anchor_x / units:.2f}, {anchor_y / units:.2f})")
            clear = nearest(anchor_x, anchor_y, width, pins, True)
            if clear is not None and clear[0] <= place[0] + COLUMN_DETOUR * units:
                place = clear
            else:
                print(f"place: {prefix}_{role} ({master}) spans a via column")
            _, y, x = place
            removed = take(y, x, width)
            orient = next(orient for x0, x1, orient in rows[y] if x0 <= x < x1)
            lines.append(f"{group},{prefix}_{role},{master},{x},{y},{orient},{' '.join(removed)}")
            spans.append((x, y, x + width, y + row_height))
        centre_x = sum(box[0] + box[2] for box in spans) / 2 / len(spans)
        centre_y = sum(box[1] + box[3] for box in spans) / 2 / len(spans)
        print(f"place: {prefix} in {region}, centre ({centre_x / units:.2f}, {centre_y / units:.2f}), "
              f"{(abs(centre_x - anchor_x) + abs(centre_y - anchor_y)) / units:.2f} um from its anchor")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"place: {len(lines) - 1} spare cells in {len(anchors)} groups written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
