"""Flat supply network of the top and its partitions."""

import argparse
import csv
import json
import sys

# Orientation matrices (a, b, c, d): x' = a x + b y, y' = c x + d y
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "W": (0, -1, 1, 0),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FW": (0, 1, 1, 0),
    "FS": (1, 0, 0, -1),
    "FE": (0, -1, -1, 0),
}
NAMES = {matrix: name for name, matrix in ORIENTATIONS.items()}
WIRING = {"ROUTED", "FIXED", "COVER", "RECT", "POLYGON", "VIA"}
PATH_OPTIONS = {"SHAPE", "STYLE", "MASK"}


class MergeError(Exception):
    pass


def compose(outer, inner):
    a, b, c, d = outer
    e, f, g, h = inner
    return (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)


def read_sections(path):
    """Header lines and the statements of each section of a DEF, in file order."""
    header, sections, order = [], {}, []
    current, statement = None, []
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            words = stripped.split()
            if current is None:
                if len(words) == 3 and words[2] == ";" and words[1].isdigit():
                    current = words[0]
                    sections[current] = []
                    order.append(current)
                elif words and words[0] == "END" and len(words) == 2 and words[1] == "DESIGN":
                    break
                else:
                    header.append(line)
                continue
            if words == ["END", current]:
                if statement:
                    raise MergeError(f"{path}: unfinished statement in {current}")
                current = None
                continue
            statement.extend(words)
            if stripped.endswith(";"):
                sections[current].append(statement)
                statement = []
    if current is not None:
        raise MergeError(f"{path}: section {current} has no end")
    return header, sections, order


def header_value(header, keyword):
    for line in header:
        words = line.split()
        if words and words[0] == keyword:
            return words
    raise MergeError(f"no {keyword} line")


def read_lef_sizes(paths, units):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
    return sizes


class Placement:
    """Map from a partition's coordinates to the top's."""

    def __init__(self, name, origin, orientation, die):
        if orientation not in ("N", "S", "FN", "FS"):
            raise MergeError(f"{name} stands in orientation {orientation}; rows run east-west, so "
                             "only N, S, FN and FS are merged")
        self.name = name
        self.orientation = orientation
        self.matrix = ORIENTATIONS[orientation]
        self.die = die
        corners = [self.turn(x, y) for x in (die[0], die[2]) for y in (die[1], die[3])]
        self.shift = (origin[0] - min(x for x, _ in corners), origin[1] - min(y for _, y in corners))

    def turn(self, x, y):
        a, b, c, d = self.matrix
        return a * x + b * y, c * x + d * y

    def point(self, x, y):
        x, y = self.turn(x, y)
        return x + self.shift[0], y + self.shift[1]


def component_line(statement, placement, sizes):
    """A partition's component placed in the top."""
    name, master = statement[1], statement[2]
    for status in ("PLACED", "FIXED", "COVER"):
        if status in statement:
            at = statement.index(status)
            break
    else:
        raise MergeError(f"component {name} is not placed")
    x, y, orientation = int(statement[at + 2]), int(statement[at + 3]), statement[at + 5]
    cell = ORIENTATIONS[orientation]
    if placement.orientation == "N":
        new_x, new_y = placement.point(x, y)
    else:
        if master not in sizes:
            raise MergeError(f"no LEF size for {master}")
        width, height = sizes[master]
        if cell[1] != 0:
            width, height = height, width
        corners = [placement.point(x + dx, y + dy) for dx in (0, width) for dy in (0, height)]
        new_x, new_y = min(cx for cx, _ in corners), min(cy for _, cy in corners)
    turned = NAMES[compose(placement.matrix, cell)]
    return f"    - {placement.name}/{name} {master} + {status} ( {new_x} {new_y} ) {turned} ;\n"


