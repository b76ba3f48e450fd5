#!/usr/bin/env python3
"""Scan chain trace of the final netlists."""
import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S")
DIRECTIONS = {"input", "output", "inout"}
DECLARATIONS = DIRECTIONS | {"wire", "tri", "supply0", "supply1", "reg"}

# Cell roles of the kit
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
# Spare registers of ECO 2 and the tie-low nets that hold their inputs
SPARE_REGISTER = re.compile(r"(^|/)spare_g\d\d_reg\d+$")
SPARE_TIE = re.compile(r"spare_g\d\d_low\d+")
LATCH = re.compile(r"^sg13g2_dl[hl]")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
MACRO = re.compile(r"^RM_")
OUTPUTS = {"Q": 0, "Q_N": 1}

# Observed pin groups of an SRAM macro, in the order of the observation register's bits
OBSERVED_GROUPS = (
    ("A_DIN[15:0]", "^{macro}.A_DIN[15:0]"),
    ("A_DIN[31:16]", "^{macro}.A_DIN[31:16]"),
    ("A_ADDR", "^{macro}.A_ADDR"),
    ("A_MEN ^ A_WEN ^ A_REN", "{macro}.A_MEN ^ {macro}.A_WEN ^ {macro}.A_REN"),
)
OBSERVE_NAME = re.compile(r"^(.*)\.observe(?:_reg)?\[(\d+)\]")
READ_PENDING_NAME = re.compile(r"^(.*)\.read_pending(?:_reg)?(?:\$.*)?$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, kind, name, connections):
        self.kind = kind
        self.name = name
        self.connections = connections


def constant_bits(token):
    found = re.match(r"(\d+)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", token)
    width = int(found.group(1))
    base = found.group(2).lower()
    digits = found.group(3).replace("_", "").lower()
    if base == "d":
        text = format(int(digits), "b")
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        text = ""
        for digit in digits:
            if digit in "xz?":
                text += digit.replace("?", "z") * size
            else:
                text += format(int(digit, 16), f"0{size}b")
    text = text[-width:].rjust(width, text[0] if text[0] in "xz" else "0")
    return [f"1'b{bit}" for bit in text]


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def optional_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        token = self.take()
        if token == "{":
            if self.tokens[self.position].isdigit() and self.tokens[self.position + 1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits(f"32'd{token}")
        if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
            raise NetlistError(f"{self.path}: unexpected '{token}' in a connection of {module.name}")
        if self.peek() != "[":
            return module.bits(token)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{token}[{high}]"]


def read_netlist(path, modules):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"`[^\n]*", " ", text)
    reader = Reader(TOKEN.findall(text), path)
    found = 0
    while reader.peek() is not None:
        reader.take("module")
        module = Module(reader.take().lstrip("\\"))
        if reader.peek() == "(":
            reader.skip_to(")")
        reader.take(";")
        while reader.peek() != "endmodule":
            read_statement(reader, module)
        reader.take("endmodule")
        modules[module.name] = module
        found += 1
    if not found:
        raise NetlistError(f"{path}: no module")


def read_statement(reader, module):
    word = reader.take()
    if word in DECLARATIONS:
        if reader.peek() in {"wire", "reg", "logic"}:
            reader.take()
        bus = reader.optional_range()
        while True:
            name = reader.take()
            if bus is not None:
                module.ranges[name] = bus
            if word in DIRECTIONS:
                module.ports[name] = word
            if reader.peek() == ",":
                reader.take(",")
                continue
            reader.take(";")
            return
    if word == "assign":
        left = reader.expression(module)
        reader.take("=")
        right = reader.expression(module)
        reader.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{reader.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
        for target, source in zip(left, right):
            module.aliases[target] = source
        return
    kind = word.lstrip("\\")
    if reader.peek() == "#":
        raise NetlistError(f"{reader.path}: parameters on instance of {kind} in {module.name}")
    name = reader.take().lstrip("\\")
    reader.take("(")
    connections = {}
    while reader.peek() != ")":
        reader.take(".")
        pin = reader.take()
        reader.take("(")
        connections[pin] = [] if reader.peek() == ")" else reader.expression(module)
        reader.take(")")
        if reader.peek() == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")
    module.instances.append(Instance(kind, name, connections))


class Level:
    """Connectivity of one module, by bit."""

    def __init__(self, module, modules):
        self.module = module
        self.loads = collections.defaultdict(list)
        self.drivers = {}

        def root(net):
            while net in module.aliases:
                net = module.aliases[net]
            return net

        self.root = root
        for instance in module.instances:
            for pin, bits in instance.connections.items():
                if instance.kind in modules:
                    child = modules[instance.kind]
                    pins = child.bits(pin)
                    if len(pins) != len(bits):
                        raise NetlistError(f"{module.name}: {instance.name}.{pin} has {len(bits)} bits, "
                                           f"its port {len(pins)}")
                    direction = child.ports.get(pin)
                    for pin_bit, net in zip(pins, bits):
                        if direction == "output":
                            self.drivers[root(net)] = (instance, pin_bit)
                        else:
                            self.loads[root(net)].append((instance, pin_bit))
                    continue
                pins = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for pin_bit, net in zip(pins, bits):
                    if is_output(instance.kind, pin):
                        self.drivers[root(net)] = (instance, pin_bit)
                    else:
                        self.loads[root(net)].append((instance, pin_bit))


def is_output(kind, pin):
    if SCAN_FLOP.match(kind) or PLAIN_FLOP.match(kind) or LATCH.match(kind):
        return pin in OUTPUTS
    if BUFFER.match(kind):
        return pin == "X"
    if INVERTER.match(kind):
        return pin == "Y"
    return pin in {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "A_BIST_DOUT"}


class Tracer:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.levels = {name: Level(module, modules) for name, module in modules.items()}
        self.pins = {}
        self.errors = []

    def pin_nets(self, instance):
        """Nets on the pins of a partition copy, by pin bit."""
        if id(instance) not in self.pins:
            child = self.modules[instance.kind]
            nets = {}
            for name, bits in instance.connections.items():
                nets.update(zip(child.bits(name), bits))
            self.pins[id(instance)] = nets
        return self.pins[id(instance)]

    def sinks(self, level, net, inverted):
        """Scan inputs that a net reaches through buffers and inverters."""
        found = []
        queue = [(level.root(net), inverted)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.match(r"scan_out(\[\d+\])?$", net) and level.module.ports.get(net.split("[")[0]) == "output":
                found.append(("port", net, inverted))
            for instance, pin in level.loads.get(net, []):
                kind = instance.kind
                if kind in self.modules:
                    if re.match(r"scan_in(\[\d+\])?$", pin):
                        found.append(("child", (instance, pin), inverted))
                elif SCAN_FLOP.match(kind) and pin == "SCD":
                    found.append(("flop", instance, inverted))
                elif LATCH.match(kind) and pin == "D":
                    found.append(("latch", instance, inverted))
                elif BUFFER.match(kind) and pin == "A" and instance.connections.get("X"):
                    queue.append((level.root(instance.connections["X"][0]), inverted))
                elif INVERTER.match(kind) and pin == "A" and instance.connections.get("Y"):
                    queue.append((level.root(instance.connections["Y"][0]), not inverted))
        return found

    def outputs(self, level, instance, inverted):
        sinks = []
        for pin, flip in OUTPUTS.items():
            bits = instance.connections.get(pin, [])
            if bits and not bits[0].startswith("1'b"):
                sinks += self.sinks(level, bits[0], inverted ^ bool(flip))
        return sinks

    def trace(self, chain):
        """Follow one chain from the top's scan_in port to a scan_out port."""
        elements = []
        visited = set()
        stack = []
        level = self.levels[self.top]
        path = ""
        start = f"scan_in[{chain}]"
        label = f"chain {chain}"
        sinks = self.sinks(level, start, False)
        where = start
        while True:
            if not sinks:
                self.errors.append(f"{label} broken: {where} drives no scan input")
                return None
            if len(sinks) > 1:
                names = ", ".join(describe(path, sink) for sink in sinks[:4])
                self.errors.append(f"{label} forks at {where}: it drives {len(sinks)} scan inputs ({names})")
                return None
            kind, target, inverted = sinks[0]
            if kind == "port":
                if not stack:
                    if target != f"scan_out[{chain}]":
                        self.errors.append(f"{label} from {start} ends at {target}")
                        return None
                    return elements, inverted
                parent_level, parent_path, instance = stack.pop()
                net = self.pin_nets(instance)[target]
                level, path = parent_level, parent_path
                where = f"{instance.name}.{target}"
                sinks = self.sinks(level, net, inverted)
                continue
            if kind == "child":
                instance, pin = target
                stack.append((level, path, instance))
                level = self.levels[instance.kind]
                path = f"{path}{instance.name}/"
                where = f"{path}{pin}"
                sinks = self.sinks(level, pin, inverted)
                continue
            name = f"{path}{target.name}"
            if name in visited:
                self.errors.append(f"{label} loops at {name}")
                return None
            visited.add(name)
            elements.append((name, target.kind, kind, inverted))
            where = name
            sinks = self.outputs(level, target, inverted)


def describe(path, sink):
    kind, target, _ = sink
    if kind == "port":
        return f"port {target}"
    if kind == "child":
        return f"{path}{target[0].name}.{target[1]}"
    return f"{path}{target.name}"


def all_flops(modules, name, path=""):
    for instance in modules[name].instances:
        if instance.kind in modules:
            yield from all_flops(modules, instance.kind, f"{path}{instance.name}/")
        elif SCAN_FLOP.match(instance.kind) or PLAIN_FLOP.match(instance.kind):
            yield f"{path}{instance.name}", instance


def synchronizer_stages(modules, tracer, name, path=""):
    """Flops of synchronizers, with whether each is a first stage."""
    level = tracer.levels[name]
    for instance in modules[name].instances:
        if instance.kind in modules:
            yield from synchronizer_stages(modules, tracer, instance.kind, f"{path}{instance.name}/")
            continue
        if not (SCAN_FLOP.match(instance.kind) or PLAIN_FLOP.match(instance.kind)):
            continue
        prefix = instance.name.rsplit(".", 1)[0] if "." in instance.name else ""
        if "sync" not in prefix.lower():
            continue
        net = level.root(instance.connections["D"][0])
        while net in level.drivers and (BUFFER.match(level.drivers[net][0].kind)
                                        or INVERTER.match(level.drivers[net][0].kind)):
            driver = level.drivers[net][0]
            net = level.root(driver.connections["A"][0])
        driver = level.drivers.get(net, (None, None))[0]
        first = not (driver is not None and driver.name.startswith(prefix + ".")
                     and (SCAN_FLOP.match(driver.kind) or PLAIN_FLOP.match(driver.kind)))
        yield f"{path}{instance.name}", first


def macro_paths(modules, name, path=""):
    for instance in modules[name].instances:
        if instance.kind in modules:
            yield from macro_paths(modules, instance.kind, f"{path}{instance.name}/")
        elif MACRO.match(instance.kind):
            yield f"{path}{instance.name}"


def hierarchical(bench_instance, path):
    """A netlist path as a hierarchical reference, escaping flat names that hold dots or brackets."""
    parts = path.split("/")
    text = bench_instance
    for part in parts:
        text += "." + (part if re.fullmatch(r"[A-Za-z_][\w$]*", part) else f"\\{part} ")
    return text


def string_literal(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def write_header(path, chains, names, observed, pending, bench_instance):
    lines = [
        "// Scan chains of the final netlists, written by scripts/scan_chains.py",
        "",
        f"localparam int SCAN_CHAINS = {len(chains)};",
        f"localparam int SCAN_LONGEST = {max(length for length, _ in chains)};",
        "localparam int SCAN_LENGTH [SCAN_CHAINS] = '{" + ", ".join(str(length) for length, _ in chains) + "};",
        "localparam bit SCAN_INVERTS [SCAN_CHAINS] = '{" + ", ".join(str(int(inv)) for _, inv in chains) + "};",
        "",
        f"localparam int OBSERVE_COUNT = {len(observed)};",
    ]
    size = max(len(observed), 1)
    lines.append(f"localparam int OBSERVE_SLOTS = {size};")
    entries = observed or [(0, 0, 0, 0, "", "")]
    for title, column in (("OBSERVE_CHAIN", 0), ("OBSERVE_POSITION", 1), ("OBSERVE_LOAD_INVERTS", 2)):
        kind = "bit" if column == 2 else "int"
        values = ", ".join(str(int(entry[column])) for entry in entries)
        lines.append(f"localparam {kind} {title} [{size}] = '{{{values}}};")
    lines.append(f"localparam string OBSERVE_NAME [{size}] = '{{"
                 + ", ".join(f'"{entry[4]}"' for entry in entries) + "};")
    lines.append(f"localparam string OBSERVE_PINS [{size}] = '{{"
                 + ", ".join(f'"{OBSERVED_GROUPS[entry[3]][0]}"' for entry in entries) + "};")
    lines += ["", "function automatic logic observe_parity(int index);", "  case (index)"]
    for index, (_, _, _, bit, _, macro) in enumerate(observed):
        reference = hierarchical(bench_instance, macro)
        lines.append(f"    {index}: return {OBSERVED_GROUPS[bit][1].format(macro=reference)};")
    lines += ["    default: return 1'bx;", "  endcase", "endfunction", ""]
    lines += ["function automatic logic observe_clock(int index);", "  case (index)"]
    for index, (_, _, _, _, name, _) in enumerate(observed):
        lines.append(f"    {index}: return {hierarchical(bench_instance, name)}.CLK;")
    lines += ["    default: return 1'bx;", "  endcase", "endfunction", ""]

    # read_pending flop of each SRAM wrapper
    lines.append(f"localparam int READ_PENDING_COUNT = {len(pending)};")
    size = max(len(pending), 1)
    lines.append(f"localparam int READ_PENDING_SLOTS = {size};")
    lines.append(f"localparam string READ_PENDING_NAME [{size}] = '{{"
                 + ", ".join(string_literal(name) for name in pending or [""]) + "};")
    lines += ["", "function automatic logic read_pending(int index);", "  case (index)"]
    for index, name in enumerate(pending):
        lines.append(f"    {index}: return {hierarchical(bench_instance, name)}.Q;")
    lines += ["    default: return 1'bx;", "  endcase", "endfunction", ""]

    # Flop names by chain and position
    first = [sum(len(chain) for chain in names[:index]) for index in range(len(names))]
    lines.append(f"localparam int SCAN_FLOPS = {sum(len(chain) for chain in names)};")
    lines.append("localparam int SCAN_FIRST [SCAN_CHAINS] = '{" + ", ".join(str(offset) for offset in first) + "};")
    lines.append("localparam string SCAN_NAME [SCAN_FLOPS] = '{")
    lines.append(",\n".join(f"  {string_literal(name)}" for chain in names for name in chain))
    lines += ["};", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, top level first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--header", required=True, help="chain lengths for the bench")
    parser.add_argument("--order", required=True, help="element order of every chain")
    parser.add_argument("--bench-instance", default="dut")
    arguments = parser.parse_args()

    modules = {}
    try:
        for path in arguments.netlist:
            print(f"scan chains: reading {path}", flush=True)
            read_netlist(path, modules)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in the netlists")
        top = modules[arguments.top]
        if top.ports.get("scan_in") != "input" or top.ports.get("scan_out") != "output":
            raise NetlistError(f"{arguments.top} has no scan_in and scan_out ports")
        chain_count = len(top.bits("scan_in"))
        if len(top.bits("scan_out")) != chain_count:
            raise NetlistError("scan_in and scan_out differ in width")
        for name, module in modules.items():
            known = [instance.kind for instance in module.instances if instance.kind.startswith("sg13g2_")
                     or MACRO.match(instance.kind) or instance.kind in modules]
            if len(known) != len(module.instances):
                strange = sorted({instance.kind for instance in module.instances} - set(known))
                raise NetlistError(f"{name} instantiates unknown modules: {', '.join(strange[:5])}")
        tracer = Tracer(modules, arguments.top)
    except (NetlistError, OSError) as error:
        print(f"scan chains: {error}")
        print("SCAN CHAINS FAIL 1 errors")
        return 1

    # Trace every chain
    chains = []
    on_chain = set()
    for chain in range(chain_count):
        result = tracer.trace(chain)
        if result is None:
            chains.append(None)
            continue
        elements, inverted = result
        flops = [element for element in elements if element[2] == "flop"]
        latches = len(elements) - len(flops)
        if not flops:
            tracer.errors.append(f"chain {chain} holds no flop")
            chains.append(None)
            continue
        chains.append((elements, inverted))
        on_chain.update(element[0] for element in flops)
        partitions = sorted({element[0].split("/")[0] for element in flops if "/" in element[0]})
        print(f"scan chains: chain {chain}: {len(flops)} flops, {latches} lock-up latches, "
              f"{'inverting' if inverted else 'not inverting'}, "
              f"through {', '.join(partitions) if partitions else arguments.top}, "
              f"last {flops[-1][0]}", flush=True)

    # Find flops on no chain
    # A spare register stays off the chains with its clock and reset on its group's tie-low net, so
    # it is set apart, and one that is clocked or on a chain is a fault.
    flops = dict(all_flops(modules, arguments.top))
    spares = [name for name in flops if SPARE_REGISTER.search(name)]
    for name in spares:
        pins = flops[name].connections
        held = all(len(pins.get(pin) or []) == 1 and SPARE_TIE.fullmatch(pins[pin][0].strip("\\ "))
                   for pin in ("CLK", "RESET_B"))
        if name in on_chain or not held:
            tracer.errors.append(f"spare register {name} is on a chain or not held by its tie-low net")
    if spares:
        print(f"scan chains: {len(spares)} spare registers off the chains, clock and reset on tie-low nets")
    missing = [name for name in flops if name not in on_chain and name not in spares]
    plain = [name for name, instance in flops.items() if PLAIN_FLOP.match(instance.kind)]
    if plain:
        tracer.errors.append(f"{len(plain)} flops without scan, first {plain[0]}")
    if missing:
        tracer.errors.append(f"{len(missing)} flops on no chain, first {', '.join(missing[:5])}")

    # End no chain on a synchronizer stage
    stages = dict(synchronizer_stages(modules, tracer, arguments.top))
    print(f"scan chains: {len(stages)} synchronizer stages, "
          f"{sum(stages.values())} of them first stages", flush=True)
    for chain, result in enumerate(chains):
        if result is None:
            continue
        last = [element for element in result[0] if element[2] == "flop"][-1][0]
        if last in stages:
            stage = "first stage" if stages[last] else "stage"
            tracer.errors.append(f"chain {chain} ends on synchronizer {stage} {last}")

    # Place each observation flop in its chain
    macros = set(macro_paths(modules, arguments.top))
    observed = []
    wrappers = collections.defaultdict(set)
    for chain, result in enumerate(chains):
        if result is None:
            continue
        elements, inverted = result
        ordered = [element for element in elements if element[2] == "flop"]
        for position, (name, _, _, before) in enumerate(ordered):
            found = OBSERVE_NAME.match(name)
            if not found:
                continue
            bit = int(found.group(2))
            macro = f"{found.group(1)}.u_macro"
            if macro not in macros or bit >= len(OBSERVED_GROUPS):
                tracer.errors.append(f"observation flop {name} has no SRAM macro {macro} or pin group {bit}")
                continue
            wrappers[macro].add(bit)
            observed.append((chain, position + 1, before, bit, name, macro))
    if observed:
        for macro in sorted(macros):
            if wrappers.get(macro) != set(range(len(OBSERVED_GROUPS))):
                tracer.errors.append(f"SRAM macro {macro} has observation bits {sorted(wrappers.get(macro, []))}")
        print(f"scan chains: {len(observed)} observation flops at {len(wrappers)} SRAM macros", flush=True)
    else:
        print(f"scan chains: no observation flops at the {len(macros)} SRAM macros, so the bench skips capture",
              flush=True)

    # Find the read_pending flop of each SRAM wrapper
    pending = {}
    for name in flops:
        found = READ_PENDING_NAME.match(name)
        if found and f"{found.group(1)}.u_macro" in macros:
            pending.setdefault(f"{found.group(1)}.u_macro", []).append(name)
    for macro in sorted(macros):
        if len(pending.get(macro, [])) != 1:
            tracer.errors.append(f"SRAM macro {macro} has {len(pending.get(macro, []))} read_pending flops, not 1")
    pending = [pending[macro][0] for macro in sorted(pending)]
    print(f"scan chains: {len(pending)} read_pending flops at {len(macros)} SRAM macros", flush=True)

    if tracer.errors:
        for error in tracer.errors:
            print(f"scan chains: {error}")
        print(f"SCAN CHAINS FAIL {len(tracer.errors)} errors")
        return 1

    # Write the order of every chain and the bench's header
    with open(arguments.order, "w") as handle:
        handle.write("chain\tposition\telement\tcell\tkind\tinverted_to_scan_out\n")
        for chain, (elements, inverted) in enumerate(chains):
            position = 0
            for name, kind, role, before in elements:
                if role == "flop":
                    position += 1
                handle.write(f"{chain}\t{position}\t{name}\t{kind}\t{role}\t{int(inverted ^ before)}\n")
    lengths = [(sum(1 for element in elements if element[2] == "flop"), inverted)
               for elements, inverted in chains]
    names = [[name for name, _, role, _ in elements if role == "flop"] for elements, _ in chains]
    write_header(arguments.header, lengths, names, observed, pending, arguments.bench_instance)
    longest = max(range(chain_count), key=lambda chain: lengths[chain][0])
    print("scan chains: lengths " + " ".join(str(length) for length, _ in lengths))
    print(f"scan chains: {chain_count} chains, {sum(length for length, _ in lengths)} flops, "
          f"longest chain {longest} with {lengths[longest][0]} flops, "
          f"{sum(inverted for _, inverted in lengths)} inverting")
    return 0


if __name__ == "__main__":
    sys.exit(main())
