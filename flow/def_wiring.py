"""Routed wiring of a DEF, read into shapes."""
import re
import sys


def read_layers(path):
    """Default width and least spacing of each routing layer of a technology LEF."""
    layers = {}
    for block in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", open(path).read(), re.M | re.S):
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", block.group(2), re.M):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(2), re.M)
        # the plain rule, or the first row of a spacing table at the least width and run length
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", block.group(2), re.M) or \
            re.search(r"^\s*WIDTH\s+0(?:\.0*)?\s+([\d.]+)", block.group(2), re.M)
        if not width or not spacing:
            sys.exit(f"wiring: no width or spacing for layer {block.group(1)} in {path}")
        layers[block.group(1)] = {"width": float(width.group(1)), "spacing": float(spacing.group(1))}
    return layers


def split_sections(text):
    """The DEF's text before NETS, the entries of NETS, and the text after it."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit("wiring: the DEF has no NETS section")
    entries = re.split(r"\n(?=\s*- )", text[start.end():end.start()].strip("\n"))
    if len(entries) != int(start.group(1)):
        sys.exit(f"wiring: NETS counts {start.group(1)} nets, the section holds {len(entries)}")
    return text[:start.start()], entries, text[end.end():]


def entry_name(entry):
    return entry.split()[1]


def read_rules(text, layers, units):
    """Extra width of each layer's wires under each non-default rule, for its added spacing."""
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if not section:
        return rules
    for rule in re.finditer(r"- (\S+)(.*?);", section.group(1), re.S):
        extra = {}
        for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", rule.group(2)):
            if layer in layers:
                added = max(0, int(spacing) - round(layers[layer]["spacing"] * units))
                extra[layer] = (int(width), 2 * added)
        rules[rule.group(1)] = extra
    return rules


def tokens(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def parse_wiring(entry, layers, rules, units):
    """The shapes of an entry's regular wiring: paths, patches and vias, paths widened by its rule's
    added spacing."""
    head, _, wiring = entry.partition("+ ROUTED")
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    extra = rules.get(rule.group(1), {}) if rule else {}
    shapes = []
    for statement in re.split(r"\bNEW\b", wiring.rstrip().rstrip(";")):
        words = tokens(statement)
        if not words:
            continue
        layer = words.pop(0)
        if layer not in layers:
            raise ValueError(f"unknown layer {layer} in {entry_name(entry)}")
        width = round(layers[layer]["width"] * units)
        tapered = False
        via_seen = False
        points = []
        while words:
            word = words.pop(0)
            if word == "TAPER":
                tapered = True
            elif word == "MASK":
                words.pop(0)
            elif word == "(":
                if via_seen:
                    raise ValueError(f"a wire goes on past a via in {entry_name(entry)}")
                values = []
                while words[0] != ")":
                    values.append(words.pop(0))
                words.pop(0)
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else None
                points.append((x, y, ext))
            elif word == "RECT":
                box = []
                words.pop(0)
                while words[0] != ")":
                    box.append(int(words.pop(0)))
                words.pop(0)
                x, y, _ = points[-1]
                shapes.append(("rect", layer, (min(x + box[0], x + box[2]), min(y + box[1], y + box[3]),
                                               max(x + box[0], x + box[2]), max(y + box[1], y + box[3]))))
            elif re.match(r"^[A-Za-z_]\w*$", word) and points:
                shapes.append(("via", layer, points[-1][:2], word))
                via_seen = True
            else:
                raise ValueError(f"unread item '{word}' in the wiring of {entry_name(entry)}")
        if not tapered and layer in extra:
            width = max(width, extra[layer][0]) + extra[layer][1]
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            e1 = width // 2 if e1 is None else e1
            e2 = width // 2 if e2 is None else e2
            if y1 == y2:
                (x1, e1), (x2, e2) = sorted(((x1, e1), (x2, e2)))
                box = (x1 - e1, y1 - width // 2, x2 + e2, y1 + width // 2)
            elif x1 == x2:
                (y1, e1), (y2, e2) = sorted(((y1, e1), (y2, e2)))
                box = (x1 - width // 2, y1 - e1, x1 + width // 2, y2 + e2)
            else:
                raise ValueError(f"a diagonal wire in {entry_name(entry)}")
            shapes.append(("rect", layer, box))
    return shapes
