"""IR drop maps of one level alone from its sign-off run."""

import argparse
import re
import sys

from ir_merge import MergeError, read_lef_sizes, read_power
from ir_report import (MAP_COLUMNS, ZOOM_PITCH_UM, ReportError, array_figures, draw_map, find_arrays, print_arrays,
                       print_spots, read_components, read_drops, read_taps, scale_bounds, worst_spots)


def read_die(path):
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["UNITS"] and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                return tuple(int(words[index]) / units for index in (2, 3, 6, 7))
    raise ReportError(f"{path}: no DIEAREA")


def read_signoff_log(path, net):
    """Rail and total power of one net from the log of sign-off's IR check."""
    text = open(path).read()
    rail = re.search(r"^Supply voltage\s*: ([0-9.e+-]+) V$", text, re.M)
    total = re.search(r"^Total power\s*: ([0-9.e+-]+) W$", text, re.M)
    if not (rail and total and re.search(rf"^Net\s*: {net}$", text, re.M)):
        raise ReportError(f"{path}: no IR report for {net}")
    return float(rail.group(1)), float(total.group(1)) * 1e3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--ir-folder", required=True, help="the IR folder of the level's sign-off run")
    parser.add_argument("--power-table", required=True, help="the instance power table of the same run")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--supply", type=float, required=True, help="supply in V")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell LEFs, for the cells' sizes")
    parser.add_argument("--master", help="the partition's cell name, to outline its copies at the top")
    parser.add_argument("--taps", help="supply taps to mark")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    label = f"ir {args.level}"
    try:
        print(f"{label}: reading {args.def_path} and the IR check of {args.ir_folder}", flush=True)
        die = read_die(args.def_path)
        outlines = {"die": die}
        if args.master:
            units, components = read_components(args.def_path)
            sizes = read_lef_sizes(args.lef, units)
            if args.master not in sizes:
                raise ReportError(f"no LEF size for {args.master}")
            width, height = sizes[args.master]
            for name, master, x, y in components:
                if master == args.master:
                    outlines[name] = (x / units, y / units, (x + width) / units, (y + height) / units)
            arrays = {}
        else:
            arrays = find_arrays(args.def_path, args.lef)
        taps = read_taps(args.taps) if args.taps else {}
        watts = {name: value for name, (_, value) in read_power(args.power_table, args.level).items()}
        pitch = ZOOM_PITCH_UM if arrays else (die[2] - die[0]) / MAP_COLUMNS

        results = {}
        for net in args.nets.split(","):
            rail, total_mw = read_signoff_log(f"{args.ir_folder}/{net}.log", net)
            if rail not in (0.0, args.supply):
                raise ReportError(f"{net} is fed at {rail} V, neither ground nor {args.supply} V")
            drops = read_drops(f"{args.ir_folder}/{net}.voltage.csv", rail)
            worst = max(drops)
            print(f"{label}: {net} {len(drops)} pins at {total_mw:.2f} mW, worst {worst[0]:.3f} mV "
                  f"({worst[0] / (args.supply * 10):.3f}%) at ({worst[1]:.2f}, {worst[2]:.2f}) um, {worst[3]}",
                  flush=True)
            if arrays:
                print_arrays(label, net, array_figures(drops, arrays, ""), "")
            print_spots(label, net, worst_spots(drops, watts, die, pitch, args.level), pitch)
            results[net] = (worst, drops, total_mw)
    except (ReportError, MergeError, OSError) as error:
        print(f"IR-FAIL {error}")
        return 1

    # Draw the worse rail
    net = max(results, key=lambda name: results[name][0][0])
    worst, drops, total_mw = results[net]
    title = [f"{net} drop of {args.level} alone in its sign-off IR check at power-virus power ({total_mw:.1f} mW), "
             f"{pitch:.1f} um grid", f"worst {worst[0]:.3f} mV at the cross"
             + (", supply taps as squares" if taps else ", fed on its TopMetal1 straps")
             + (", sorted arrays' boxes in magenta" if arrays else "")]
    boxes = [(f"g_array[{index}]", box[:4]) for (_, index), box in sorted(arrays.items())]
    draw_map(args.picture, args.width, drops, die, pitch, (0.0, scale_bounds(drops, die)[1]), title, outlines=outlines,
             taps=taps.get(net, []), worst=worst, boxes=boxes)
    parts = [f"{name} {results[name][0][0]:.3f} mV" for name in results]
    print(f"{label}: drop of the level alone at power-virus power: {', '.join(parts)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