def split_groups(tokens):
    """Connections and '+ KEYWORD ...' groups of a special net statement."""
    connections, groups = [], []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        connections.append(tokens[index + 1:end])
        index = end + 1
    group = None
    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            break
        if token == "+" and tokens[index + 1] not in PATH_OPTIONS:
            group = [tokens[index + 1]]
            groups.append(group)
            index += 2
            continue
        if group is None:
            raise MergeError(f"net {tokens[1]}: unexpected {token}")
        group.append(token)
        index += 1
    return connections, groups


def turn_wiring(group, placement, via_names, rule_vias):
    """One wiring group of a partition net in the top's coordinates, its vias renamed."""

    def via(name):
        # Generated vias are symmetric about their origin, so mirroring leaves them alone, while a
        # fixed via could change shape.
        if placement.orientation != "N" and name not in rule_vias:
            raise MergeError(f"via {name} in {placement.name} has no symmetric rule")
        return via_names.get(name, name)

    out = [group[0]]
    previous = None
    index = 1
    if group[0] == "VIA":
        out.append(via(group[1]))
        index = 2
    while index < len(group):
        token = group[index]
        if token == "(":
            end = group.index(")", index)
            values = group[index + 1:end]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            previous = (x, y)
            new_x, new_y = placement.point(x, y)
            out += ["(", str(new_x), str(new_y), *values[2:], ")"]
            index = end + 1
            continue
        if token == "NEW":
            previous = None
        elif token == "DO" and placement.orientation != "N":
            raise MergeError(f"via arrays in {placement.name} are merged in orientation N only")
        elif token not in ("+", "DO", "MASK") and (out[-1] == ")" or out[-3:-1] == [")", "MASK"]):
            token = via(token)
        out.append(token)
        index += 1
    return out


def format_wiring(group):
    words = ["+", *group]
    text = " ".join(words)
    return "      " + text.replace(" NEW ", "\n      NEW ") + "\n"


def read_power(path, label):
    rows = {}
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            raise MergeError(f"{path}: no instance, cell and total_w columns")
        for number, row in enumerate(reader, start=2):
            try:
                rows[row["instance"].replace("\\", "")] = (row["cell"], float(row["total_w"]))
            except (TypeError, ValueError):
                raise MergeError(f"{path}:{number}: unparsed {label} power row")
    return rows


def read_figure(path):
    report = json.load(open(path))
    try:
        return report["checks"]["power"]["figures"]["power_mw"]["value"]
    except KeyError:
        raise MergeError(f"{path}: no power_mw figure")


