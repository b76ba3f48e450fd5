"""Maps of the dynamic voltage drop of the combined supply grids."""

import argparse
import csv
import sys

from ir_report import MAP_COLUMNS, ReportError, draw_map, read_outlines, read_taps, scale_bounds


def read_worst(path):
    """Worst drop in mV at each cell supply pin, with its place and instance."""
    pins = []
    with open(path) as table:
        reader = csv.DictReader(table)
        for number, row in enumerate(reader, start=2):
            try:
                pins.append((float(row["worst_mv"]), float(row["x_um"]), float(row["y_um"]), row["instance"]))
            except (KeyError, TypeError, ValueError):
                raise ReportError(f"{path}:{number}: unparsed line")
    if not pins:
        raise ReportError(f"{path}: no pins")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder with each net's NET.worst.csv")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--load", required=True, help="name of the load in the titles")
    parser.add_argument("--limit-mv", type=float, required=True)
    parser.add_argument("--outlines", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--picture", required=True, help="stem of the maps, one per net")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    try:
        outlines = read_outlines(args.outlines)
        taps = read_taps(args.taps)
        die = outlines["die"]
        for net in args.nets.split(","):
            pins = read_worst(f"{args.folder}/{net}.worst.csv")
            worst = max(pins)
            figure = "drop" if net == args.nets.split(",")[0] else "bounce"
            title = [f"{net} worst {figure} over a cycle, static and dynamic together, at {args.load}",
                     f"worst {worst[0]:.2f} mV at the cross ({worst[3]}), limit {args.limit_mv:g} mV, "
                     f"supply taps as squares"]
            draw_map(f"{args.picture}_{net}.png", args.width, pins, die, (die[2] - die[0]) / MAP_COLUMNS,
                     (0.0, scale_bounds(pins, die)[1]), title, outlines=outlines, taps=taps.get(net, []),
                     worst=worst)
    except (ReportError, OSError, KeyError) as error:
        print(f"DYN-FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
