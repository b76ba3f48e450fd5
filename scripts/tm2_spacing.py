#!/usr/bin/env python3
"""TopMetal2 wide-line spacing and slot width."""
import argparse
import re
import sys

import klayout.db as kdb

# The kit's TM2.bR: lines wider than 5 um keep 5 um from other TopMetal2 where they run side by side
# for over 50 um.
WIDE_LINE = 5.0
SPACE = 5.0
PARALLEL_RUN = 50.0
GDS_LAYER = (134, 0)

# The kit's Slt.c.TM2 asks for slits in TopMetal2 wider than 30 um, which the grid never draws, so no
# TopMetal2 may be that wide.
SLOT_WIDTH = 30.0


def read_def(path):
    """TopMetal2 wires of special nets and pins, in database units."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    region = kdb.Region()
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for segment in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+TopMetal2\s+(\d+)([^;]*?)(?=\bNEW\b|;|$)",
                               special.group(1) if special else "", re.S):
        width = int(segment.group(1))
        body = segment.group(2)
        rect = re.search(r"\+ RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        if rect:
            region.insert(kdb.Box(*(int(value) for value in rect.groups())))
            continue
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", body):
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            half = width // 2
            if y1 == y2:
                region.insert(kdb.Box(min(x1, x2), y1 - half, max(x1, x2), y1 + half))
            else:
                region.insert(kdb.Box(x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for pin in re.finditer(r"\+ LAYER TopMetal2 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                           r"[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                           pins.group(1) if pins else "", re.S):
        x1, y1, x2, y2, x, y = (int(value) for value in pin.groups()[:6])
        if pin.group(7) not in ("N", "S", "FN", "FS"):
            x1, y1, x2, y2 = y1, x1, y2, x2
        region.insert(kdb.Box(x + x1, y + y1, x + x2, y + y2))
    return region, units


def read_gds(path):
    layout = kdb.Layout()
    layout.read(path)
    layer = layout.find_layer(*GDS_LAYER)
    if layer is None:
        return kdb.Region(), round(1 / layout.dbu)
    return kdb.Region(layout.top_cell().begin_shapes_rec(layer)), round(1 / layout.dbu)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF or GDS file")
    parser.add_argument("--report", help="file for the places that break the rule")
    args = parser.parse_args()

    print(f"Reading TopMetal2 of {args.layout}", flush=True)
    if args.layout.endswith((".gds", ".gds.gz", ".oas")):
        region, units = read_gds(args.layout)
    else:
        region, units = read_def(args.layout)
    region.merge()
    if region.is_empty():
        print("FAIL no TopMetal2 shapes found")
        print("0 passed, 1 failed")
        return 1

    # Keep the parts of lines wider than 5 um: sizing in by half that width drops a line of exactly 5 um.
    half = round(WIDE_LINE / 2 * units)
    wide = region.sized(-half).sized(half) & region
    print(f"{region.count()} TopMetal2 polygons, {wide.count()} of them wider than {WIDE_LINE} um", flush=True)

    # Measure the gaps between wide parts and any other TopMetal2 that face each other over 50 um
    # Shielding stays off: every wide part lies on its own line, whose edges would hide it.
    violations = region.separation_check(
        wide, round(SPACE * units), False, kdb.Metrics.Euclidian, None,
        round(PARALLEL_RUN * units) + 1, None, False)
    boxes = sorted({(pair.bbox().left, pair.bbox().bottom, pair.bbox().right, pair.bbox().top): pair
                    for pair in violations.each()}.items())
    pairs = [pair for _, pair in boxes]
    lines = []
    for pair in pairs:
        box = pair.bbox()
        lines.append(f"({box.left / units:.2f}, {box.bottom / units:.2f}) to ({box.right / units:.2f}, "
                     f"{box.top / units:.2f}): {pair.distance() / units:.2f} um apart over "
                     f"{pair.first.length() / units:.1f} um")
    for line in lines[:10]:
        print(f"FAIL {line}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    print(f"{len(pairs)} places closer than {SPACE} um beside wide TopMetal2 over {PARALLEL_RUN} um")

    # Find the parts wider than the slot limit: sizing in by half of it drops anything up to 30 um.
    slot_half = round(SLOT_WIDTH / 2 * units)
    too_wide = region.sized(-slot_half).sized(slot_half) & region
    for polygon in list(too_wide.each())[:10]:
        box = polygon.bbox()
        print(f"FAIL ({box.left / units:.2f}, {box.bottom / units:.2f}) to ({box.right / units:.2f}, "
              f"{box.top / units:.2f}): TopMetal2 wider than {SLOT_WIDTH} um without slits")
    print(f"{too_wide.count()} TopMetal2 parts wider than {SLOT_WIDTH} um")

    failed = int(bool(pairs)) + int(not too_wide.is_empty())
    print(f"{2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