def merge(args):
    top_header, top, top_order = read_sections(args.top_def)
    part_header, part, _ = read_sections(args.partition_def)
    units = int(header_value(top_header, "UNITS")[3])
    if int(header_value(part_header, "UNITS")[3]) != units:
        raise MergeError("the two levels use different database units")
    die_words = header_value(part_header, "DIEAREA")
    die = tuple(int(die_words[i]) for i in (2, 3, 6, 7))
    sizes = read_lef_sizes(args.lef, units)
    if args.master in sizes and sizes[args.master] != (die[2] - die[0], die[3] - die[1]):
        raise MergeError(f"the abstract of {args.master} is {sizes[args.master]}, its DEF die {die}")

    # Find the partition copies
    placements, top_components = [], []
    for statement in top.get("COMPONENTS", []):
        if statement[2] != args.master:
            top_components.append(statement)
            continue
        for status in ("PLACED", "FIXED", "COVER"):
            if status in statement:
                at = statement.index(status)
                break
        else:
            raise MergeError(f"partition {statement[1]} is not placed")
        origin = (int(statement[at + 2]), int(statement[at + 3]))
        placements.append(Placement(statement[1], origin, statement[at + 5], die))
    if not placements:
        raise MergeError(f"no instance of {args.master} in {args.top_def}")

    # Record the die and the partition outlines for the map
    top_die = header_value(top_header, "DIEAREA")
    with open(args.outlines_out, "w") as out:
        out.write("name,x1_um,y1_um,x2_um,y2_um\n")
        out.write(",".join(["die", *(f"{int(top_die[i]) / units:.3f}" for i in (2, 3, 6, 7))]) + "\n")
        for placement in placements:
            corners = [placement.point(x, y) for x in (die[0], die[2]) for y in (die[1], die[3])]
            box = (min(c[0] for c in corners), min(c[1] for c in corners),
                   max(c[0] for c in corners), max(c[1] for c in corners))
            out.write(",".join([placement.name, *(f"{value / units:.3f}" for value in box)]) + "\n")
    for placement in placements:
        print(f"merge: {placement.name} at ({placement.shift[0] / units:.2f}, "
              f"{placement.shift[1] / units:.2f}) um, orientation {placement.orientation}", flush=True)

    # Rename the partition's vias, which may share names with the top's
    via_names, rule_vias, via_lines = {}, set(), []
    for statement in part.get("VIAS", []):
        name = f"{args.master}_{statement[1]}"
        via_names[statement[1]] = name
        if "VIARULE" in statement and "ORIGIN" not in statement and "OFFSET" not in statement:
            rule_vias.add(statement[1])
        via_lines.append(" ".join(["-", name, *statement[2:]]))
    top_vias = [" ".join(statement) for statement in top.get("VIAS", [])]

    # Join each partition supply net to the top net on its pin
    top_nets = {}
    for statement in top.get("SPECIALNETS", []):
        connections, groups = split_groups(statement)
        top_nets[statement[1]] = (connections, groups)
    added = {name: ([], []) for name in top_nets}
    for statement in part.get("SPECIALNETS", []):
        connections, groups = split_groups(statement)
        pins = [c[1] for c in connections if c[0] == "PIN"]
        if len(pins) != 1:
            raise MergeError(f"partition net {statement[1]} has {len(pins)} pins")
        for group in groups:
            if group[0] == "SHIELD":
                raise MergeError(f"partition net {statement[1]} has shield wiring")
        for placement in placements:
            target = [name for name, (top_connections, _) in top_nets.items()
                      if [placement.name, pins[0]] in [c[:2] for c in top_connections]
                      or ["*", pins[0]] in [c[:2] for c in top_connections]]
            if len(target) != 1:
                raise MergeError(f"pin {pins[0]} of {placement.name} is on {len(target)} supply nets of the top")
            extra_connections, extra_groups = added[target[0]]
            for connection in connections:
                if connection[0] == "PIN":
                    continue
                name = "*" if connection[0] == "*" else f"{placement.name}/{connection[0]}"
                entry = [name, *connection[1:]]
                if entry not in extra_connections and entry not in top_nets[target[0]][0]:
                    extra_connections.append(entry)
            layers_left_out = args.leave_out.get(placement.name, set())
            for group in groups:
                if group[0] not in WIRING:
                    continue
                turned = turn_wiring(group, placement, via_names, rule_vias)
                if layers_left_out:
                    turned = leave_out(turned, layers_left_out)
                    if turned is None:
                        continue
                extra_groups.append(turned)
    for instance, layers in args.leave_out.items():
        if instance not in [placement.name for placement in placements]:
            raise MergeError(f"no partition copy {instance} to leave {', '.join(sorted(layers))} out of")
        print(f"merge: left out {', '.join(sorted(layers))} of {instance}", flush=True)
    for name, (connections, groups) in added.items():
        print(f"merge: {name} takes {len(groups)} wiring groups and {len(connections)} connections "
              "from the partitions", flush=True)

    # Write the flat database
    kept_pins = [s for s in top.get("PINS", []) if "NET" in s and s[s.index("NET") + 1] in top_nets]
    with open(args.out, "w") as out:
        for line in top_header:
            out.write(line)
        out.write(f"VIAS {len(top_vias) + len(via_lines)} ;\n")
        for line in top_vias + via_lines:
            out.write(f"    {line}\n")
        out.write("END VIAS\n")
        part_components = part.get("COMPONENTS", [])
        out.write(f"COMPONENTS {len(top_components) + len(placements) * len(part_components)} ;\n")
        for statement in top_components:
            out.write("    " + " ".join(statement) + "\n")
        for placement in placements:
            for statement in part_components:
                out.write(component_line(statement, placement, sizes))
        out.write("END COMPONENTS\n")
        out.write(f"PINS {len(kept_pins)} ;\n")
        for statement in kept_pins:
            out.write("    " + " ".join(statement) + "\n")
        out.write("END PINS\n")
        out.write(f"SPECIALNETS {len(top_nets)} ;\n")
        for name, (connections, groups) in top_nets.items():
            extra_connections, extra_groups = added[name]
            listed = " ".join(f"( {' '.join(c)} )" for c in connections + extra_connections)
            out.write(f"    - {name} {listed}\n")
            for group in groups + extra_groups:
                out.write(format_wiring(group))
            out.write("    ;\n")
        out.write("END SPECIALNETS\n")
        out.write("END DESIGN\n")
    for section in top_order:
        if section not in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
            print(f"merge: left out the top's {section}", flush=True)
    print(f"merge: wrote {args.out} with {len(top_components)} top and "
          f"{len(placements) * len(part_components)} partition components", flush=True)

    top_names = {s[1].replace("\\", "") for s in top_components}
    part_names = {s[1].replace("\\", "") for s in part_components}
    if args.block_power:
        write_block_power(args, placements, top_names, part_names)
    else:
        write_signoff_power(args, placements, top_names, part_names)


