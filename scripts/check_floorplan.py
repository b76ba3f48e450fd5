#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""
import argparse
import math
import re
import sys
import tomllib

# Targets of the specification, per level
TARGETS = {
    "imb_lane": {"utilization": 62.0, "aspect": 6.0, "macro": "RM_IHPSG13_1P_256x32_c2_bm_bist",
                 "macros": 4, "chains": 4},
    "imb": {"utilization": 66.0, "aspect": 1.6, "macro": "imb_lane", "macros": 4, "chains": 4},
}
CHANNEL_MAX = 30.0
CHAIN_LENGTH_MAX = 1000
UTILIZATION_GROWTH_MAX = 8.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TEST_PORTS = re.compile(r"(test_clk|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")


class Layout:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.read(path)

    def read(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                               text, re.M):
            x, y, count, _, step, _ = (int(value) for value in row.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))
        self.read_nets(self.section(text, "NETS"))

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    def read_components(self, text):
        for statement in text.split(";"):
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            if not found:
                continue
            name, master = found.group(1).replace("\\", ""), found.group(2)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            self.components[name] = {
                "master": master,
                "placed": place is not None,
                "x": int(place.group(2)) / self.units if place else 0.0,
                "y": int(place.group(3)) / self.units if place else 0.0,
                "orient": place.group(4) if place else None,
                }

    def read_pins(self, text):
        for statement in text.split(";"):
            found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
            if not found or "+ SPECIAL" in statement:
                continue
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if not layer or not place:
                self.pins[found.group(1).replace("\\", "")] = None
                continue
            x = int(place.group(2)) / self.units
            y = int(place.group(3)) / self.units
            self.pins[found.group(1).replace("\\", "")] = {"layer": layer.group(1), "x": x, "y": y}

    def read_nets(self, text):
        for statement in text.split(";"):
            found = re.match(r"\s*-\s+(\S+)", statement)
            if not found:
                continue
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
            self.nets[found.group(1).replace("\\", "")] = {
                "terms": [(inst.replace("\\", ""), pin) for inst, pin in terms], "layers": layers}

    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[1] for row in self.rows) + self.row_height)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            found = re.match(r"\s*(?:MACRO|SITE)\s+(\S+)\s*$", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_settings(paths):
    settings = {}
    for path in paths:
        text = open(path).read()
        for name, value in re.findall(r"^set (\w+) ([-\w.]+)\s*$", text, re.M):
            settings[name] = value
        twins = re.search(r"^set scan_twins \{(.*?)\}", text, re.S | re.M)
        if twins:
            words = twins.group(1).split()
            settings["scan_twins"] = dict(zip(words[0::2], words[1::2]))
    return settings


class Checker:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.passed = 0
        self.failed = 0
        self.open = 0

    def check(self, name, ok, detail):
        key = f"{self.level}/floorplan/{name.replace(' ', '_')}"
        if ok:
            print(f"ok   {name}: {detail}", flush=True)
            self.passed += 1
        elif key in self.pending:
            print(f"OPEN {name}: {detail} [listed as {key}: {self.pending[key]}]", flush=True)
            self.open += 1
        else:
            print(f"FAIL {name}: {detail}", flush=True)
            self.failed += 1


# Read the rows of the pending list that name this script's checks, keys without a colon
def read_pending(path):
    rows = {}
    if path is None:
        return rows
    for line in open(path):
        fields = line.strip().split(None, 1)
        if len(fields) == 2 and ":" not in fields[0] and "/floorplan/" in fields[0]:
            rows[fields[0]] = fields[1]
    return rows


def overlaps(a, b, margin=0.001):
    return a[0] + margin < b[2] and b[0] + margin < a[2] and a[1] + margin < b[3] and b[1] + margin < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--pending", help="pending list whose LEVEL/floorplan/CHECK rows stay open")
    args = parser.parse_args()

    target = TARGETS[args.level]
    print(f"Reading {args.def_path}", flush=True)
    layout = Layout(args.def_path)
    sizes = read_sizes(args.lef)
    layout.row_height = sizes["CoreSite"][1]
    settings = read_settings([f"{args.flow}/settings.tcl", f"{args.flow}/{args.level}/floorplan.tcl"])
    limits = tomllib.load(open(args.limits, "rb"))
    top_layer = limits["routing"]["top_layer"]
    checker = Checker(args.level, read_pending(args.pending))

    die_width = layout.die[2] - layout.die[0]
    die_height = layout.die[3] - layout.die[1]
    core = layout.core()

    # Macros of the level, found by master
    macros = sorted((name for name, item in layout.components.items() if item["master"] == target["macro"]),
                    key=lambda name: [int(n) if n.isdigit() else n for n in re.split(r"(\d+)", name)])
    cells = {name: item for name, item in layout.components.items()
             if item["master"] != target["macro"] and item["master"] in sizes}
    unknown = [item["master"] for item in layout.components.values() if item["master"] not in sizes]
    checker.check("views", not unknown, f"{len(unknown)} instances of masters without a LEF size"
                  + (f", first {unknown[0]}" if unknown else ""))
    checker.check("macros", len(macros) == target["macros"],
                  f"{len(macros)} instances of {target['macro']}, {target['macros']} planned")
    macro_width, macro_height = sizes.get(target["macro"], (0.0, 0.0))

    def macro_box(name, halo=None):
        item = layout.components[name]
        left, bottom, right, top = halo or [0.0, 0.0, 0.0, 0.0]
        return (item["x"] - left, item["y"] - bottom, item["x"] + macro_width + right,
                item["y"] + macro_height + top)

    def cell_box(item):
        width, height = sizes[item["master"]]
        return (item["x"], item["y"], item["x"] + width, item["y"] + height)

    # Settings against the targets
    setting_utilization = float(settings.get("utilization", "nan")) * 100
    checker.check("settings utilization", math.isclose(setting_utilization, target["utilization"]),
                  f"flow aims at {setting_utilization:.1f}%, target {target['utilization']:.0f}%")
    setting_aspect = float(settings.get("aspect", "nan"))
    checker.check("settings aspect", math.isclose(setting_aspect, target["aspect"]),
                  f"flow aims at {setting_aspect}, target {target['aspect']}")
    signal_top = settings.get("signal_layers", "").split("-")[-1]
    checker.check("settings routing layers", signal_top in LAYERS
                  and LAYERS.index(signal_top) <= LAYERS.index(top_layer),
                  f"signals up to {signal_top}, limit {top_layer}")

    # Outline
    cell_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in cells.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if args.level == "imb_lane":
        aspect = die_width / die_height
        checker.check("aspect", 5.0 <= aspect <= 7.0, f"outline {die_width:.2f} x {die_height:.2f} um, "
                      f"{aspect:.2f} to 1, about 6 planned")
        utilization = 100 * (cell_area + len(macros) * macro_width * macro_height) / core_area
    else:
        aspect = die_width / die_height
        checker.check("aspect", abs(aspect - target["aspect"]) <= 0.01,
                      f"die {die_width:.2f} x {die_height:.2f} um, {aspect:.3f} to 1")
        halo = float(settings.get("lane_halo", "0"))
        column_left = min(layout.components[name]["x"] for name in macros) - halo
        column_right = max(layout.components[name]["x"] for name in macros) + macro_width + halo
        utilization = 100 * cell_area / (core_area - (column_right - column_left) * (core[3] - core[1]))
    checker.check("utilization", target["utilization"] - 1.0 <= utilization
                  <= target["utilization"] + UTILIZATION_GROWTH_MAX,
                  f"{utilization:.1f}% placed, {target['utilization']:.0f}% at the floorplan plus at most "
                  f"{UTILIZATION_GROWTH_MAX:.0f} points of repair")

    # Placement status
    unplaced = [name for name, item in layout.components.items() if not item["placed"]]
    checker.check("placed", not unplaced, f"{len(unplaced)} unplaced instances")

    # Macro orientation, order and keep-outs
    if args.level == "imb_lane":
        side = float(settings.get("sram_halo_side", "nan"))
        south = float(settings.get("sram_halo_south", "nan"))
        wrong = [name for name in macros if layout.components[name]["orient"] != "N"]
        checker.check("macro orientation", not wrong and macros,
                      f"{len(wrong)} SRAMs not in R0, where the pins face south")
        tops = [layout.components[name]["y"] + macro_height for name in macros]
        checker.check("macro row", all(abs(top - core[3]) < 0.01 for top in tops),
                      "every SRAM top on the core's north edge" if tops else "no SRAMs")
        xs = [layout.components[name]["x"] for name in macros]
        checker.check("macro order", xs == sorted(xs), "channels 0 to 3 from west to east")
        keep_outs = [macro_box(name, [side, south, side, 0.0]) for name in macros]
    else:
        halo = float(settings.get("lane_halo", "nan"))
        wrong = [name for name in macros if layout.components[name]["orient"] != "N"]
        checker.check("macro orientation", not wrong and macros, f"{len(wrong)} partitions not in R0")
        xs = {layout.components[name]["x"] for name in macros}
        ys = [layout.components[name]["y"] for name in macros]
        checker.check("macro order", len(xs) == 1 and ys == sorted(ys, reverse=True),
                      "one column, u_lane0 at the north")
        channels = [ys[i] - ys[i + 1] - macro_height for i in range(len(ys) - 1)]
        checker.check("channels", all(-0.001 <= c <= CHANNEL_MAX for c in channels),
                      "channels " + ", ".join(f"{abs(c) if abs(c) < 0.001 else c:.2f}" for c in channels) + f" um, at most {CHANNEL_MAX:.0f}")
        keep_outs = [(min(xs) - halo, min(ys), min(xs) + macro_width + halo, max(ys) + macro_height)]
    rows = [(row[0], row[1], row[2], row[1] + layout.row_height) for row in layout.rows]
    open_rows = [row for row in rows if any(overlaps(row, box) for box in keep_outs)]
    intruders = [name for name, item in cells.items()
                 if any(overlaps(cell_box(item), box) for box in keep_outs)]
    checker.check("keep-outs", not open_rows and not intruders,
                  f"{len(open_rows)} rows and {len(intruders)} cells inside macros, halos or channels"
                  + (f", first {intruders[0]}" if intruders else ""))

    # Pin sides
    def edge(pin):
        if pin is None:
            return "unplaced"
        if abs(pin["x"] - layout.die[0]) < 1.0:
            return "west"
        if abs(pin["x"] - layout.die[2]) < 1.0:
            return "east"
        if abs(pin["y"] - layout.die[1]) < 1.0:
            return "south"
        if abs(pin["y"] - layout.die[3]) < 1.0:
            return "north"
        return "inside"

    misplaced = []
    for name, pin in layout.pins.items():
        side = edge(pin)
        if args.level == "imb_lane":
            want = "west" if name.startswith("in_") else "east"
            if side != want:
                misplaced.append(f"{name} on {side}")
            continue
        bus = re.match(r"(in|out)_(data|slot|valid|type)\[(\d+)\]$", name)
        if bus:
            width = {"data": 32, "slot": 2, "valid": 1, "type": 1}[bus.group(2)]
            lane = f"u_lane{int(bus.group(3)) // width}"
            want = "west" if bus.group(1) == "in" else "east"
            span = (layout.components[lane]["y"], layout.components[lane]["y"] + macro_height) \
                if lane in layout.components else (0.0, 0.0)
            if side != want or not span[0] <= pin["y"] <= span[1]:
                misplaced.append(f"{name} on {side}, not beside {lane}")
        elif name in ("clk", "rst_n"):
            middle = (layout.die[1] + layout.die[3]) / 2
            if side != "east" or abs(pin["y"] - middle) > 0.05 * die_height:
                misplaced.append(f"{name} on {side}, not at mid-height east")
        elif TEST_PORTS.match(name):
            if side != "south":
                misplaced.append(f"{name} on {side}")
        else:
            misplaced.append(f"{name} has no planned side")
    checker.check("pin sides", not misplaced, f"{len(misplaced)} of {len(layout.pins)} pins off their edge"
                  + (f", first {misplaced[0]}" if misplaced else ""))

    # Routing layers
    high = [name for name, pin in layout.pins.items()
            if pin and LAYERS.index(pin["layer"]) > LAYERS.index(top_layer)]
    high += [name for name, net in layout.nets.items()
             if any(layer in LAYERS and LAYERS.index(layer) > LAYERS.index(top_layer) for layer in net["layers"])]
    checker.check("routing layers", not high, f"{len(high)} pins or signal nets above {top_layer}"
                  + (f", first {high[0]}" if high else ""))

    # Input buffer strip of the top
    if args.level == "imb":
        strip_right = core[0] + float(settings.get("west_strip", "nan"))
        buffers = set()
        for net in layout.nets.values():
            if any(inst == "PIN" and pin.startswith("in_") for inst, pin in net["terms"]):
                buffers.update(inst for inst, pin in net["terms"] if inst != "PIN")
        strangers = [name for name, item in cells.items() if item["x"] < strip_right and name not in buffers]
        checker.check("input strip", not strangers, f"{len(strangers)} cells in the west strip that no "
                      "lane input drives" + (f", first {strangers[0]}" if strangers else ""))

    # Scan flops
    twins = settings.get("scan_twins", {})
    plain = [name for name, item in cells.items() if item["master"] in twins]
    scan = [name for name, item in cells.items() if item["master"] in set(twins.values())]
    checker.check("scan flops", twins and not plain, f"{len(scan)} scan flops, {len(plain)} flops without scan")
    longest = math.ceil(len(scan) / target["chains"])
    checker.check("chain length", longest <= CHAIN_LENGTH_MAX,
                  f"{target['chains']} chains of up to {longest} flops, at most {CHAIN_LENGTH_MAX}")

    print(f"{checker.passed} passed, {checker.open} open, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
