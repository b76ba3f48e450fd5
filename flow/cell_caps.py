"""Capacitance between VDD and VSS of the cells in the layouts, and of the grid's layers."""

import argparse
import math
import re
import subprocess
import sys
from pathlib import Path

SUPPLY_VOLTS = 1.2
FREQUENCIES = (1e6, 1e8)
FLATNESS = 0.01
LEAKAGE_LIMIT_A = 1e-6
LEAST_CAP_FF = 0.1


class CapError(Exception):
    pass


def read_subcircuits(path):
    """Pins and device lines of every subcircuit of the cell netlist."""
    cells, current = {}, None
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            words = line.split()
            if not words or words[0].startswith("*"):
                continue
            keyword = words[0].lower()
            if keyword == ".subckt":
                current = words[1]
                cells[current] = {"pins": words[2:], "devices": 0}
            elif keyword == ".ends":
                current = None
            elif current is not None and words[0][0] in "XxMmDdCcRr":
                cells[current]["devices"] += 1
            elif current is not None and not words[0].startswith("+"):
                raise CapError(f"{path}:{number}: unparsed line in {current}")
    return cells


def read_liberty(path):
    """Area and pin directions of every cell of a Liberty file."""
    cells, cell, pin, depth = {}, None, None, 0
    cell_depth = pin_depth = None
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            found = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)
            if found and cell is None:
                cell = found.group(1)
                cells[cell] = {"area": None, "pins": {}}
                cell_depth = depth
            elif cell is not None:
                found = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text)
                if found and pin is None:
                    pin = found.group(1)
                    pin_depth = depth
                found = re.match(r'area\s*:\s*([0-9.eE+-]+)\s*;', text)
                if found and pin is None:
                    cells[cell]["area"] = float(found.group(1))
                found = re.match(r'direction\s*:\s*"?(\w+)"?\s*;', text)
                if found and pin is not None:
                    cells[cell]["pins"][pin] = found.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    for name, cell in cells.items():
        if cell["area"] is None:
            raise CapError(f"{path}: cell {name} has no area")
    return cells


def read_masters(path):
    """Masters of the components of a DEF."""
    masters, inside = set(), False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return masters
            elif inside and words[0] == "-":
                masters.add(words[2])
    raise CapError(f"{path}: no COMPONENTS section")


def write_deck(path, cell, states, args):
    """A deck that holds the cell once per state, each on its own supply, with inputs tied."""
    lines = [f"{cell} between VDD and VSS with its inputs tied",
             f".lib {args.models} {args.model_corner}",
             f".include {args.diodes}",
             f".include {args.netlist}",
             f".temp {args.temperature}"]
    for state, connections in states.items():
        lines.append(f"v{state} vdd_{state} 0 dc {SUPPLY_VOLTS} ac 1")
        lines.append(f"x{state} {' '.join(connections)} {cell}")
    names = list(states)
    lines += [".control",
              f"pre_osdi {args.osdi}",
              "op"]
    lines += [f"echo \"dc {state} $&i(v{state})\"" for state in names]
    lines += [f"ac dec 5 {FREQUENCIES[0]:g} {FREQUENCIES[1]:g}"]
    lines += [f"let c_{state} = -imag(i(v{state})) / (2 * pi * frequency) * 1e15" for state in names]
    lines += ["set wr_singlescale",
              f"wrdata {path.with_suffix('.ac')} {' '.join('c_' + state for state in names)}",
              ".endc",
              ".end"]
    path.write_text("\n".join(lines) + "\n")


