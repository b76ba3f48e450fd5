#!/usr/bin/env python3
"""Spare cell check of a routed level."""
import argparse
import csv
import re
import sys
import time

import numpy

TIE_ROLE = "tielo"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}

# Orientations that keep a cell's rails on those of a row of each orientation
ROW_ORIENTS = {"N": {"N", "FN"}, "FS": {"FS", "S"}, "S": {"S", "FS"}, "FN": {"FN", "N"}}

# Cells and instances of the SRAM clock gates' change
OR_CELL = "sg13g2_nor2_2"
INVERTER_CELL = "sg13g2_inv_2"
BUFFER_CELL = "sg13g2_buf_8"
GATE_PATTERN = r"u_delay\.channel\[(\d+)\]\.u_sram\.u_gate\.u_cell"
OWNER_PATTERN = r"u_mbist\.owns_memory.*"
DRIVES = ("OUTPUT", "INOUT", "PORT")


def unescape(name):
    return name.replace("\\", "")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


class Library:
    """Sizes, classes and signal pin directions of the LEF macros."""

    def __init__(self, paths):
        self.macros = {}
        self.problems = []
        for path in paths:
            print(f"Reading {path}", flush=True)
            self.read(path)

    def read(self, path):
        macro = None
        pin = None
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"size": None, "class": None, "pins": {}}
                self.macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] == pin[0]:
                pin = None
            elif words[0] == "PIN" and len(words) == 2:
                pin = (words[1], {"direction": None, "use": "SIGNAL"})
                macro["pins"][words[1]] = pin[1]
            elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                pin[1][words[0].lower()] = words[1].rstrip(";")
            elif pin is None and words[0] == "SIZE":
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
                if not found:
                    self.problems.append(f"{path}:{number}: unreadable SIZE")
                    continue
                macro["size"] = (float(found.group(1)), float(found.group(2)))
            elif pin is None and words[0] == "CLASS":
                macro["class"] = " ".join(word.rstrip(";") for word in words[1:] if word != ";")

        # Every macro needs a size and every signal pin a direction
        for name, item in self.macros.items():
            if item["size"] is None:
                self.problems.append(f"{name} has no SIZE")
            for pin_name, pin_item in item["pins"].items():
                if pin_item["use"] not in ("POWER", "GROUND") and pin_item["direction"] is None:
                    self.problems.append(f"{name} pin {pin_name} has no DIRECTION")

    def pins(self, master, direction):
        return sorted(name for name, pin in self.macros[master]["pins"].items()
                      if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND"))


class Layout:
    """Rows, regions, components and nets of a DEF."""

    def __init__(self, path):
        self.problems = []
        self.rows = []
        self.regions = {}
        self.group_members = {}
        self.components = {}
        self.nets = {}
        self.net_of = {}
        text = open(path).read()
        self.design = self.first(text, r"^DESIGN (\S+) ;", "DESIGN")
        units = self.first(text, r"^UNITS DISTANCE MICRONS (\d+) ;", "UNITS")
        self.units = int(units) if units else 1000
        for row in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;",
                               text, re.M):
            _, site, x, y, orient, across, up, step, _ = row.groups()
            if int(up) != 1:
                self.problems.append(f"row {row.group(1)} is {up} rows high, which the check does not read")
            self.rows.append({"site": site, "x": int(x), "y": int(y), "orient": orient,
                              "end": int(x) + int(across) * int(step), "step": int(step)})
        if len(self.rows) != len(re.findall(r"^ROW ", text, re.M)):
            self.problems.append("some ROW lines are unreadable")
        if not self.rows:
            self.problems.append("no ROW lines")
        self.read_regions(self.section(text, "REGIONS", required=False))
        self.read_groups(self.section(text, "GROUPS", required=False))
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_nets(self.section(text, "NETS"))

    def first(self, text, pattern, what):
        found = re.search(pattern, text, re.M)
        if not found:
            self.problems.append(f"no {what} line")
            return None
        return found.group(1)

    def section(self, text, name, required=True):
        found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\s*$", text, re.S | re.M)
        if not found:
            if required:
                self.problems.append(f"no {name} section")
            return 0, []
        statements = [item.strip() for item in found.group(2).split(";")]
        return int(found.group(1)), [item for item in statements if item]

    def read_regions(self, section):
        count, statements = section
        for statement in statements:
            found = re.match(r"-\s+(\S+)((?:\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*-?\d+\s+-?\d+\s*\))+)(.*)$",
                             statement, re.S)
            if not found:
                self.problems.append(f"unreadable region: {statement[:60]}")
                continue
            corners = [int(value) for value in re.findall(r"-?\d+", found.group(2))]
            kind = re.search(r"\+\s*TYPE\s+(\w+)", found.group(3))
            self.regions[found.group(1)] = {
                "boxes": [tuple(corners[i:i + 4]) for i in range(0, len(corners), 4)],
                "type": kind.group(1) if kind else None}
        if len(self.regions) != count:
            self.problems.append(f"{len(self.regions)} of {count} regions read")

    def read_groups(self, section):
        count, statements = section
        for statement in statements:
            found = re.match(r"-\s+(\S+)\s*([^+]*)(.*)$", statement, re.S)
            region = re.search(r"\+\s*REGION\s+(\S+)", found.group(3)) if found else None
            if not found:
                self.problems.append(f"unreadable group: {statement[:60]}")
                continue
            if region:
                members = {unescape(name) for name in found.group(2).split()}
                self.group_members.setdefault(region.group(1), set()).update(members)
        if len(statements) != count:
            self.problems.append(f"{len(statements)} of {count} groups read")

    def read_components(self, section):
        count, statements = section
        for statement in statements:
            found = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
            if not found:
                self.problems.append(f"unreadable component: {statement[:60]}")
                continue
            name, master, rest = unescape(found.group(1)), found.group(2), found.group(3)
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
            if place is None and not re.search(r"\+\s*UNPLACED\b", rest) and "+" in rest:
                if re.search(r"\+\s*(PLACED|FIXED|COVER)\b", rest):
                    self.problems.append(f"unreadable place of {name}")
            if place and place.group(4) not in ORIENTS:
                self.problems.append(f"{name} has orientation {place.group(4)}")
            self.components[name] = {
                "master": master, "placed": place is not None,
                "x": int(place.group(2)) if place else 0, "y": int(place.group(3)) if place else 0,
                "orient": place.group(4) if place else None}
        if len(statements) != count or len(self.components) != count:
            self.problems.append(f"{len(self.components)} of {count} components read")

    def read_nets(self, section):
        count, statements = section
        for statement in statements:
            found = re.match(r"-\s+(\S+)([^+]*)", statement, re.S)
            if not found:
                self.problems.append(f"unreadable net: {statement[:60]}")
                continue
            name = unescape(found.group(1))
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))
            if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", found.group(2)).strip():
                self.problems.append(f"unreadable connections of net {name}")
            terms = [("PIN" if inst == "PIN" else unescape(inst), unescape(pin)) for inst, pin in terms]
            self.nets[name] = terms
            for term in terms:
                self.net_of[term] = name
        if len(statements) != count or len(self.nets) != count:
            self.problems.append(f"{len(self.nets)} of {count} nets read")


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_mix(text):
    """Roles in order, each with its cell and count."""
    mix = {}
    for item in text.split(","):
        found = re.fullmatch(r"\s*([a-z][a-z0-9]*)=(\S+):(\d+)\s*", item)
        if not found or found.group(1) in mix or int(found.group(3)) < 1:
            sys.exit(f"spares: cannot read the mix entry '{item}'")
        mix[found.group(1)] = (found.group(2), int(found.group(3)))
    if TIE_ROLE not in mix:
        sys.exit(f"spares: the mix has no {TIE_ROLE} role, which gives the tie nets")
    return mix