def write_signoff_power(args, placements, top_names, part_names):
    """Each instance's power from sign-off's tables of the two levels."""

    # Give each instance its sign-off power
    top_power = read_power(args.top_power, "top")
    part_power = read_power(args.partition_power, "partition")
    missing = [n for n, (cell, _) in top_power.items() if cell != args.master and n not in top_names]
    missing += [n for n in part_power if n not in part_names]
    if missing:
        raise MergeError(f"{len(missing)} powered instances are not in the layouts, first {missing[0]}")
    own = sum(watts for cell, watts in top_power.values() if cell != args.master)
    partition = sum(watts for _, watts in part_power.values())
    skipped = sum(watts for cell, watts in top_power.values() if cell == args.master)
    with open(args.power_out, "w") as out:
        out.write("instance\twatts\n")
        for name, (cell, watts) in top_power.items():
            if cell != args.master:
                out.write(f"{name}\t{watts!r}\n")
        for placement in placements:
            for name, (_, watts) in part_power.items():
                out.write(f"{placement.name}/{name}\t{watts!r}\n")
    total = own + len(placements) * partition
    print(f"power: top's own cells {own * 1e3:.3f} mW, partition {partition * 1e3:.3f} mW x "
          f"{len(placements)}, sum {total * 1e3:.3f} mW ({skipped * 1e3:.3f} mW on the top's partition rows "
          "left out)", flush=True)

    # Hold the tables to the sign-off figures
    top_figure = read_figure(args.top_report)
    part_figure = read_figure(args.partition_report)
    for label, table, figure in (("partition", partition, part_figure), ("top", total, top_figure)):
        if abs(table * 1e3 - figure) > 0.01 * figure:
            raise MergeError(f"{label} power table sums to {table * 1e3:.3f} mW, sign-off reports {figure:.3f} mW")
    print(f"power: sign-off reports {top_figure:.3f} mW for the top and {part_figure:.3f} mW per partition",
          flush=True)