def simulate(cell, pins, directions, args):
    """Capacitance in fF of one cell, the mean over its tied input states."""
    inputs = [pin for pin in pins if directions.get(pin) == "input"]
    supplies = {"VDD", "VSS"}
    if not supplies <= set(pins):
        raise CapError(f"{cell} has no VDD and VSS pins in the netlist")
    unknown = [pin for pin in pins if pin not in supplies and pin not in directions]
    if unknown:
        raise CapError(f"{cell}: pins {unknown} are not in the Liberty view")
    states = {"low": "0", "high": None} if inputs else {"absent": None}
    decks = {}
    for state, level in states.items():
        connections = []
        for pin in pins:
            if pin == "VDD":
                connections.append(f"vdd_{state}")
            elif pin == "VSS":
                connections.append("0")
            elif pin in inputs:
                connections.append(level or f"vdd_{state}")
            else:
                connections.append(f"{cell}_{state}_{pin}")
        decks[state] = connections
    deck = args.work / f"{cell}.cir"
    write_deck(deck, cell, decks, args)
    log = deck.with_suffix(".log")
    result = subprocess.run([args.ngspice, "-b", str(deck)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=120)
    log.write_text(result.stdout)
    if result.returncode != 0 or re.search(r"^\s*Error|fatal", result.stdout, re.MULTILINE | re.IGNORECASE):
        raise CapError(f"the simulator stopped on {cell}, see {log}")

    # Check that each state settled with leakage alone
    for state in decks:
        found = re.search(rf"^dc {state} (\S+)$", result.stdout, re.MULTILINE)
        if not found:
            raise CapError(f"{cell}: no supply current of state {state} in {log}")
        current = abs(float(found.group(1)))
        if current > LEAKAGE_LIMIT_A:
            raise CapError(f"{cell}: {current * 1e6:.2f} uA from the supply with inputs {state}, not a settled state")

    # Read the capacitance at every frequency and check that it is flat
    table = deck.with_suffix(".ac")
    if not table.exists():
        raise CapError(f"{cell}: no AC table, see {log}")
    rows = []
    for number, line in enumerate(table.read_text().splitlines(), start=1):
        fields = line.split()
        if not fields or not re.match(r"^[0-9.eE+-]+$", fields[0]):
            if number == 1:
                continue
            raise CapError(f"{table}:{number}: unparsed line")
        # The AC plot keeps each vector complex, so every value comes with a zero imaginary part.
        if len(fields) != 1 + 2 * len(decks):
            raise CapError(f"{table}:{number}: {len(fields)} columns")
        values = [float(field) for field in fields]
        if any(values[2::2]):
            raise CapError(f"{table}:{number}: capacitance with an imaginary part")
        rows.append(values[0:1] + values[1::2])
    if len(rows) < 3:
        raise CapError(f"{table}: {len(rows)} frequencies")
    means = []
    for column, state in enumerate(decks, start=1):
        values = [row[column] for row in rows]
        if not all(math.isfinite(value) for value in values) or min(values) <= LEAST_CAP_FF:
            raise CapError(f"{cell}: capacitance {min(values):.4f} fF with inputs {state}, no device between "
                           f"VDD and VSS")
        if max(values) / min(values) - 1 > FLATNESS:
            raise CapError(f"{cell}: capacitance from {min(values):.3f} to {max(values):.3f} fF over "
                           f"{FREQUENCIES[0]:g} to {FREQUENCIES[1]:g} Hz, not flat")
        means.append(sum(values) / len(values))
    print(f"caps: {cell}: " + ", ".join(f"{value:.3f} fF with inputs {state}" for state, value in
                                        zip(decks, means)), flush=True)
    return sum(means) / len(means), dict(zip(decks, means))


def layer_caps(path):
    """Area and edge capacitance of every routing layer of a technology LEF, in fF."""
    rows, layer, kind = [], None, None
    values = {}
    with open(path) as lines:
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer, kind, values = words[1], None, {}
            elif layer is not None and words[:2] == ["END", layer]:
                if kind == "ROUTING":
                    if "area" not in values or "edge" not in values:
                        raise CapError(f"{path}: routing layer {layer} lacks CPERSQDIST or EDGECAPACITANCE")
                    rows.append((layer, values["area"], values["edge"]))
                layer = None
            elif layer is not None and words[0] == "TYPE":
                kind = words[1]
            elif layer is not None and words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
                values["area"] = float(words[2]) * 1e3
            elif layer is not None and words[0] == "EDGECAPACITANCE":
                values["edge"] = float(words[1]) * 1e3
    if not rows:
        raise CapError(f"{path}: no routing layers")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="the kit's cell netlist")
    parser.add_argument("--liberty", type=Path, required=True, help="the cells' typical Liberty view")
    parser.add_argument("--models", required=True, help="the kit's MOS corner library")
    parser.add_argument("--model-corner", default="mos_tt")
    parser.add_argument("--diodes", required=True, help="the kit's diode models")
    parser.add_argument("--osdi", required=True, help="compact model the MOS library calls")
    parser.add_argument("--temperature", type=float, default=25.0)
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="a level's layout")
    parser.add_argument("--characterize", nargs="+", required=True, help="cells simulated besides the decaps")
    parser.add_argument("--macro", action="append", default=[], help="a macro whose own decoupling is left out")
    parser.add_argument("--partition", action="append", default=[], help="a partition master, listed by its cells")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--work", type=Path, required=True, help="folder of the decks and logs")
    parser.add_argument("--cell-caps", required=True)
    parser.add_argument("--layer-caps", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    subcircuits = read_subcircuits(args.netlist)
    liberty = read_liberty(args.liberty)
    masters = set()
    for path in args.defs:
        masters |= read_masters(path)
    masters -= set(args.partition)
    summary = []

    # Simulate the decaps and the chosen cells
    decaps = sorted(name for name in subcircuits if name.startswith("sg13g2_decap_"))
    if not decaps:
        raise CapError(f"{args.netlist}: no decap cells")
    simulated, states = {}, {}
    for cell in decaps + args.characterize:
        if cell not in subcircuits or cell not in liberty:
            raise CapError(f"{cell} is not in both the netlist and the Liberty view")
        directions = liberty[cell]["pins"]
        simulated[cell], states[cell] = simulate(cell, subcircuits[cell]["pins"], directions, args)
        area = liberty[cell]["area"]
        summary.append(f"{cell}: {simulated[cell]:.3f} fF, " +
                       ", ".join(f"{value:.3f} fF with inputs {state}" for state, value in states[cell].items()) +
                       f", area {area:.2f} um2, {simulated[cell] / area:.4f} fF/um2")

    # Scale the rest by area, from the characterized cells
    area = sum(liberty[cell]["area"] for cell in args.characterize)
    per_area = sum(simulated[cell] for cell in args.characterize) / area
    ratios = [simulated[cell] / liberty[cell]["area"] for cell in args.characterize]
    summary.append(f"rule: {per_area:.4f} fF/um2 of cell area, the characterized cells' capacitance over their "
                   f"area, each from {min(ratios):.4f} to {max(ratios):.4f} fF/um2")
    rule = f"scaled from area at {per_area:.4f} fF/um2"

    rows, sources = [], {}
    for master in sorted(masters | set(decaps)):
        if master in simulated:
            row = (master, simulated[master], "simulated")
        elif master in args.macro:
            row = (master, 0.0, "left out")
        elif master in subcircuits and subcircuits[master]["devices"] == 0:
            row = (master, 0.0, "no devices")
        elif master in liberty and master in subcircuits:
            row = (master, per_area * liberty[master]["area"], rule)
        else:
            raise CapError(f"{master} is in the layouts but not in the netlist and Liberty view")
        rows.append(row)
        sources[row[2]] = sources.get(row[2], 0) + 1
    with open(args.cell_caps, "w") as out:
        out.write("master,cap_ff,source\n")
        for master, cap, source in rows:
            out.write(f"{master},{cap:.4f},{source}\n")
    summary.append(f"{len(rows)} masters, " + ", ".join(f"{n} {s}" for s, n in sorted(sources.items())) +
                   f"; the decaps are listed though no layout places one")

    # Layer capacitance from the technology LEF
    layers = layer_caps(args.tech_lef)
    with open(args.layer_caps, "w") as out:
        out.write("layer,cap_ff_per_um2,cap_ff_per_um_edge\n")
        for layer, per_area_ff, edge_ff in layers:
            out.write(f"{layer},{per_area_ff:.5f},{edge_ff:.5f}\n")
            summary.append(f"layer {layer}: {per_area_ff:.5f} fF/um2, {edge_ff:.5f} fF/um of edge")

    with open(args.summary, "w") as out:
        out.write("\n".join(summary) + "\n")
    for line in summary:
        print(f"caps: {line}")


if __name__ == "__main__":
    try:
        main()
    except (CapError, OSError, subprocess.TimeoutExpired) as error:
        print(f"CAPS-FAIL {error}")
        sys.exit(1)
