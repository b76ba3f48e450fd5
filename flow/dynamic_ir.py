"""Dynamic voltage drop of the combined supply grids."""

import os

# Pin the numerical libraries' threads before they load
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

import argparse
import csv
import math
import re
import resource
import sys
import time

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.linalg as linalg

KINDS = ("register", "clock", "logic", "sram", "inactive")
# A terminal resistor this small joins a cell pin to its rail, and the pin is taken as the rail's node.
PIN_OHMS = 1e-2
ARRAY_PATTERN = re.compile(r"^u_lane\d+/u_detector\.u_window\.g_array\[(\d+)\]\.")
GROUPS = (
    ("sorted arrays", re.compile(r"^u_lane\d+/u_detector\.u_window\.g_array\[\d+\]\.stored")),
    ("partition root gates", re.compile(r"^u_lane\d+/u_root_gate\.u_cell$")),
    ("top clock roots", re.compile(r"^clkbuf_0_[^/]*$")),
)


class CheckError(Exception):
    pass


def elapsed(start):
    return f"{time.time() - start:.1f} s, {resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6:.2f} GB at most"


def node_place(name):
    """Layer and place in um of a deck node named LAYER_X_Y in database units."""
    _, layer, x, y = name.rsplit("_", 3)
    return layer, int(x) / 1000, int(y) / 1000


class Deck:
    """Resistors, cell sinks and supply sources of one net's SPICE deck."""

    def __init__(self, path):
        self.path = path
        self.index = {}
        self.aliases = {}
        first, second, ohms = [], [], []
        self.sinks = []
        self.sources = []
        index = self.index
        owner = None
        with open(path) as deck:
            title = deck.readline()
            if not title.startswith("*"):
                raise CheckError(f"{path}: no title line")
            for number, line in enumerate(deck, start=2):
                kind = line[:1]
                try:
                    if kind == "R":
                        _, one, two, value = line.split()
                        if not value.startswith("R="):
                            raise ValueError
                        value = float(value[2:])
                        if two.startswith("ITermNode") and value <= PIN_OHMS:
                            self.aliases[two] = one
                            continue
                        first.append(index.setdefault(one, len(index)))
                        second.append(index.setdefault(two, len(index)))
                        ohms.append(value)
                    elif kind == "I":
                        _, plus, minus, dc, value = line.split()
                        if dc != "DC" or owner is None:
                            raise ValueError
                        self.sinks.append((plus, minus, float(value), owner))
                        owner = None
                    elif kind == "V":
                        _, plus, minus, dc, value = line.split()
                        if dc != "DC" or minus != "0":
                            raise ValueError
                        self.sources.append((plus, float(value)))
                    elif kind == "*":
                        if line.startswith("* Sink for "):
                            owner = line[11:].strip().replace("\\", "").rpartition("/")[0]
                    elif line.split()[:1] in ([], [".END"], [".OP"], [".SAVE"], [".OPTION"]):
                        continue
                    else:
                        raise ValueError
                except ValueError:
                    raise CheckError(f"{path}:{number}: unparsed line {line.strip()[:80]}")
        if not ohms or not self.sinks or not self.sources:
            raise CheckError(f"{path}: no resistors, sinks or sources")
        self.first = np.array(first)
        self.second = np.array(second)
        self.ohms = np.array(ohms)
        self.names = list(index)

    def node(self, name):
        name = self.aliases.get(name, name)
        if name not in self.index:
            raise CheckError(f"{self.path}: node {name} is on no resistor")
        return self.index[name]


def read_sheet_resistance(path):
    """Sheet resistance of each routing layer as the solver session printed it."""
    sheet = {}
    for line in open(path):
        found = re.match(r"^Resistance of (\S+): ([0-9.e+-]+) ohm per square$", line)
        if found:
            sheet[found.group(1)] = float(found.group(2))
    if not sheet:
        raise CheckError(f"{path}: no sheet resistances")
    return sheet


def read_static_figure(path):
    found = re.search(r"^Worstcase IR drop: ([0-9.e+-]+) V$", open(path).read(), re.M)
    if not found:
        raise CheckError(f"{path}: no worst IR drop")
    return float(found.group(1)) * 1e3


def read_pins(path, deck, rail):
    """Grid node of each cell's supply pin, and the static solver's worst drop at any pin."""
    pins, worst = {}, 0.0
    with open(path) as table:
        reader = csv.reader(table)
        if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CheckError(f"{path}: unexpected header")
        for number, row in enumerate(reader, start=2):
            try:
                name = row[0].replace("\\", "")
                worst = max(worst, abs(rail - float(row[5])))
                key = f"ITermNode_{row[2]}_{round(float(row[3]) * 1000)}_{round(float(row[4]) * 1000)}"
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: unparsed line")
            # The macros' supply pins are on the grid, and their current is spread over it.
            if key in deck.aliases:
                pins[name] = deck.index[deck.aliases[key]]
    if not pins:
        raise CheckError(f"{path}: no pins")
    return pins, worst * 1e3