def write_block_power(args, placements, top_names, part_names):
    """Each instance's power from one table of the whole block, as the flow's power analysis writes it."""

    # Sort the rows by partition copy
    rows = read_power(args.block_power, "block")
    copies = {placement.name: 0.0 for placement in placements}
    own, missing = 0.0, []
    for name, (cell, watts) in rows.items():
        if cell == args.master:
            continue
        copy, _, inner = name.partition("/")
        if copy in copies and inner in part_names:
            copies[copy] += watts
        elif name in top_names:
            own += watts
        else:
            missing.append(name)
    if missing:
        raise MergeError(f"{len(missing)} powered instances are not in the layouts, first {missing[0]}")
    with open(args.power_out, "w") as out:
        out.write("instance\twatts\n")
        for name, (cell, watts) in rows.items():
            if cell != args.master:
                out.write(f"{name}\t{watts!r}\n")
    total = own + sum(copies.values())
    shares = ", ".join(f"{copy} {watts * 1e3:.3f} mW" for copy, watts in copies.items())
    print(f"power: top's own cells {own * 1e3:.3f} mW, {shares}, sum {total * 1e3:.3f} mW", flush=True)

    # Hold the table to the run's figure
    figure = read_run_figure(args.block_figures)
    if abs(total * 1e3 - figure) > 0.01 * figure:
        raise MergeError(f"block power table sums to {total * 1e3:.3f} mW, the power analysis reports "
                         f"{figure:.3f} mW")
    print(f"power: the power analysis reports {figure:.3f} mW for the block", flush=True)


def read_run_figure(path):
    """Total power in mW from the figures of the flow's power analysis, one 'key {value}' a line."""
    figures = {}
    for line in open(path):
        key, _, value = line.strip().partition(" ")
        figures[key] = value.strip("{}")
    try:
        return float(figures["total_mw"])
    except (KeyError, ValueError):
        raise MergeError(f"{path}: no total_mw figure")


def leave_out(group, layers):
    """A wiring group without its paths on the given layers (to show the check failing)."""
    paths, path = [], [group[0]]
    for token in group[1:]:
        if token == "NEW":
            paths.append(path)
            path = []
        path.append(token)
    paths.append(path)
    kept = [p for p in paths if p[1 if p[0] == "NEW" or p[0] in WIRING else 0] not in layers]
    if not kept:
        return None
    if kept[0][0] == "NEW":
        kept[0] = [group[0], *kept[0][1:]]
    return [token for p in kept for token in p]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--master", required=True, help="the partition's cell name at the top")
    parser.add_argument("--lef", action="append", default=[], help="cell LEFs, for the cells' sizes")
    parser.add_argument("--top-power", help="sign-off's instance power table of the top")
    parser.add_argument("--partition-power", help="sign-off's instance power table of the partition")
    parser.add_argument("--top-report", help="sign-off report of the top's power run")
    parser.add_argument("--partition-report", help="sign-off report of the partition's power run")
    parser.add_argument("--block-power", help="instance power table of the whole block from the flow's power "
                        "analysis, in place of sign-off's tables")
    parser.add_argument("--block-figures", help="figures of that power analysis")
    parser.add_argument("--leave-out", action="append", default=[], metavar="INSTANCE:LAYER",
                        help="leave one layer of one partition copy out")
    parser.add_argument("--out", required=True)
    parser.add_argument("--power-out", required=True)
    parser.add_argument("--outlines-out", required=True, help="die and partition outlines, for the picture")
    args = parser.parse_args()
    signoff_tables = (args.top_power, args.partition_power, args.top_report, args.partition_report)
    if args.block_power or args.block_figures:
        if not (args.block_power and args.block_figures) or any(signoff_tables):
            parser.error("give --block-power with --block-figures and without sign-off's tables")
    elif not all(signoff_tables):
        parser.error("give sign-off's two power tables and two reports, or --block-power and --block-figures")
    leave = {}
    for item in args.leave_out:
        instance, _, layer = item.partition(":")
        leave.setdefault(instance, set()).add(layer)
    args.leave_out = leave
    try:
        merge(args)
    except (MergeError, OSError) as error:
        print(f"merge: FAIL {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
