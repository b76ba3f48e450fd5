#!/usr/bin/env python3
"""Spare cell faults in a copy of a routed DEF."""
import argparse
import re
import sys

from check_spares import Library, unescape


class Statements:
    """One section of a DEF as a list of statements, each kept as written until changed."""

    def __init__(self, text, name):
        found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.S | re.M)
        if not found:
            sys.exit(f"spare faults: no {name} section")
        self.name = name
        self.span = found.span()
        self.items = [item for item in found.group(2).split(";") if item.strip()]

    def text(self):
        body = "".join(f"{item};" for item in self.items).lstrip("\n")
        return f"{self.name} {len(self.items)} ;\n{body}\nEND {self.name}"

    def find(self, name):
        for index, item in enumerate(self.items):
            found = re.match(r"\s*-\s+(\S+)", item)
            if found and unescape(found.group(1)) == name:
                return index
        return None


def component_name(item):
    return unescape(re.match(r"\s*-\s+(\S+)", item).group(1))


def split_net(item):
    """Name, connections and the rest of one net statement."""
    found = re.match(r"(\s*-\s+)(\S+)([^+]*)(.*)$", item, re.S)
    terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(3))
    return found.group(1), found.group(2), terms, found.group(4)


def join_net(lead, name, terms, rest):
    connections = " ".join(f"( {inst} {pin} )" for inst, pin in terms)
    return f"{lead}{name} {connections}" + (f" {rest.lstrip()}" if rest.strip() else " ")


def take_term(nets, inst, pin):
    """Take a connection off its net, and give the net and the connection as written."""
    for index, item in enumerate(nets.items):
        lead, name, terms, rest = split_net(item)
        for term in terms:
            if unescape(term[0]) == inst and unescape(term[1]) == pin:
                terms.remove(term)
                nets.items[index] = join_net(lead, name, terms, rest)
                return unescape(name), term
    sys.exit(f"spare faults: {inst}/{pin} is on no net")


