"""Read the NETS section of a DEF into connections and wire shapes, and the other sections as text."""

import re
from collections import Counter

HELD_LAYERS = {"M6", "M7", "M8", "M9", "Pad", "V5", "V6", "V7", "V8", "V9"}

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def lef_via_layers(lef_paths):
    """Layers of every fixed via in the LEF files, by via name."""
    layers = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) > 1:
                    name = words[1]
                    layers[name] = []
                elif words[0] == "END" and name and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "LAYER":
                    layers[name].append(words[1])
    return layers


def def_via_layers(lines):
    """Layers of the vias that the DEF's own VIAS section defines."""
    layers = {}
    for line in lines:
        words = line.split()
        if len(words) < 2 or words[0] != "-":
            continue
        found = []
        if "LAYERS" in words:
            at = words.index("LAYERS")
            found = words[at + 1:at + 4]
        for at, word in enumerate(words):
            if word == "RECT" and words[at + 1] not in found:
                found.append(words[at + 1])
        layers[words[1]] = found
    return layers


def wire_shapes(tokens, via_layers):
    """Shapes of one net's regular wiring: segments, vias and patches, each a tuple whose first item is its
    layer (a via's cut layer), so that shapes compare exactly and count by layer."""
    shapes = []
    at = 0
    count = len(tokens)
    while at < count:
        word = tokens[at]
        if word not in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            at += 1
            continue
        at += 1
        layer = tokens[at]
        at += 1
        options = []
        while at < count and tokens[at] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            options.append(tokens[at])
            if tokens[at] != "TAPER":
                options.append(tokens[at + 1])
                at += 1
            at += 1
        last = None
        while at < count and tokens[at] not in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD", "+", ";"):
            word = tokens[at]
            if word == "(":
                close = tokens.index(")", at)
                values = tokens[at + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = values[2] if len(values) > 2 else None
                point = (x, y)
                if last is not None and last != point:
                    low, high = sorted([last, point])
                    shapes.append((layer, "wire", low, high, extension, tuple(options)))
                last = point
                at = close + 1
            elif word == "RECT":
                values = [int(value) for value in tokens[at + 2:at + 6]]
                shapes.append((layer, "rect", (last[0] + values[0], last[1] + values[1]),
                               (last[0] + values[2], last[1] + values[3]), tuple(options)))
                at += 7
            elif word == "VIRTUAL":
                at += 1
            elif word == "MASK":
                at += 2
            else:
                layers = via_layers.get(word, [])
                cut = next((name for name in layers if name.startswith("V")), word)
                shapes.append((cut, "via", word, last, tuple(options)))
                metals = [name for name in layers if not name.startswith("V")]
                if len(metals) == 2:
                    layer = metals[1] if layer == metals[0] else metals[0]
                at += 1
    return shapes


def read_def(path, lef_paths=()):
    """Sections of a DEF: 'nets' maps each regular net to (connections, shapes, options); every other section
    is kept as its lines."""
    sections = {}
    nets = {}
    via_layers = lef_via_layers(lef_paths)
    with open(path) as stream:
        lines = stream.read().split("\n")
    index = 0
    header = []
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "REGIONS",
                                  "BLOCKAGES", "GROUPS", "NETS", "FILLS", "PROPERTYDEFINITIONS"):
            name = words[0]
            end = index + 1
            while not lines[end].startswith("END " + name):
                end += 1
            body = lines[index + 1:end]
            if name == "VIAS":
                via_layers.update(def_via_layers(body))
            if name == "NETS":
                nets = parse_nets(body, via_layers)
            else:
                sections[name] = body
            index = end + 1
            continue
        header.append(line)
        index += 1
    sections["header"] = header
    return sections, nets, via_layers


def parse_nets(body, via_layers):
    nets = {}
    statement = []
    for line in body:
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        tokens = TOKEN.findall(" ".join(statement))
        statement = []
        name = tokens[1]
        at = 2
        connections = []
        while at < len(tokens) and tokens[at] == "(":
            close = tokens.index(")", at)
            connections.append(" ".join(tokens[at + 1:close]))
            at = close + 1
        options = []
        shapes = []
        while at < len(tokens):
            if tokens[at] == "+" and tokens[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                end = at + 1
                while end < len(tokens) and not (tokens[end] == "+" and tokens[end + 1] not in ("ROUTED",)):
                    if tokens[end] == ";":
                        break
                    end += 1
                shapes = wire_shapes(tokens[at + 1:end], via_layers)
                at = end
            elif tokens[at] == "+":
                options.append(tokens[at + 1] + " " + tokens[at + 2])
                at += 3
            else:
                at += 1
        nets[name] = (sorted(connections), Counter(shapes), sorted(options))
    return nets


def layers_of(shapes):
    """Shape count by layer."""
    counts = Counter()
    for shape, number in shapes.items():
        counts[shape[0]] += number
    return counts