def read_used(path):
    """Spares that a change list names as used, each with its cell, group, place in um and purpose."""
    used = {}
    problems = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0] != "used":
            continue
        found = re.fullmatch(r"used (\S+) (\S+) group (\d+) at (-?[\d.]+) (-?[\d.]+) "
                             r"for (?:SRAM (\d+)|the ownership branch)", " ".join(words))
        if not found:
            problems.append(f"line {number} unreadable")
            continue
        name, master, group, x, y, channel = found.groups()
        if name in used:
            problems.append(f"{name} listed twice")
        used[name] = {"master": master, "group": int(group), "x": float(x), "y": float(y),
                      "purpose": f"SRAM {channel}" if channel is not None else "branch"}
    return used, problems


def check_change(checker, layout, library, used, group_of, tie_nets, mix):
    """Hold the used spares to the change: each SRAM clock gate's enable ORed with the ownership branch."""
    net_of = layout.net_of
    tie_cells = {cell for role, (cell, _) in mix.items() if role.startswith("tie")}

    def master(name):
        return layout.components[name]["master"]

    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        item = library.macros[master(inst)]["pins"].get(pin) if inst in layout.components else None
        return item["direction"] if item else None

    def drivers(net):
        return [term for term in layout.nets.get(net, []) if direction(*term) in DRIVES]

    def is_tie(net):
        return (net in tie_nets or re.fullmatch(r"spare_g\d+_low\d+", net) is not None
                or any(inst in layout.components and master(inst) in tie_cells for inst, _ in drivers(net)))

    def source(inst, pin):
        net = net_of.get((inst, pin))
        if net is None:
            return None, f"{inst}/{pin} open"
        found = drivers(net)
        if len(found) != 1:
            return None, f"{inst}/{pin} on {net} with {len(found)} drivers"
        return found[0], None

    names = sorted(used, key=natural)
    present = [name for name in names if name in layout.components]

    # Inputs of the used spares on nets of the design with one driver, none tied
    off = [f"{name} missing" for name in names if name not in layout.components]
    for name in present:
        for pin in library.pins(master(name), "INPUT"):
            net = net_of.get((name, pin))
            _, problem = source(name, pin)
            if net is not None and is_tie(net):
                problem = f"{name}/{pin} on the tie net {net}"
            if problem:
                off.append(problem)
                break
    checker.check("used inputs", bool(used) and not off,
                  f"{len(off)} of the {len(used)} used spares with an input open, tied or on a net without "
                  f"exactly one driver" + (f", first {off[0]}" if off else "" if used else ", none listed"))

    # Outputs of the used spares each with a load
    unloaded = [f"{name} missing" for name in names if name not in layout.components]
    for name in present:
        for pin in library.pins(master(name), "OUTPUT"):
            net = net_of.get((name, pin))
            loads = [term for term in layout.nets.get(net, []) if term != (name, pin)
                     and direction(*term) not in ("OUTPUT", None)]
            if not loads:
                unloaded.append(f"{name}/{pin} " + (f"on {net} without a load" if net else "open"))
                break
    checker.check("used outputs", bool(used) and not unloaded,
                  f"{len(unloaded)} of the {len(used)} used spares with an output open or without a load"
                  + (f", first {unloaded[0]}" if unloaded else "" if used else ", none listed"))

    # Clock gates and the ownership register, found by name as the change found them
    gates = {}
    for name in layout.components:
        found = re.fullmatch(GATE_PATTERN, name)
        if found:
            gates[int(found.group(1))] = name
    owners = sorted(name for name in layout.components if re.fullmatch(OWNER_PATTERN, name))

    # Ownership branch, from the register's Q directly or through one used buffer
    reached = {}
    branch = None
    branch_problem = None
    buffers = [name for name in present if master(name) == BUFFER_CELL]
    if len(owners) != 1:
        branch_problem = f"{len(owners)} registers named {OWNER_PATTERN.replace('.*', '*')}"
    elif net_of.get((owners[0], "Q")) is None:
        branch_problem = f"{owners[0]}/Q open"
    elif len(buffers) > 1:
        branch_problem = f"{len(buffers)} used {BUFFER_CELL} cells, at most one allowed"
    elif buffers:
        buffer = buffers[0]
        reached[buffer] = "branch"
        owner_net = net_of[(owners[0], "Q")]
        if net_of.get((buffer, "A")) != owner_net:
            branch_problem = (f"{buffer}/A on {net_of.get((buffer, 'A')) or 'no net'}, "
                              f"not on {owners[0]}/Q's net {owner_net}")
        elif used[buffer]["purpose"] != "branch":
            branch_problem = f"{buffer} listed for {used[buffer]['purpose']}, drives the ownership branch"
        elif net_of.get((buffer, "X")) is None:
            branch_problem = f"{buffer}/X open"
        else:
            branch = net_of[(buffer, "X")]
            print(f"spares: ownership branch {branch} from {owners[0]} through {buffer}")
    else:
        branch = net_of[(owners[0], "Q")]
        print(f"spares: ownership branch {branch} straight from {owners[0]}")

    # Each gate's enable through a used nor2 and inverter of one group, the nor2 on its old enable
    # and on the ownership branch
    def trace(channel, gate):
        driver, problem = source(gate, "GATE")
        if problem:
            return problem
        inverter = driver[0]
        if inverter not in used or inverter not in group_of or master(inverter) != INVERTER_CELL:
            return f"{gate}/GATE driven by {'/'.join(driver)}, not by a used {INVERTER_CELL}"
        driver, problem = source(inverter, "A")
        if problem:
            return problem
        nor = driver[0]
        if nor not in used or nor not in group_of or master(nor) != OR_CELL:
            return f"{inverter}/A driven by {'/'.join(driver)}, not by a used {OR_CELL}"
        for cell in (nor, inverter):
            if cell in reached:
                return f"{cell} serves {reached[cell]} as well"
            reached[cell] = f"SRAM {channel}"
        if group_of[nor] != group_of[inverter]:
            return f"{nor} of g{group_of[nor]} drives {inverter} of g{group_of[inverter]}"
        for cell in (nor, inverter):
            if used[cell]["purpose"] != f"SRAM {channel}":
                return f"{cell} listed for {used[cell]['purpose']}"
        if branch_problem:
            return branch_problem
        on_branch = []
        enable = None
        for pin in library.pins(OR_CELL, "INPUT"):
            net = net_of.get((nor, pin))
            if net is None:
                return f"{nor}/{pin} open"
            if net == branch:
                on_branch.append(pin)
                continue
            driver, problem = source(nor, pin)
            if problem:
                return problem
            if driver[0] == "PIN" or driver[0].startswith("spare_"):
                return f"{nor}/{pin} on {net}, driven by {'/'.join(driver)}, not by a cell of the design"
            if net == net_of[(owners[0], "Q")]:
                return f"{nor}/{pin} on the ownership register's own net {net}"
            enable = (net, driver)
        if len(on_branch) != 1:
            return f"{nor} with {len(on_branch)} inputs on the ownership branch {branch}"
        if enable[0] in enables:
            return f"{nor} on {enable[0]}, the enable of {enables[enable[0]]} as well"
        enables[enable[0]] = f"SRAM {channel}"
        print(f"spares: SRAM {channel} clock gate enabled by {enable[0]} (from {'/'.join(enable[1])}) or {branch}, "
              f"through {nor} and {inverter}")
        return None

    enables = {}
    gate_faults = []
    if not gates:
        gate_faults.append("no SRAM clock gate found")
    for channel, gate in sorted(gates.items()):
        problem = trace(channel, gate)
        if problem:
            gate_faults.append(f"SRAM {channel}: {problem}")
    outside = [f"{name} outside the change" for name in present if name not in reached]
    faults = gate_faults + outside
    checker.check("change", bool(used) and not faults,
                  f"{len(gate_faults)} of {len(gates)} SRAM clock gates off the change and {len(outside)} of the "
                  f"{len(used)} used spares outside it" + (f", first {faults[0]}" if faults else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--mix", required=True, help="ROLE=CELL:COUNT,... of each group")
    parser.add_argument("--groups", type=int, required=True, help="groups planned in the level")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="greatest distance in um from a standard cell to the nearest group's centre")
    parser.add_argument("--tie-fanout", type=int, required=True, help="most loads on a tie net")
    parser.add_argument("--list", help="CSV file for the list of spare cells")
    parser.add_argument("--used", help="change list of a metal-only ECO, whose used spares are held to the "
                        "change and the others to their ties")
    args = parser.parse_args()
    start = time.time()
    mix = read_mix(args.mix)
    group_size = sum(count for _, count in mix.values())
    checker = Checker()
    used, used_problems = {}, []

    # Read the views, the layout and the change list
    try:
        library = Library(args.lef)
        checker.check("lef", not library.problems, f"{len(library.macros)} macros from {len(args.lef)} files"
                      + "".join(f", {problem}" for problem in library.problems[:3]))
        print(f"Reading {args.def_path}", flush=True)
        layout = Layout(args.def_path)
        if args.used:
            print(f"Reading {args.used}", flush=True)
            used, used_problems = read_used(args.used)
    except OSError as error:
        checker.check("inputs", False, f"cannot read {error.filename}: {error.strerror}")
        return 1
    checker.check("def", not layout.problems,
                  f"{layout.design}: {len(layout.rows)} rows, {len(layout.components)} components, "
                  f"{len(layout.nets)} nets" + "".join(f", {problem}" for problem in layout.problems[:3]))
    unknown = sorted({item["master"] for item in layout.components.values()
                      if item["master"] not in library.macros})
    unknown += sorted({cell for cell, _ in mix.values() if cell not in library.macros} - set(unknown))
    checker.check("masters", not unknown, f"{len(unknown)} cells without a LEF macro"
                  + (f", first {unknown[0]}" if unknown else ""))
    if library.problems or layout.problems or unknown:
        print(f"{checker.passed} passed, {checker.failed} failed: the check cannot run on these inputs")
        return 1
    units = layout.units

    def box(item):
        width, height = (round(value * units) for value in library.macros[item["master"]]["size"])
        if item["orient"] in TURNED:
            width, height = height, width
        return (item["x"], item["y"], item["x"] + width, item["y"] + height)

    def centre(item):
        left, bottom, right, top = box(item)
        return ((left + right) / 2 / units, (bottom + top) / 2 / units)

    # Sort the spares into groups by name
    planned = {}
    for role, (cell, count) in mix.items():
        for index in range(count):
            planned[f"{role}{index}"] = (role, cell)
    groups = {}
    strangers = []
    for name, item in layout.components.items():
        if not name.startswith("spare_"):
            continue
        found = re.fullmatch(r"spare_g(\d{2})_(\w+)", name)
        if found and found.group(2) in planned and int(found.group(1)) < args.groups:
            groups.setdefault(found.group(1), {})[found.group(2)] = name
        else:
            strangers.append(name)
    spares = {name for members in groups.values() for name in members.values()}
    group_of = {name: number for number, members in groups.items() for name in members.values()}
    role_of = {name: planned[key][0] for members in groups.values() for key, name in members.items()}

    # Groups and cells against the plan
    numbers = sorted(groups)
    missing = [f"g{number:02d}" for number in range(args.groups) if f"{number:02d}" not in groups]
    checker.check("groups", not missing and len(groups) == args.groups,
                  f"{len(groups)} groups, {args.groups} planned"
                  + (f", g{numbers[0]} to g{numbers[-1]} found" if numbers else "")
                  + (f", {len(missing)} missing, first {missing[0]}" if missing else ""))
    checker.check("count", len(spares) == args.groups * group_size,
                  f"{len(spares)} spare cells, {args.groups} groups of {group_size} planned"
                  + (f", {len(set(used) & spares)} used by the change and {len(spares - set(used))} tied"
                     if args.used else ""))
    checker.check("names", not strangers, f"{len(strangers)} cells named spare_ outside the plan"
                  + (f", first {sorted(strangers, key=natural)[0]}" if strangers else ""))
    off_mix = []
    for number in range(args.groups):
        members = groups.get(f"{number:02d}", {})
        absent = [key for key in planned if key not in members]
        wrong = [(members[key], layout.components[members[key]]["master"], cell)
                 for key, (_, cell) in planned.items()
                 if key in members and layout.components[members[key]]["master"] != cell]
        if absent:
            off_mix.append(f"g{number:02d} with {group_size - len(absent)} of its {group_size} cells")
        elif wrong:
            off_mix.append(f"{wrong[0][0]} is {wrong[0][1]}, not {wrong[0][2]}")
    checker.check("mix", not off_mix, f"{len(off_mix)} of {args.groups} groups off the mix of {group_size} cells "
                  f"in {len(mix)} roles" + (f", first {off_mix[0]}" if off_mix else ""))

    # Used spares of the change list against the layout
    if args.used:
        listed = []
        for name, entry in sorted(used.items(), key=lambda pair: natural(pair[0])):
            item = layout.components.get(name)
            if name not in spares:
                listed.append(f"{name} is no spare of the plan")
            elif item["master"] != entry["master"]:
                listed.append(f"{name} is {item['master']}, listed as {entry['master']}")
            elif int(group_of[name]) != entry["group"]:
                listed.append(f"{name} is in g{group_of[name]}, listed in group {entry['group']}")
            elif not item["placed"] or max(abs(item["x"] / units - entry["x"]),
                                           abs(item["y"] / units - entry["y"])) > 0.005:
                listed.append(f"{name} at ({item['x'] / units:.2f}, {item['y'] / units:.2f}), "
                              f"listed at ({entry['x']:.2f}, {entry['y']:.2f})")
        cells = {}
        for entry in used.values():
            cells[entry["master"]] = cells.get(entry["master"], 0) + 1
        kinds = ", ".join(f"{count} {master.removeprefix('sg13g2_')}" for master, count in sorted(cells.items()))
        faults = used_problems + (["no used spares listed"] if not used else []) + listed
        checker.check("used", not faults, f"{len(used)} spares used by {args.used} ({kinds or 'none'}), "
                      f"{len(faults)} off their listed cell, group and place"
                      + (f", first {faults[0]}" if faults else ""))
    tied = spares - set(used)

    def pins(name, direction):
        return library.pins(layout.components[name]["master"], direction)

    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        master = layout.components[inst]["master"] if inst in layout.components else None
        item = library.macros.get(master, {"pins": {}})["pins"].get(pin)
        return item["direction"] if item else None

    # Judge a check of the spares, which fails where there are none
    def judge(name, faults, detail):
        if not spares:
            checker.check(name, False, "no spare cells to check")
        else:
            checker.check(name, not faults, detail + (f", first {faults[0]}" if faults else ""))

    # Tie nets of each group, each driven by one of its tielo cells and loading only its spares
    tie_count = mix[TIE_ROLE][1]
    tie_nets = {}
    tie_faults = []
    for number, members in sorted(groups.items()):
        drivers = set()
        for index in range(tie_count):
            net = f"spare_g{number}_low{index}"
            if net not in layout.nets:
                tie_faults.append(f"{net} missing")
                continue
            tie_nets[net] = number
            terms = layout.nets[net]
            sources = [term for term in terms if direction(*term) in ("OUTPUT", "INOUT", "PORT")]
            strange = [f"{inst}/{pin}" for inst, pin in terms if (inst, pin) not in sources
                       and (group_of.get(inst) != number or direction(inst, pin) != "INPUT")]
            tielo = [inst for inst, _ in sources if role_of.get(inst) == TIE_ROLE and group_of.get(inst) == number]
            if len(sources) != 1 or len(tielo) != 1:
                drive = ", ".join("/".join(term) for term in sources) or "nothing"
                tie_faults.append(f"{net} driven by {drive}")
            elif tielo[0] in drivers:
                tie_faults.append(f"{tielo[0]} drives two tie nets")
            if strange:
                tie_faults.append(f"{net} reaches {strange[0]}, not an input of its own group")
            drivers.update(tielo)
    judge("tie nets", tie_faults, f"{len(tie_nets)} of {len(groups) * tie_count} tie nets found, "
          f"{len(tie_faults)} faults of their {TIE_ROLE} drivers and loads")

    # Inputs of every spare on its own group's tie nets
    inputs = [(name, pin) for name in sorted(tied, key=natural) for pin in pins(name, "INPUT")]
    open_inputs = []
    for name, pin in inputs:
        net = layout.net_of.get((name, pin))
        if tie_nets.get(net) != group_of[name]:
            open_inputs.append(f"{name}/{pin} " + (f"on {net}" if net else "open"))
    if args.used:
        judge("inputs", open_inputs, f"{len(open_inputs)} of {len(inputs)} inputs of the {len(tied)} tied spares "
              f"off their group's tie nets, the {len(used)} used spares apart")
    else:
        judge("inputs", open_inputs, f"{len(open_inputs)} of {len(inputs)} spare inputs off their group's tie nets")

    # Outputs of the spares unloaded, the tielo cells' apart
    outputs = [(name, pin) for name in sorted(tied, key=natural) if role_of[name] != TIE_ROLE
               for pin in pins(name, "OUTPUT")]
    loaded = []
    for name, pin in outputs:
        net = layout.net_of.get((name, pin))
        others = [term for term in layout.nets.get(net, []) if term != (name, pin)]
        if others:
            loaded.append(f"{name}/{pin} with {len(others)} " + ("load" if len(others) == 1 else "loads"))
    if args.used:
        judge("outputs", loaded, f"{len(loaded)} of {len(outputs)} outputs of the {len(tied)} tied spares loaded, "
              f"the {TIE_ROLE} cells' and the {len(used)} used spares' apart")
    else:
        judge("outputs", loaded, f"{len(loaded)} of {len(outputs)} spare outputs loaded")

    if args.used:
        check_change(checker, layout, library, used, group_of, tie_nets, mix)

    # Loads of each tie net
    fanout = {net: sum(1 for term in layout.nets[net] if direction(*term) not in ("OUTPUT", "INOUT", "PORT"))
              for net in tie_nets}
    over = [f"{net} with {fanout[net]}" for net in sorted(fanout, key=natural) if fanout[net] > args.tie_fanout]
    if over or not fanout:
        judge("tie fanout", over or ["no tie nets"],
              f"{len(over)} of {len(fanout)} tie nets over {args.tie_fanout} loads")
    else:
        worst = max(sorted(fanout, key=natural), key=lambda net: fanout[net])
        judge("tie fanout", [], f"at most {fanout[worst]} loads, on {worst}, {args.tie_fanout} allowed")

    # Placement in the rows, on the sites, clear of fences and other cells
    unplaced = sorted((name for name in spares if not layout.components[name]["placed"]), key=natural)
    judge("placed", unplaced, f"{len(unplaced)} of {len(spares)} spare cells unplaced")
    placed = sorted((name for name in spares if layout.components[name]["placed"]), key=natural)
    rows_by_y = {}
    for row in layout.rows:
        rows_by_y.setdefault(row["y"], []).append(row)
    outside = []
    for name in placed:
        item = layout.components[name]
        left, bottom, right, top = box(item)
        fits = [row for row in rows_by_y.get(bottom, [])
                if row["x"] <= left and right <= row["end"] and (left - row["x"]) % row["step"] == 0]
        if not fits:
            outside.append(f"{name} at ({left / units:.2f}, {bottom / units:.2f}) off every row's sites")
        elif item["orient"] not in ROW_ORIENTS.get(fits[0]["orient"], set()):
            outside.append(f"{name} in {item['orient']} on a row in {fits[0]['orient']}")
    judge("rows", outside, f"{len(outside)} of {len(placed)} placed spare cells off the rows' sites or rails")

    fenced = []
    for region, item in sorted(layout.regions.items()):
        if item["type"] != "FENCE":
            continue
        members = layout.group_members.get(region, set())
        for name in placed:
            left, bottom, right, top = box(layout.components[name])
            if name not in members and any(left < x2 and x1 < right and bottom < y2 and y1 < top
                                           for x1, y1, x2, y2 in item["boxes"]):
                fenced.append(f"{name} in {region}")
    fences = sum(1 for item in layout.regions.values() if item["type"] == "FENCE")
    judge("fences", fenced, f"{len(fenced)} spare cells inside the {fences} fence regions without being members")

    # Bin every component by 20 um squares to find the overlaps
    bin_size = 20 * units
    bins = {}
    for name, item in layout.components.items():
        if not item["placed"]:
            continue
        left, bottom, right, top = box(item)
        for column in range(left // bin_size, (right - 1) // bin_size + 1):
            for row in range(bottom // bin_size, (top - 1) // bin_size + 1):
                bins.setdefault((column, row), []).append(name)
    overlaps = []
    for name in placed:
        left, bottom, right, top = box(layout.components[name])
        near = {other for column in range(left // bin_size, (right - 1) // bin_size + 1)
                for row in range(bottom // bin_size, (top - 1) // bin_size + 1) for other in bins[(column, row)]}
        for other in sorted(near - {name}, key=natural):
            x1, y1, x2, y2 = box(layout.components[other])
            if left < x2 and x1 < right and bottom < y2 and y1 < top:
                overlaps.append(f"{name} on {other}")
    judge("overlaps", overlaps, f"{len(overlaps)} overlaps of spare cells with other components")

    # Standard cells by class: fill and decap are spacers
    def kind(item):
        return library.macros[item["master"]]["class"] or ""

    standard = {name: item for name, item in layout.components.items() if kind(item).startswith("CORE")}
    logic = [name for name, item in standard.items() if kind(item) not in ("CORE SPACER", "CORE ANTENNACELL")]
    others = [name for name, item in standard.items()
              if kind(item) != "CORE SPACER" and name not in spares and item["placed"]]

    # Distance from each cell's centre to the nearest group's centre
    centres = {}
    for number, members in groups.items():
        points = [centre(layout.components[name]) for name in members.values()
                  if layout.components[name]["placed"]]
        if points:
            centres[number] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    farthest = (0.0, None, None)
    if centres:
        points = list(centres.items())
        for name in others:
            x, y = centre(standard[name])
            distance, number = min((abs(x - gx) + abs(y - gy), number) for number, (gx, gy) in points)
            if distance > farthest[0]:
                farthest = (distance, name, number)
    distance, cell, nearest = farthest
    if cell:
        detail = (f"{distance:.1f} um from {cell} ({standard[cell]['master']}) to g{nearest}'s centre, "
                  f"at most {args.max_distance:g} um, over {len(others)} cells")
    else:
        detail = f"no standard cells beside {len(centres)} groups" if centres else "no spare groups placed"
    checker.check("distance", cell is not None and distance <= args.max_distance, detail)

    # Hand-off list
    if args.list:
        with open(args.list, "w", newline="") as handle:
            handle.write(f"# Spare cells of {layout.design}, written by scripts/check_spares.py from "
                         f"{args.def_path}" + (f" and {args.used}" if args.used else "")
                         + "; x and y give the lower-left corner, and used names what a change uses the cell for\n")
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["instance", "cell", "x_um", "y_um", "orientation", "group", "used"])
            for name in sorted(spares, key=lambda name: (group_of[name], name)):
                item = layout.components[name]
                writer.writerow([name, item["master"], f"{item['x'] / units:.3f}", f"{item['y'] / units:.3f}",
                                 item["orient"] or "UNPLACED", f"g{group_of[name]}",
                                 used[name]["purpose"] if name in used else ""])
        print(f"Wrote {len(spares)} spare cells to {args.list}"
              + (f", {len(spares & set(used))} of them marked used" if args.used else ""))

    # Show the widest group, which the distance to its centre does not show
    spans = {}
    for group, members in groups.items():
        boxes = [box(layout.components[name]) for name in members.values() if layout.components[name]["placed"]]
        if boxes:
            spans[group] = ((max(item[2] for item in boxes) - min(item[0] for item in boxes)) / units,
                             (max(item[3] for item in boxes) - min(item[1] for item in boxes)) / units)
    if spans:
        widest = max(sorted(spans), key=lambda group: max(spans[group]))
        print(f"spares: widest group g{widest}, {spans[widest][0]:.1f} by {spans[widest][1]:.1f} um over its cells")

    # Show, for each cell of the mix, the greatest distance from a standard cell to the nearest spare
    # of that cell, which a change that needs that cell would route
    by_cell = {}
    for name in spares:
        if layout.components[name]["placed"]:
            by_cell.setdefault(layout.components[name]["master"], []).append(centre(layout.components[name]))
    reaches = []
    cells = numpy.array([centre(standard[name]) for name in others])
    for master, points in sorted(by_cell.items()):
        spots = numpy.array(points)
        reach = numpy.abs(cells[:, None, :] - spots[None, :, :]).sum(axis=2).min(axis=1).max()
        reaches.append(f"{master} {reach:.1f}")
    if reaches and others:
        print(f"spares: greatest distance to the nearest spare of each cell, um: {', '.join(reaches)}")

    share = 100 * len(spares) / len(logic) if logic else 0.0
    print(f"spares: {layout.design} has {len(spares)} spare cells in {len(groups)} groups, {share:.2f}% of its "
          f"{len(logic):,} standard cells without fill, decap and antenna cells; greatest distance "
          + (f"{distance:.1f} um, from {cell} to g{nearest}" if cell else "not measured"))
    print(f"{checker.passed} passed, {checker.failed} failed in {time.time() - start:.0f} s")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