def read_table(path, header):
    with open(path) as table:
        reader = csv.reader(table)
        found = next(reader, None)
        if found != header:
            raise CheckError(f"{path}: header {found}, expected {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise CheckError(f"{path}:{number}: unparsed line")
            yield number, row


def read_watts(path):
    watts = {}
    with open(path) as table:
        if next(table).split() != ["instance", "watts"]:
            raise CheckError(f"{path}: unexpected header")
        for number, line in enumerate(table, start=2):
            try:
                name, value = line.rstrip("\n").split("\t")
                watts[name] = float(value)
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line")
    return watts


def read_masters(path):
    masters, inside = {}, False
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not inside:
                inside = bool(words) and words[0] == "COMPONENTS"
                continue
            if words == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement and statement[-1] == ";":
                masters[statement[1].replace("\\", "")] = statement[2]
                statement = []
    if not masters:
        raise CheckError(f"{path}: no components")
    return masters


def triangle_share(start, width, edges):
    """Share of a triangular pulse's charge before each time in edges (one row per pulse)."""
    t = np.clip((edges - start[:, None]) / width[:, None], 0.0, 1.0)
    return np.where(t <= 0.5, 2 * t * t, 1 - 2 * (1 - t) * (1 - t))


def liberty_groups(text, kind, start=0, end=None):
    """Name and body of each group of a kind, such as cell or pin, within text[start:end]."""
    end = len(text) if end is None else end
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    position = start
    while True:
        found = pattern.search(text, position, end)
        if not found:
            return
        depth, index = 1, found.end()
        while depth:
            if index >= end:
                raise CheckError(f"unclosed {kind} group {found.group(1)} in the Liberty file")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield found.group(1), found.end(), index
        position = index


def read_clock_fall_energy(path, masters, slew):
    """Energy in J that each register draws at its clock pin's falling edge, from the Liberty tables."""
    text = open(path).read()
    energy = {}
    for cell, begin, end in liberty_groups(text, "cell"):
        if cell not in masters:
            continue
        values = []
        for pin, pin_begin, pin_end in liberty_groups(text, "pin", begin, end):
            if not re.search(r"\bclock\s*:\s*true\s*;", text[pin_begin:pin_end]):
                continue
            for _, power_begin, power_end in liberty_groups(text, "internal_power", pin_begin, pin_end):
                for _, table_begin, table_end in liberty_groups(text, "fall_power", power_begin, power_end):
                    table = text[table_begin:table_end]
                    numbers = re.search(r"values\s*\(([^;]*)\)\s*;", table)
                    if not numbers:
                        raise CheckError(f"no values in a fall_power table of {cell}/{pin}")
                    row = [float(value) for value in re.findall(r"[-+0-9.eE]+", numbers.group(1))]
                    index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table)
                    if index is None:
                        values.append(row[0])
                        continue
                    slews = [float(value) for value in index.group(1).split(",")]
                    values.append(float(np.interp(slew, slews, row[:len(slews)])))
        if not values:
            raise CheckError(f"no falling-edge power at the clock pin of {cell} in {path}")
        # Each state of the cell's other pins is taken as equally likely
        energy[cell] = sum(values) / len(values) * 1e-12
    missing = sorted(set(masters) - set(energy))
    if missing:
        raise CheckError(f"no cell {missing[0]} in {path}")
    return energy