def add_term(nets, net, term):
    index = nets.find(net)
    lead, name, terms, rest = split_net(nets.items[index])
    nets.items[index] = join_net(lead, name, terms + [term], rest)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with spare cells")
    parser.add_argument("--out", required=True, help="DEF to write")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the pin directions")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--open-input", metavar="INSTANCE/PIN", help="take a spare input off its tie net")
    fault.add_argument("--open-used", metavar="INSTANCE/PIN",
                       help="take an input of a spare that the change list uses off its net")
    fault.add_argument("--load-output", metavar="INSTANCE/PIN",
                       help="move an input of the design onto a spare output")
    fault.add_argument("--remove-group", metavar="NN", help="remove a group's cells and tie nets")
    fault.add_argument("--overload", metavar="NET", help="move loads of its group's other tie nets onto a tie net")
    parser.add_argument("--loads", type=int, default=9, help="loads of the overloaded tie net")
    parser.add_argument("--used", help="change list of the ECO, for --open-used")
    args = parser.parse_args()

    print(f"spare faults: reading {args.def_path}", flush=True)
    text = open(args.def_path).read()
    components = Statements(text, "COMPONENTS")
    nets = Statements(text, "NETS")

    # Open one input
    if args.open_input:
        inst, pin = args.open_input.split("/")
        net, _ = take_term(nets, inst, pin)
        print(f"spare faults: {inst}/{pin} taken off {net}")

    # Open one input of a used spare, which must be listed as used and be off the tie nets
    if args.open_used:
        if not args.used:
            sys.exit("spare faults: --open-used needs the change list")
        inst, pin = args.open_used.split("/")
        listed = [line.split() for line in open(args.used) if line.startswith("used ")]
        if inst not in [words[1] for words in listed]:
            sys.exit(f"spare faults: {args.used} does not list {inst} as used")
        net, _ = take_term(nets, inst, pin)
        if re.fullmatch(r"spare_g\d+_low\d+", net):
            sys.exit(f"spare faults: {inst}/{pin} is on the tie net {net}, not on a net of the change")
        print(f"spare faults: {inst}/{pin} of a used spare taken off {net}")

    # Give a spare output a load of the design, from a net that keeps another load
    if args.load_output:
        if not args.lef:
            sys.exit("spare faults: --load-output needs the cell LEF")
        library = Library(args.lef)
        masters = {}
        for item in components.items:
            masters[component_name(item)] = item.split()[2]
        inst, pin = args.load_output.split("/")
        load = None
        for item in nets.items:
            _, name, terms, _ = split_net(item)
            names = [unescape(term[0]) for term in terms]
            if name.startswith("spare_") or any(term == "PIN" or term.startswith("spare_") for term in names):
                continue
            inputs = [term for term in terms if masters.get(unescape(term[0])) in library.macros
                      and unescape(term[1]) in library.pins(masters[unescape(term[0])], "INPUT")]
            if len(inputs) >= 2:
                load = inputs[-1]
                break
        if load is None:
            sys.exit("spare faults: found no input of the design to move")
        source, _ = take_term(nets, unescape(load[0]), unescape(load[1]))
        target = next((unescape(name) for _, name, terms, _ in map(split_net, nets.items)
                       if (inst, pin) in [(unescape(term[0]), unescape(term[1])) for term in terms]), None)
        if target is None:
            target = f"{inst}_{pin}_load"
            nets.items.append(f"\n    - {target} ( {inst} {pin} ) + USE SIGNAL ")
        add_term(nets, target, load)
        print(f"spare faults: {unescape(load[0])}/{unescape(load[1])} moved from {source} to {target}, "
              f"driven by {inst}/{pin}")

    # Remove a group and every connection of its cells
    if args.remove_group:
        prefix = f"spare_g{args.remove_group}_"
        removed = {component_name(item) for item in components.items if component_name(item).startswith(prefix)}
        components.items = [item for item in components.items if component_name(item) not in removed]
        kept = []
        dropped = 0
        for item in nets.items:
            lead, name, terms, rest = split_net(item)
            left = [term for term in terms if unescape(term[0]) not in removed]
            if not left:
                dropped += 1
                continue
            kept.append(item if len(left) == len(terms) else join_net(lead, name, left, rest))
        nets.items = kept
        print(f"spare faults: {len(removed)} cells of g{args.remove_group} removed, with {dropped} nets")

    # Move loads onto one tie net until it has too many
    if args.overload:
        found = re.fullmatch(r"(spare_g\d{2}_low)(\d+)", args.overload)
        if not found:
            sys.exit(f"spare faults: {args.overload} is not a tie net")
        _, _, terms, _ = split_net(nets.items[nets.find(args.overload)])
        have = len(terms) - 1
        others = [f"{found.group(1)}{index}" for index in range(10) if f"{found.group(1)}{index}" != args.overload
                  and nets.find(f"{found.group(1)}{index}") is not None]
        for other in others:
            while have < args.loads:
                _, _, other_terms, _ = split_net(nets.items[nets.find(other)])
                tielo = found.group(1).replace("_low", "_tielo")
                loads = [term for term in other_terms if not unescape(term[0]).startswith(tielo)]
                if not loads:
                    break
                take_term(nets, unescape(loads[-1][0]), unescape(loads[-1][1]))
                add_term(nets, args.overload, loads[-1])
                print(f"spare faults: {unescape(loads[-1][0])}/{unescape(loads[-1][1])} moved from {other} "
                      f"to {args.overload}")
                have += 1
        if have < args.loads:
            sys.exit(f"spare faults: {args.overload} reaches only {have} loads")

    # Write the copy with the changed sections
    (first, _), (second, end) = components.span, nets.span
    if second < first:
        sys.exit("spare faults: NETS comes before COMPONENTS")
    middle = text[components.span[1]:second]
    with open(args.out, "w") as handle:
        handle.write(text[:first] + components.text() + middle + nets.text() + text[end:])
    print(f"spare faults: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
