#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""
import argparse
import math
import re
import sys
import tomllib

# Targets of the specification, per level
# The 20 scan ports fix the chains, 4 in each partition and 4 of the top's own on bits 16 to 19.
TARGETS = {
    "imb_lane": {"utilization": 62.0, "aspect": 6.0, "macro": "RM_IHPSG13_1P_256x32_c2_bm_bist",
                 "macros": 4, "chain_bits": range(0, 4)},
    "imb": {"utilization": 66.0, "aspect": 1.6, "macro": "imb_lane", "macros": 4,
            "chain_bits": range(16, 20)},
}
CHANNEL_MAX = 30.0
UTILIZATION_GROWTH_MAX = 8.0

# The top's core width moves in whole sites of about 0.13 points each, so this holds it to two sites
TOP_UTILIZATION_TOLERANCE = 0.3

# The top may be up to 18 sites (8.9 um) narrower or wider than 1.6 times its height to meet 66%
TOP_ASPECT_TOLERANCE = 0.005

# The plan's load target, about 1,000 flops or 25 us at 40 MHz a chain
CHAIN_LENGTH_MAX = 1000

# Supply taps of the top, per net and edge, on the layer of the SoC's core ring
SUPPLY_NETS = ("VDD", "VSS")
TAPS = {"north": 3, "south": 2}
TAP_LAYER = "TopMetal2"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TEST_PORTS = re.compile(r"(test_clk|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")