def pulse_weights(windows, instances, period, step, steps, least, fall_share):
    """Share of each instance's charge per cycle drawn in each time step, as a sparse matrix."""
    rows, columns, values = [], [], []
    pulses = []
    narrow = []
    constant = []
    for column, name in enumerate(instances):
        kind, early, late = windows[name]
        if kind == "inactive":
            constant.append(column)
            continue
        # A logic or clock cell's output switches over about its own transition, however close its
        # earliest and latest arrivals, so its window is at least the least pulse. A register's or
        # SRAM's window holds its own clock-to-output delay, so one narrower than two steps is a bad
        # input.
        width = late - early
        if kind in ("logic", "clock"):
            width = max(width, least)
        # A clock cell switches at both edges, each with half its charge. A register draws the share of
        # its clock pin's falling-edge energy half a period later, over the least pulse.
        if kind == "clock":
            edges = ((early, 0.5, width), (early + period / 2, 0.5, width))
        elif kind == "register":
            edges = ((early, 1.0 - fall_share[name], width), (early + period / 2, fall_share[name], least))
        else:
            edges = ((early, 1.0, width),)
        if width < 2 * step:
            narrow.append((width, name))
        for start, share, length in edges:
            if share > 0:
                pulses.append((column, start % period, length, share))
    if narrow:
        narrow.sort()
        raise CheckError(f"{len(narrow)} pulses are narrower than two {step * 1e12:g} ps time steps and are not "
                         f"resolved, first {narrow[0][1]} at {narrow[0][0] * 1e12:.3f} ps")

    # Integrate each triangle over the steps it spans, with the wrap into the next cycle
    pulse_array = np.array(pulses)
    order = np.argsort(pulse_array[:, 2])
    pulse_array = pulse_array[order]
    for chunk in np.array_split(np.arange(len(pulse_array)), max(1, len(pulse_array) // 20000)):
        part = pulse_array[chunk]
        first = np.floor(part[:, 1] / step).astype(int)
        span = int(np.ceil(part[:, 2].max() / step)) + 2
        edges = (first[:, None] + np.arange(span + 1)[None, :]) * step
        shares = np.diff(triangle_share(part[:, 1], part[:, 2], edges), axis=1) * part[:, 3:4]
        keep = shares > 0
        step_index = (first[:, None] + np.arange(span)[None, :]) % steps
        rows.append(np.broadcast_to(part[:, 0:1], shares.shape)[keep].astype(int))
        columns.append(step_index[keep])
        values.append(shares[keep])
    for column in constant:
        rows.append(np.full(steps, column))
        columns.append(np.arange(steps))
        values.append(np.full(steps, 1.0 / steps))
    weights = sparse.csc_matrix((np.concatenate(values), (np.concatenate(rows), np.concatenate(columns))),
                                shape=(len(instances), steps))
    total = np.asarray(weights.sum(axis=1)).ravel()
    if np.abs(total - 1).max() > 1e-9:
        raise CheckError(f"pulse shares add up to {total.min():.6f} to {total.max():.6f} of the charge")
    return weights, len(pulses)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder with each net's deck, pin voltages, log and sources")
    parser.add_argument("--nets", default="VDD,VSS", help="the power net, then the ground net")
    parser.add_argument("--merged-def", required=True)
    parser.add_argument("--power-table", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--windows", required=True)
    parser.add_argument("--cell-caps", required=True)
    parser.add_argument("--layer-caps", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--limit-mv", type=float, required=True)
    parser.add_argument("--step-ps", type=float, default=25.0)
    parser.add_argument("--least-pulse-ns", type=float, default=0.1)
    parser.add_argument("--load", required=True, help="the power's name for the verdict, such as 1.25 x power-virus power")
    parser.add_argument("--liberty", required=True, help="the standard cells' Liberty file at the power's corner")
    parser.add_argument("--clock-slew-ns", type=float, default=0.15, help="clock slew at which to read the tables")
    parser.add_argument("--max-cycles", type=int, default=6)
    parser.add_argument("--repeat-mv", type=float, default=0.01)
    parser.add_argument("--static-tolerance", type=float, default=0.03)
    parser.add_argument("--charge-tolerance", type=float, default=0.002)
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()
    try:
        return run(args)
    except (CheckError, OSError) as error:
        print(f"DYN-FAIL {error}", flush=True)
        print("dynamic drop: FAIL")
        return 1


def run(args):
    start = time.time()
    power_net, ground_net = args.nets.split(",")
    rails = {power_net: args.supply, ground_net: 0.0}
    period = args.period_ns * 1e-9
    step = args.step_ps * 1e-12
    steps = round(period / step)
    if abs(steps * step - period) > 1e-15:
        raise CheckError(f"the {args.step_ps:g} ps step does not divide the {args.period_ns:g} ns period")
    least = args.least_pulse_ns * 1e-9

    # Read both nets' decks
    decks, pins, static_reference = {}, {}, {}
    offset = 0
    offsets = {}
    for net in rails:
        deck = Deck(f"{args.folder}/{net}.sp")
        decks[net] = deck
        offsets[net] = offset
        offset += len(deck.index)
        pins[net], pin_worst = read_pins(f"{args.folder}/{net}.voltage.csv", deck, rails[net])
        log_worst = read_static_figure(f"{args.folder}/{net}.log")
        static_reference[net] = (pin_worst, log_worst)
        print(f"dynamic: {net} deck {len(deck.ohms)} resistors, {len(deck.aliases)} cell pins joined by at most 10 mOhm and folded into their node, "
              f"{len(deck.index)} nodes, {len(deck.sinks)} sinks, {len(deck.sources)} sources; static worst "
              f"{pin_worst:.3f} mV at the pins ({elapsed(start)})", flush=True)
    count = offset

    # Check that every tap feeds its net and every source stands at a tap
    taps = []
    for number, row in read_table(args.taps, ["net", "layer", "x_um", "y_um"]):
        taps.append((row[0], float(row[2]), float(row[3])))
    tap_of_node = {}
    for net, deck in decks.items():
        sizes = []
        for number, line in enumerate(open(f"{args.folder}/{net}.vsrc"), start=1):
            try:
                x, y, size, _ = (float(value) for value in line.split(","))
            except ValueError:
                raise CheckError(f"{args.folder}/{net}.vsrc:{number}: unparsed line")
            sizes.append((x, y, size))
        fed = set()
        for name, volts in deck.sources:
            if abs(volts - rails[net]) > 1e-9:
                raise CheckError(f"{net} source at {name} is {volts} V, not {rails[net]} V")
            _, x, y = node_place(name)
            near = [number for number, tap in enumerate(taps) if tap[0] == net and any(
                abs(x - sx) <= size and abs(y - sy) <= size for sx, sy, size in sizes
                if abs(sx - tap[1]) < 0.01 and abs(sy - tap[2]) < 0.01)]
            if len(near) != 1:
                raise CheckError(f"{net} source at ({x:.2f}, {y:.2f}) um stands at {len(near)} taps")
            tap_of_node[offsets[net] + deck.node(name)] = near[0]
            fed.add(near[0])
        for number, (tap_net, x, y) in enumerate(taps):
            if tap_net == net and number not in fed:
                raise CheckError(f"supply tap {net} at ({x:.2f}, {y:.2f}) um has no source in {net}.sp and feeds "
                                 f"nothing")

    # Give each instance its current from the power table, spread as the deck spreads it
    watts = read_watts(args.power_table)
    masters = read_masters(args.merged_def)
    sink_nodes, sink_instances, sink_nets, sink_amps = [], [], [], []
    deck_amps = {}
    for net, deck in decks.items():
        for plus, minus, value, owner in deck.sinks:
            for name, sign in ((plus, -1.0), (minus, 1.0)):
                if name == "0":
                    continue
                sink_nodes.append(offsets[net] + deck.node(name))
                sink_instances.append(owner)
                sink_nets.append(net)
                sink_amps.append(sign * value)
                deck_amps[(net, owner)] = deck_amps.get((net, owner), 0.0) + value
    instances = sorted(set(sink_instances))
    column_of = {name: column for column, name in enumerate(instances)}
    amps = np.zeros(len(instances))
    for name in instances:
        if name not in watts:
            raise CheckError(f"{name} draws current in the decks and is not in the power table")
        amps[column_of[name]] = watts[name] * args.scale / args.supply
    for (net, name), value in deck_amps.items():
        expected = amps[column_of[name]]
        if abs(value - expected) > 1e-3 * expected + 1e-15:
            raise CheckError(f"{net} deck gives {name} {value:.4e} A, the power table {expected:.4e} A")
    drawn = [name for name, value in watts.items() if value > 0 and name not in column_of]
    if drawn:
        raise CheckError(f"{len(drawn)} powered instances have no sink in the decks, first {drawn[0]}")
    share = [value / deck_amps[(net, name)] if deck_amps[(net, name)] > 0 else 0.0
             for value, net, name in zip(sink_amps, sink_nets, sink_instances)]
    spread = sparse.csr_matrix((share, (sink_nodes, [column_of[name] for name in sink_instances])),
                               shape=(count, len(instances)))
    total_amps = amps.sum()
    print(f"dynamic: {len(instances)} instances draw {total_amps * 1e3:.3f} mA, {total_amps * args.supply * 1e3:.3f} mW "
          f"at {args.scale:g} x the table's power", flush=True)

    # Read the switching windows
    windows = {}
    for number, row in read_table(args.windows, ["instance", "kind", "early_ns", "late_ns"]):
        name, kind = row[0], row[1]
        if kind not in KINDS:
            raise CheckError(f"{args.windows}:{number}: unknown kind {kind}")
        if kind == "inactive":
            windows[name] = (kind, 0.0, 0.0)
            continue
        try:
            early, late = float(row[2]) * 1e-9, float(row[3]) * 1e-9
        except ValueError:
            raise CheckError(f"{args.windows}:{number}: unparsed line")
        if late < early or late - early > period:
            raise CheckError(f"{args.windows}:{number}: window {row[2]} to {row[3]} ns of {name} is not within "
                             f"one period")
        windows[name] = (kind, early, late)
    missing = [name for name in instances if name not in windows]
    if missing:
        raise CheckError(f"{len(missing)} powered instances have no switching window, first {missing[0]}")
    kinds = {}
    for name in instances:
        kind = windows[name][0]
        kinds[kind] = kinds.get(kind, 0.0) + amps[column_of[name]]
    print("dynamic: current by kind " + ", ".join(f"{kind} {value * 1e3:.2f} mA" for kind, value in
                                                  sorted(kinds.items())), flush=True)

    # Share each register's charge between its clock's rising and falling edges
    registers = [name for name in instances if windows[name][0] == "register"]
    register_masters = {masters[name] for name in registers}
    fall_energy = read_clock_fall_energy(args.liberty, register_masters, args.clock_slew_ns)
    fall_share = {}
    for name in registers:
        cycle_energy = amps[column_of[name]] * args.supply * period / args.scale
        fall_share[name] = min(1.0, fall_energy[masters[name]] / cycle_energy) if cycle_energy > 0 else 0.0
    moved = sum(fall_share[name] * amps[column_of[name]] for name in registers)
    for master in sorted(register_masters):
        print(f"dynamic: {master} draws {fall_energy[master] * 1e15:.2f} fJ at its clock's falling edge", flush=True)
    print(f"dynamic: registers draw {moved * 1e3:.2f} mA of their "
          f"{sum(amps[column_of[name]] for name in registers) * 1e3:.2f} mA at the clock's falling edge", flush=True)
    weights, pulses = pulse_weights(windows, instances, period, step, steps, least, fall_share)
    print(f"dynamic: {pulses} pulses over {steps} steps of {args.step_ps:g} ps, least pulse {args.least_pulse_ns:g} ns "
          f"({elapsed(start)})", flush=True)

    # Build the conductance of both grids
    blocks = []
    for net, deck in decks.items():
        conductance = 1.0 / deck.ohms
        rows = np.concatenate([deck.first, deck.second, deck.first, deck.second]) + offsets[net]
        columns = np.concatenate([deck.first, deck.second, deck.second, deck.first]) + offsets[net]
        blocks.append(sparse.coo_matrix((np.concatenate([conductance, conductance, -conductance, -conductance]),
                                         (rows, columns)), shape=(count, count)))
    conductance = (blocks[0] + blocks[1]).tocsr()

    # Give each wire piece its area and edge capacitance, half to each end
    layer_caps = {}
    for number, row in read_table(args.layer_caps, ["layer", "cap_ff_per_um2", "cap_ff_per_um_edge"]):
        try:
            layer_caps[row[0]] = (float(row[1]), float(row[2]))
        except ValueError:
            raise CheckError(f"{args.layer_caps}:{number}: unparsed line")
    grid_cap = np.zeros(count)
    grid_total = {}
    for net, deck in decks.items():
        sheet = read_sheet_resistance(f"{args.folder}/{net}.log")
        places = [node_place(name) for name in deck.names]
        layers = np.array([place[0] for place in places])
        xs = np.array([place[1] for place in places])
        ys = np.array([place[2] for place in places])
        same = layers[deck.first] == layers[deck.second]
        length = np.abs(xs[deck.first] - xs[deck.second]) + np.abs(ys[deck.first] - ys[deck.second])
        piece_cap = np.zeros(len(deck.ohms))
        for layer in np.unique(layers[deck.first][same]):
            if layer not in layer_caps or layer not in sheet:
                raise CheckError(f"no capacitance or sheet resistance for {layer}")
            chosen = same & (layers[deck.first] == layer) & (length > 0)
            width = sheet[layer] * length[chosen] / deck.ohms[chosen]
            area_ff, edge_ff = layer_caps[layer]
            piece_cap[chosen] = (length[chosen] * width * area_ff + 2 * length[chosen] * edge_ff) * 1e-15
        np.add.at(grid_cap, deck.first + offsets[net], piece_cap / 2)
        np.add.at(grid_cap, deck.second + offsets[net], piece_cap / 2)
        grid_total[net] = piece_cap.sum()
        decks[net].places = (xs, ys)

    # Put each cell's capacitance between its VDD and VSS pins
    cell_caps = {}
    for number, row in read_table(args.cell_caps, ["master", "cap_ff", "source"]):
        try:
            cell_caps[row[0]] = (float(row[1]) * 1e-15, row[2])
        except ValueError:
            raise CheckError(f"{args.cell_caps}:{number}: unparsed line")
    pair_first, pair_second, pair_cap = [], [], []
    # A switching cell's own capacitance still holds the rails outside its window, so every cell counts,
    # and the report gives the cells that switch apart.
    decap = {"decap cells": 0.0, "cells that do not switch": 0.0, "cells that switch": 0.0}
    for name, master in masters.items():
        if master not in cell_caps:
            raise CheckError(f"no capacitance for {master} of {name}")
        value = cell_caps[master][0]
        if value == 0:
            continue
        if name not in pins[power_net] or name not in pins[ground_net]:
            raise CheckError(f"{name} has {value * 1e15:g} fF and no pin on both grids")
        pair_first.append(offsets[power_net] + pins[power_net][name])
        pair_second.append(offsets[ground_net] + pins[ground_net][name])
        pair_cap.append(value)
        if "decap" in master:
            decap["decap cells"] += value
        elif windows.get(name, ("inactive",))[0] == "inactive":
            decap["cells that do not switch"] += value
        else:
            decap["cells that switch"] += value
    pair_first, pair_second, pair_cap = np.array(pair_first), np.array(pair_second), np.array(pair_cap)
    capacitance = sparse.coo_matrix((np.concatenate([grid_cap, pair_cap, pair_cap, -pair_cap, -pair_cap]),
                                     (np.concatenate([np.arange(count), pair_first, pair_second, pair_first,
                                                      pair_second]),
                                      np.concatenate([np.arange(count), pair_first, pair_second, pair_second,
                                                      pair_first]))), shape=(count, count)).tocsr()
    for source, value in decap.items():
        print(f"decoupling: {source} {value * 1e9:.3f} nF", flush=True)
    for net, value in grid_total.items():
        print(f"decoupling: {net} grid {value * 1e9:.3f} nF to the substrate", flush=True)
    print("decoupling: SRAMs' own decoupling left out", flush=True)

    # Split the nodes into the taps' fixed ones and the free ones
    fixed = np.zeros(count, bool)
    fixed_volts = np.zeros(count)
    for net, deck in decks.items():
        for name, volts in deck.sources:
            fixed[offsets[net] + deck.node(name)] = True
            fixed_volts[offsets[net] + deck.node(name)] = volts
    free = np.flatnonzero(~fixed)
    fixed_nodes = np.flatnonzero(fixed)
    if np.any(fixed[pair_first]) or np.any(fixed[pair_second]):
        raise CheckError("a cell's capacitance sits on a tap's fixed node")
    rail = np.zeros(count)
    sign = np.zeros(count)
    for net in decks:
        part = slice(offsets[net], offsets[net] + len(decks[net].index))
        rail[part] = rails[net]
        sign[part] = 1.0 if net == power_net else -1.0
    conductance_free = conductance[free][:, free].tocsc()
    feed = conductance[free][:, fixed_nodes] @ fixed_volts[fixed_nodes]
    tap_rows = conductance[fixed_nodes]
    tap_sum = sparse.csr_matrix((np.ones(len(fixed_nodes)), ([tap_of_node[node] for node in fixed_nodes],
                                                           np.arange(len(fixed_nodes)))), shape=(len(taps), len(fixed_nodes)))
    tap_sign = np.array([1.0 if tap[0] == power_net else -1.0 for tap in taps])
    print(f"dynamic: {len(free)} free nodes, {len(fixed_nodes)} fixed at the taps, conductance {conductance_free.nnz} "
          f"entries, {len(pair_cap)} cell capacitors between the nets", flush=True)

    def deviation(volts):
        """Drop below the supply on the power net and bounce above ground on the ground net, in V."""
        return sign * (rail - volts)

    # Solve the static case at each instance's average current, and check it against the static solver's
    clock = time.time()
    factor = linalg.splu(conductance_free, permc_spec="MMD_AT_PLUS_A", diag_pivot_thresh=0,
                         options=dict(SymmetricMode=True))
    average = spread @ amps
    volts = fixed_volts.copy()
    volts[free] = factor.solve(average[free] - feed)
    print(f"static: factorized in {time.time() - clock:.1f} s, {factor.L.nnz + factor.U.nnz} entries "
          f"({elapsed(start)})", flush=True)
    del factor
    static = deviation(volts)
    failures = []
    for net in decks:
        part = slice(offsets[net], offsets[net] + len(decks[net].index))
        worst = static[part].max() * 1e3
        pin_worst, log_worst = static_reference[net]
        error = abs(worst - pin_worst) / pin_worst
        verdict = "within" if error <= args.static_tolerance else "not within"
        print(f"static: {net} {worst:.3f} mV at constant currents, the static check {pin_worst:.3f} mV at its pins "
              f"({log_worst:.2f} mV in its log), {100 * error:.2f}% apart, {verdict} "
              f"{100 * args.static_tolerance:g}%", flush=True)
        if error > args.static_tolerance:
            failures.append(f"static cross-check of {net}: {worst:.3f} mV against {pin_worst:.3f} mV")
    if failures:
        for failure in failures:
            print(f"DYN-FAIL {failure}")
        print("dynamic drop: FAIL")
        return 1

    # Factorize the backward Euler matrix once
    clock = time.time()
    capacitance_free = (capacitance[free][:, free] / step).tocsr()
    factor = linalg.splu((conductance_free + capacitance_free).tocsc(), permc_spec="MMD_AT_PLUS_A",
                         diag_pivot_thresh=0, options=dict(SymmetricMode=True))
    print(f"dynamic: {len(free)} x {len(free)} system factorized in {time.time() - clock:.1f} s, "
          f"{factor.L.nnz + factor.U.nnz} entries ({elapsed(start)})", flush=True)

    # Pair each instance's VDD and VSS pins, whose drop and bounce add up in the supply it sees
    both = [name for name in masters if name in pins[power_net] and name in pins[ground_net]]
    both_power = np.array([offsets[power_net] + pins[power_net][name] for name in both], dtype=np.int64)
    both_ground = np.array([offsets[ground_net] + pins[ground_net][name] for name in both], dtype=np.int64)

    # Step through whole cycles until one repeats the one before
    charge_scale = period / step
    tap_current = np.zeros((len(taps), steps))
    previous = None
    cycle = 0
    while True:
        cycle += 1
        clock = time.time()
        worst = np.full(count, -np.inf)
        worst_step = np.zeros(count, dtype=np.int32)
        worst_loss = np.full(len(both), -np.inf)
        worst_loss_step = np.zeros(len(both), dtype=np.int32)
        begin = volts[free].copy()
        for index in range(steps):
            drawn = spread @ (weights[:, [index]].toarray().ravel() * amps * charge_scale)
            volts[free] = factor.solve(capacitance_free @ volts[free] + drawn[free] - feed)
            now = deviation(volts)
            higher = now > worst
            worst[higher] = now[higher]
            worst_step[higher] = index
            loss = now[both_power] + now[both_ground]
            higher = loss > worst_loss
            worst_loss[higher] = loss[higher]
            worst_loss_step[higher] = index
            tap_current[:, index] = tap_sum @ (tap_rows @ volts - drawn[fixed_nodes])
        tap_current *= tap_sign[:, None]
        moved = np.abs(volts[free] - begin).max() * 1e3
        changed = np.abs(worst - previous[0]).max() * 1e3 if previous is not None else math.inf
        print(f"dynamic: cycle {cycle} in {time.time() - clock:.1f} s, worst {worst.max() * 1e3:.3f} mV, the state "
              f"moved {moved:.4f} mV over the cycle, worst drops {changed:.4f} mV from the cycle before", flush=True)
        if cycle >= 2 and moved <= args.repeat_mv and changed <= args.repeat_mv:
            break
        if cycle == args.max_cycles:
            print(f"DYN-FAIL the waveform does not repeat within {args.repeat_mv:g} mV after {cycle} cycles")
            print("dynamic drop: FAIL")
            return 1
        previous = (worst.copy(), worst_step.copy())
        tap_current[:] = 0
    print(f"dynamic: {cycle} cycles, last two differ by {changed:.4f} mV at most ({elapsed(start)})", flush=True)

    # Check the taps' charge against the cells'
    os.makedirs(args.out, exist_ok=True)
    cell_charge = total_amps * period
    tap_charge = tap_current.sum(axis=1) * step
    with open(f"{args.out}/tap_currents.csv", "w") as table:
        table.write("net,x_um,y_um,peak_ma,peak_ns,average_ma,charge_pc,rise_ma_per_ns\n")
        for number, (net, x, y) in enumerate(taps):
            peak = int(np.argmax(tap_current[number]))
            slope = np.max(np.diff(np.append(tap_current[number], tap_current[number, 0]))) / step
            table.write(f"{net},{x:.2f},{y:.2f},{tap_current[number, peak] * 1e3:.3f},{(peak + 1) * step * 1e9:.3f},"
                        f"{tap_charge[number] / period * 1e3:.3f},{tap_charge[number] * 1e12:.3f},"
                        f"{slope * 1e3 * 1e-9:.1f}\n")
            print(f"tap: {net} ({x:.2f}, {y:.2f}) um peak {tap_current[number, peak] * 1e3:.2f} mA at "
                  f"{(peak + 1) * step * 1e9:.3f} ns, average {tap_charge[number] / period * 1e3:.2f} mA, "
                  f"{tap_charge[number] * 1e12:.2f} pC a cycle, rising at {slope * 1e-9 * 1e3:.1f} mA/ns at most")
    for net in decks:
        summed = tap_current[[number for number, tap in enumerate(taps) if tap[0] == net]].sum(axis=0)
        slope = np.max(np.diff(np.append(summed, summed[0]))) / step
        print(f"taps: {net} together peak {summed.max() * 1e3:.1f} mA at {(int(np.argmax(summed)) + 1) * step * 1e9:.3f} "
              f"ns, {summed.max() / summed.mean():.1f} times their average, rising at {slope * 1e-9:.2f} A/ns at most")
    with open(f"{args.out}/tap_waveforms.csv", "w") as table:
        table.write("time_ns," + ",".join(f"{net}_{x:.2f}_{y:.2f}_ma" for net, x, y in taps) + "\n")
        for index in range(steps):
            table.write(f"{(index + 1) * step * 1e9:.4f}," + ",".join(f"{value * 1e3:.4f}" for value in
                                                                      tap_current[:, index]) + "\n")
    for net in decks:
        given = sum(tap_charge[number] for number, tap in enumerate(taps) if tap[0] == net)
        error = abs(given - cell_charge) / cell_charge
        print(f"charge: {net} taps give {given * 1e12:.3f} pC a cycle, the cells draw {cell_charge * 1e12:.3f} pC, "
              f"{100 * error:.3f}% apart", flush=True)
        if error > args.charge_tolerance:
            failures.append(f"{net} taps' charge {given * 1e12:.3f} pC is not within "
                            f"{100 * args.charge_tolerance:g}% of the cells' {cell_charge * 1e12:.3f} pC")

    # Report the worst pins of each level and group
    def report(label, names, net):
        deck = decks[net]
        best = None
        for name in names:
            node = pins[net].get(name)
            if node is None:
                continue
            value = worst[offsets[net] + node]
            if best is None or value > best[0]:
                best = (value, name, node)
        if best is None:
            raise CheckError(f"no pin of {label} on {net}")
        value, name, node = best
        global_node = offsets[net] + node
        xs, ys = deck.places
        print(f"worst: {net} {label}: {value * 1e3:.3f} mV ({static[global_node] * 1e3:.3f} mV static) at "
              f"({xs[node]:.2f}, {ys[node]:.2f}) um, {name}, {(worst_step[global_node] + 1) * step * 1e9:.3f} ns "
              f"into the cycle", flush=True)
        return value

    # Report the worst loss of supply that a cell sees, VDD drop and VSS bounce at the same instant
    static_loss = static[both_power] + static[both_ground]
    loss_rows = {name: row for row, name in enumerate(both)}

    def report_loss(label, names):
        chosen = [loss_rows[name] for name in names if name in loss_rows]
        if not chosen:
            raise CheckError(f"no instance of {label} on both grids")
        row = max(chosen, key=lambda number: worst_loss[number])
        node = both_power[row] - offsets[power_net]
        xs, ys = decks[power_net].places
        print(f"worst: supply loss {label}: {worst_loss[row] * 1e3:.3f} mV ({static_loss[row] * 1e3:.3f} mV static) "
              f"at ({xs[node]:.2f}, {ys[node]:.2f}) um, {both[row]}, {(worst_loss_step[row] + 1) * step * 1e9:.3f} ns "
              f"into the cycle", flush=True)
        return worst_loss[row]

    all_names = list(masters)
    results = {}
    for net in decks:
        top = [name for name in all_names if "/" not in name]
        lanes = [name for name in all_names if "/" in name]
        results[net] = max(report("top", top, net), report("partitions", lanes, net))
        for label, pattern in GROUPS:
            members = [name for name in all_names if pattern.match(name)]
            report(f"{label} ({len(members)})", members, net)
    loss = max(report_loss("top", [name for name in all_names if "/" not in name]),
               report_loss("partitions", [name for name in all_names if "/" in name]))
    for label, pattern in GROUPS:
        report_loss(f"{label}", [name for name in all_names if pattern.match(name)])
    with open(f"{args.out}/supply_loss.worst.csv", "w") as table:
        table.write("instance,worst_mv,static_mv,time_ns\n")
        for row, name in enumerate(both):
            table.write(f"{name},{worst_loss[row] * 1e3:.4f},{static_loss[row] * 1e3:.4f},"
                        f"{(worst_loss_step[row] + 1) * step * 1e9:.3f}\n")

    # Write each pin's worst drop for the map
    for net in decks:
        deck = decks[net]
        xs, ys = deck.places
        with open(f"{args.out}/{net}.worst.csv", "w") as table:
            table.write("instance,x_um,y_um,worst_mv,static_mv,time_ns\n")
            for name, node in pins[net].items():
                global_node = offsets[net] + node
                table.write(f"{name},{xs[node]:.3f},{ys[node]:.3f},{worst[global_node] * 1e3:.4f},"
                            f"{static[global_node] * 1e3:.4f},{(worst_step[global_node] + 1) * step * 1e9:.3f}\n")

    for net, value in results.items():
        if value * 1e3 > args.limit_mv:
            failures.append(f"{net} {value * 1e3:.2f} mV is over {args.limit_mv:g} mV")
    if loss * 1e3 > args.limit_mv:
        failures.append(f"a cell's supply loss of {loss * 1e3:.2f} mV is over {args.limit_mv:g} mV")
    for failure in failures:
        print(f"DYN-FAIL {failure}")
    print(f"dynamic: took {elapsed(start)}")
    print(f"dynamic drop at {args.load}: " +
          ", ".join(f"{net} {value * 1e3:.2f} mV" for net, value in results.items()) +
          f", a cell's supply {loss * 1e3:.2f} mV, limit {args.limit_mv:g} mV each: "
          f"{'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