class Layout:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.supply_shapes = []
        self.supply_problems = []
        self.special_shapes = {}
        self.special_problems = []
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
        self.read_supply_pins(self.section(text, "PINS"))
        self.read_special_nets(self.section(text, "SPECIALNETS"))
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
        self.net_of = {}
        self.loads = {}
        for name, net in self.nets.items():
            for term in net["terms"]:
                self.net_of[term] = name
                self.loads.setdefault(name, []).append(term)

    def read_supply_pins(self, text):
        """Shapes of the special pins, each port moved to its place."""
        for statement in text.split(";"):
            found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
            if not found or "+ SPECIAL" not in statement:
                continue
            pin, net = found.group(1), found.group(2)

            # Take each + PORT group, or the whole pin where it has none
            groups = re.split(r"\+\s+PORT\b", statement)
            for group in groups[1:] if len(groups) > 1 else groups:
                layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)?"
                                    r"\s+\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", group)
                if len(layers) != group.count("+ LAYER"):
                    self.supply_problems.append((net, f"{pin} has a LAYER shape the check cannot read"))
                for layer in re.findall(r"\+ POLYGON (\S+)", group):
                    self.supply_problems.append((net, f"{pin} has a polygon on {layer}, not a rectangle"))
                if not layers:
                    continue
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", group)
                if not place:
                    self.supply_problems.append((net, f"{pin} has a port without a place"))
                    continue
                if place.group(3) != "N":
                    self.supply_problems.append((net, f"{pin} has a port in orientation {place.group(3)}, "
                                                 "which the check does not turn"))
                    continue
                x, y = (int(value) for value in place.groups()[:2])
                for layer, *corners in layers:
                    x1, y1, x2, y2 = (int(value) for value in corners)
                    box = tuple(value / self.units for value in
                                (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))
                    self.supply_shapes.append({"pin": pin, "net": net, "layer": layer, "box": box})

    def read_special_nets(self, text):
        """Rectangles of the special nets' wires, by net and layer."""
        for statement in text.split(";"):
            found = re.match(r"\s*-\s+(\S+)", statement)
            if not found:
                continue
            net = found.group(1)
            shapes = self.special_shapes.setdefault(net, [])
            if re.search(r"\+ (?:RECT|POLYGON)\b", statement):
                self.special_problems.append((net, f"{net} has RECT or POLYGON wiring, "
                                                   "which the check does not read"))
            wires = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s|\bNEW\b", statement)[1:]

            # Read each wire as points and vias, dropping its options
            for wire in wires:
                head = re.match(r"\s*(\S+)\s+(\d+)(.*)", wire, re.S)
                if not head:
                    self.special_problems.append((net, f"{net} has a wire the check cannot read"))
                    continue
                layer, width = head.group(1), int(head.group(2)) / self.units
                body = re.sub(r"\+\s*[A-Z]+\s+\S+", " ", head.group(3))
                points = []
                after_via = False
                for x, y, via in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|(\S+)", body):
                    if via:
                        after_via = True
                        continue
                    if after_via:
                        self.special_problems.append((net, f"{net} has a wire that runs on through a via"))
                        break
                    last = points[-1] if points else (0.0, 0.0)
                    points.append((last[0] if x == "*" else int(x) / self.units,
                                   last[1] if y == "*" else int(y) / self.units))
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    half = width / 2
                    if y1 == y2:
                        shapes.append((layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
                    elif x1 == x2:
                        shapes.append((layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
                    else:
                        self.special_problems.append((net, f"{net} has a diagonal wire on {layer}"))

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
            print(f"PASS {name}: {detail}", flush=True)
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


def meets(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def free_utilization(layout, sizes, macro, halo):
    """Cell area over the core less the partition column, in percent."""
    core = layout.core()
    width = sizes.get(macro, (0.0, 0.0))[0]
    xs = [item["x"] for item in layout.components.values() if item["master"] == macro]
    column = max(xs) + width - min(xs) + 2 * halo if xs else 0.0
    cell_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in layout.components.values()
                    if item["master"] != macro and item["master"] in sizes)
    return 100 * cell_area / ((core[2] - core[0] - column) * (core[3] - core[1]))


def scan_sinks(layout, nets, scan_masters):
    """Scan inputs and scan_out ports that nets reach through buffers and inverters."""
    found = []
    queue = list(nets)
    seen = set()
    while queue:
        net = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in layout.loads.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("port", pin))
                continue
            master = layout.components[inst]["master"] if inst in layout.components else ""
            if master in scan_masters and pin == "SCD":
                found.append(("flop", inst))
            elif pin == "A" and BUFFER.match(master):
                queue.append(layout.net_of.get((inst, "X")))
            elif pin == "A" and INVERTER.match(master):
                queue.append(layout.net_of.get((inst, "Y")))
    return found


def trace_chain(layout, bit, scan_masters):
    """Flops of one chain from scan_in to scan_out, and what broke it."""
    start, end = f"scan_in[{bit}]", f"scan_out[{bit}]"
    nets = [layout.net_of.get(("PIN", start))]
    if nets[0] is None:
        return [], f"{start} is on no net"
    flops = []
    where = start
    while True:
        sinks = scan_sinks(layout, nets, scan_masters)
        if not sinks:
            return flops, f"chain {bit} stops at {where}"
        if len(sinks) > 1:
            return flops, f"chain {bit} forks at {where} into {len(sinks)} scan inputs"
        kind, name = sinks[0]
        if kind == "port":
            return flops, None if name == end else f"chain {bit} ends on {name}"
        if name in flops:
            return flops, f"chain {bit} loops at {name}"
        flops.append(name)
        where = name
        nets = [layout.net_of.get((name, "Q")), layout.net_of.get((name, "Q_N"))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--pending", help="pending list whose LEVEL/floorplan/CHECK rows stay open")
    parser.add_argument("--floorplan",
                        help="the top's floorplan DEF, whose cells set its floorplan utilization")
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
        checker.check("aspect", abs(aspect - target["aspect"]) <= TOP_ASPECT_TOLERANCE,
                      f"die {die_width:.2f} x {die_height:.2f} um, {aspect:.4f} to 1, "
                      f"{target['aspect']} within {TOP_ASPECT_TOLERANCE}")
        halo = float(settings.get("lane_halo", "0"))
        utilization = free_utilization(layout, sizes, target["macro"], halo)

        # Hold the outline to its target at the floorplan, before placement adds and removes buffers
        if args.floorplan is None:
            checker.check("floorplan utilization", False, "no floorplan DEF given")
        else:
            print(f"Reading {args.floorplan}", flush=True)
            plan = Layout(args.floorplan)
            plan.row_height = layout.row_height
            planned = free_utilization(plan, sizes, target["macro"], halo)
            checker.check("floorplan utilization", plan.die == layout.die
                          and abs(planned - target["utilization"]) <= TOP_UTILIZATION_TOLERANCE,
                          f"{planned:.2f}% of the core less the column, {target['utilization']:.0f}% within "
                          f"{TOP_UTILIZATION_TOLERANCE} points"
                          + ("" if plan.die == layout.die else ", but the floorplan DEF has another die"))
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
        keep_outs = [(min(xs) - halo, min(ys), min(xs) + macro_width + halo, max(ys) + macro_height)] \
            if macros else []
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

    # Supply taps of the top
    if args.level == "imb":
        counts = {net: dict.fromkeys(TAPS, 0) for net in SUPPLY_NETS}
        faults = [text for net, text in layout.supply_problems + layout.special_problems
                  if net in SUPPLY_NETS]
        for net in SUPPLY_NETS:
            if not any(layer == TAP_LAYER for layer, _ in layout.special_shapes.get(net, [])):
                faults.append(f"no {net} {TAP_LAYER} wiring in SPECIALNETS")
        for shape in layout.supply_shapes:
            net = shape["net"]
            left, bottom, right, top = shape["box"]

            # Skip the grid's straps and collector lines, which the grid writes as pin shapes too
            if net not in SUPPLY_NETS or right - left > die_width / 2:
                continue
            where = f"{shape['pin']} tap at ({(left + right) / 2:.2f}, {(bottom + top) / 2:.2f})"
            if shape["layer"] != TAP_LAYER:
                faults.append(f"{where} on {shape['layer']}")
                continue
            if abs(top - layout.die[3]) < 0.0005:
                side = "north"
            elif abs(bottom - layout.die[1]) < 0.0005:
                side = "south"
            else:
                side, gap = min(("north", layout.die[3] - top), ("south", bottom - layout.die[1]),
                                key=lambda item: abs(item[1]))
                faults.append(f"{where} stops {gap:.2f} um short of the {side} edge" if gap > 0
                              else f"{where} passes the {side} edge by {-gap:.2f} um")
                continue
            counts[net][side] += 1
            other = SUPPLY_NETS[1 - SUPPLY_NETS.index(net)]
            crossed = [box for layer, box in layout.special_shapes.get(other, [])
                       if layer == TAP_LAYER and meets(shape["box"], box)]
            if crossed:
                faults.append(f"{where} meets {other} {TAP_LAYER} from y {crossed[0][1]:.2f} to "
                              f"{crossed[0][3]:.2f} um")
        tally = ", ".join(f"{net} {counts[net]['north']} north and {counts[net]['south']} south"
                          for net in SUPPLY_NETS)
        checker.check("supply taps", not faults and all(counts[net] == TAPS for net in SUPPLY_NETS),
                      f"{tally} on {TAP_LAYER}, {TAPS['north']} and {TAPS['south']} planned per net"
                      + "".join(f", {fault}" for fault in faults[:4])
                      + (f" and {len(faults) - 4} more" if len(faults) > 4 else ""))

    # Scan flops
    twins = settings.get("scan_twins", {})
    plain = [name for name, item in cells.items() if item["master"] in twins]
    scan = [name for name, item in cells.items() if item["master"] in set(twins.values())]
    checker.check("scan flops", twins and not plain, f"{len(scan)} scan flops, {len(plain)} flops without scan")

    # Trace each chain from its scan_in port
    bits = target["chain_bits"]
    chains = {}
    broken = []
    for bit in bits:
        chains[bit], problem = trace_chain(layout, bit, set(twins.values()))
        if problem:
            broken.append(problem)
    on_chains = {name for flops in chains.values() for name in flops}
    off_chains = len(set(scan) - on_chains)
    checker.check("scan chains", scan and not broken and not off_chains,
                  f"{len(bits)} chains on scan_in[{bits[-1]}:{bits[0]}] hold {len(on_chains)} of "
                  f"{len(scan)} scan flops" + (f", {broken[0]}" if broken else ""))

    # Hold the chains to the load time and to the stitcher's split
    # The stitcher cuts the flops into bands of an even share rounded up and gives the last band the
    # rest, so chains may differ by up to one flop fewer than their count, but none may pass the share.
    lengths = [len(chains[bit]) for bit in bits]
    listing = ", ".join(f"{length:,}" for length in lengths)
    untraced = "" if not broken else f", {len(broken)} not traced to the end"
    checker.check("chain length", scan and not broken and max(lengths) <= CHAIN_LENGTH_MAX,
                  f"chains of {listing} flops, at most {CHAIN_LENGTH_MAX:,}{untraced}")
    share = math.ceil(len(scan) / len(bits))
    checker.check("chain balance", scan and not broken and max(lengths) <= share,
                  f"{max(lengths) - min(lengths)} flops between the longest and the shortest chain, "
                  f"{len(scan):,} scan flops give at most {share:,} a chain{untraced}")

    print(f"{checker.passed} passed, {checker.open} open, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
