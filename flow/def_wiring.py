"""Net statements of a DEF as text items, with the wire graph and the cells' pin shapes behind them."""

import re
from collections import defaultdict

from def_nets import HELD_LAYERS, TOKEN

METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_statements(path):
    """Each regular net's statement as its lines, with the file's lines and where each statement stands."""
    with open(path) as stream:
        lines = stream.read().split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    statements = {}
    index = start + 1
    while index < end:
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        name = lines[first].split()[1]
        statements[name] = (first, index + 1)
        index += 1
    return lines, statements


def split_statement(lines):
    """Head lines (name, connections and options, as written) and wire items of a net statement, each item as
    written without ROUTED or NEW."""
    head = []
    items = []
    for line in lines:
        if line.endswith(" ;"):
            line = line[:-2]
        text = line.lstrip()
        if text.startswith("+ ROUTED "):
            items.append(text[len("+ ROUTED "):])
        elif text.startswith("NEW "):
            items.append(text[len("NEW "):])
        elif text.strip():
            head.append(line)
    return head, items


def join_statement(head, items):
    """Text lines of a net statement, in the layout tool's own layout."""
    lines = list(head)
    for number, item in enumerate(items):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + item)
    lines[-1] += " ;"
    return lines


def connections_of(head):
    tokens = TOKEN.findall(" ".join(head))
    found = []
    at = 2
    while at < len(tokens) and tokens[at] == "(":
        close = tokens.index(")", at)
        found.append(tuple(tokens[at + 1:close]))
        at = close + 1
    return found


def item_elements(item, via_layers):
    """Elements of one wire item: ('wire', layer, p, q), ('via', name, p, lower, upper) or ('rect', layer, p)."""
    tokens = TOKEN.findall(item)
    layer = tokens[0]
    at = 1
    while at < len(tokens) and tokens[at] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        at += 1 if tokens[at] == "TAPER" else 2
    elements = []
    last = None
    while at < len(tokens):
        word = tokens[at]
        if word == "(":
            close = tokens.index(")", at)
            values = tokens[at + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and (x, y) != last:
                elements.append(("wire", layer, last, (x, y)))
            last = (x, y)
            at = close + 1
        elif word == "RECT":
            elements.append(("rect", layer, last))
            at += 7
        elif word in ("VIRTUAL", "MASK"):
            at += 1 if word == "VIRTUAL" else 2
        else:
            metals = [name for name in via_layers[word] if not name.startswith("V")]
            lower, upper = sorted(metals, key=METALS.index)
            elements.append(("via", word, last, lower, upper))
            layer = upper if layer == lower else lower
            at += 1
    if not elements and last is not None:
        elements.append(("point", layer, last))
    return elements


def item_layers(item, via_layers):
    """Every layer an item draws on, cuts included."""
    layers = set()
    for element in item_elements(item, via_layers):
        if element[0] == "via":
            layers.update(via_layers[element[1]])
        else:
            layers.add(element[1])
    return layers


def on_segment(point, start, end):
    (x, y), (x1, y1), (x2, y2) = point, start, end
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and \
        (x2 - x1) * (y - y1) == (y2 - y1) * (x - x1)


class WireGraph:
    """Nodes are (layer, point); edges are wire pieces between nodes (wires split where another element meets
    them) and vias. Patches hang on the node at their point."""

    def __init__(self, items, via_layers):
        self.items = items
        self.elements = [item_elements(item, via_layers) for item in items]
        points = defaultdict(set)
        for elements in self.elements:
            for element in elements:
                if element[0] == "via":
                    points[element[3]].add(element[2])
                    points[element[4]].add(element[2])
                elif element[0] == "wire":
                    points[element[1]].update([element[2], element[3]])
                else:
                    points[element[1]].add(element[2])
        self.edges = []
        self.patches = []
        for number, elements in enumerate(self.elements):
            for element in elements:
                if element[0] == "via":
                    self.edges.append((number, (element[3], element[2]), (element[4], element[2])))
                elif element[0] == "wire":
                    layer, start, end = element[1], element[2], element[3]
                    inside = sorted((point for point in points[layer] if on_segment(point, start, end)),
                                    key=lambda point: abs(point[0] - start[0]) + abs(point[1] - start[1]))
                    for first, second in zip(inside, inside[1:]):
                        self.edges.append((number, (layer, first), (layer, second)))
                else:
                    self.patches.append((number, (element[1], element[2])))
        self.incident = defaultdict(set)
        for index, (number, first, second) in enumerate(self.edges):
            self.incident[first].add(index)
            self.incident[second].add(index)

    def nodes_in(self, layer, rects):
        return [node for node in self.incident if node[0] == layer and
                any(x1 <= node[1][0] <= x2 and y1 <= node[1][1] <= y2 for x1, y1, x2, y2 in rects)]

    def stub(self, start_nodes, kept_nodes):
        """Edges that only lead to the start nodes: walked from them while the node reached ends there. The
        walk stops at a junction or a kept pin. Where the stub goes on above M5, the walk also stops one edge
        short of the held via, so that the via keeps the wire that it lands on, and the held edges are
        returned as well."""
        removed = set()
        held = []
        frontier = [node for node in start_nodes if node not in kept_nodes]
        seen = set(frontier)
        while frontier:
            node = frontier.pop()
            left = [index for index in self.incident[node] if index not in removed]
            if len(left) != 1:
                continue
            index = left[0]
            number, first, second = self.edges[index]
            other = second if first == node else first
            if self.is_held(index):
                held.append(index)
                continue
            beyond = [edge for edge in self.incident[other] if edge != index and self.is_held(edge)]
            if beyond:
                held.extend(beyond)
                continue
            removed.add(index)
            if other not in kept_nodes and other not in seen:
                seen.add(other)
                frontier.append(other)
        return removed, held

    def is_held(self, index):
        number, first, second = self.edges[index]
        return first[0] in HELD_LAYERS or second[0] in HELD_LAYERS or \
            any(layer in HELD_LAYERS for layer in self.edge_cut(index))

    def edge_cut(self, index):
        number, first, second = self.edges[index]
        if first[0] != second[0]:
            return ["V" + first[0][1:]] if first[0].startswith("M") else []
        return []


def trim_items(graph, removed):
    """Items left after the removed edges go: whole items dropped, and wires cut back to what is left of them."""
    by_item = defaultdict(list)
    for index, (number, first, second) in enumerate(graph.edges):
        by_item[number].append(index)
    live_nodes = set()
    dead_nodes = set()
    for index, (number, first, second) in enumerate(graph.edges):
        (dead_nodes if index in removed else live_nodes).update([first, second])
    kept = []
    dropped = []
    for number, item in enumerate(graph.items):
        edges = by_item.get(number, [])
        if not edges:
            anchor = next((node for item_number, node in graph.patches if item_number == number), None)
            if anchor is None or anchor in live_nodes or anchor not in dead_nodes:
                kept.append(item)
            else:
                dropped.append(item)
            continue
        left = [index for index in edges if index not in removed]
        if len(left) == len(edges):
            kept.append(item)
            continue
        dropped.append(item)
        if left:
            points = sorted({graph.edges[index][side][1] for index in left for side in (1, 2)})
            layer = graph.edges[left[0]][1][0]
            start, end = points[0], points[-1]
            if len(points) != len(left) + 1:
                raise ValueError(f"wire {item} keeps pieces that do not join")
            if start[0] == end[0]:
                kept.append(f"{layer} ( {start[0]} {start[1]} ) ( * {end[1]} )")
            else:
                kept.append(f"{layer} ( {start[0]} {start[1]} ) ( {end[0]} * )")
    return kept, dropped


def read_cell_pins(lef_paths):
    """Signal pin rectangles of every macro in database units (1000 per micron), and each macro's size."""
    pins = defaultdict(dict)
    sizes = {}
    for path in lef_paths:
        macro = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and layer:
                    box = [round(float(value) * 1000) for value in words[1:5]]
                    pins[macro].setdefault(pin, []).append((layer, box))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = layer = None
    return pins, sizes


def place_rect(box, origin, orient, size):
    x1, y1, x2, y2 = box
    width, height = size
    if orient == "N":
        corners = [(x1, y1), (x2, y2)]
    elif orient == "S":
        corners = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == "FN":
        corners = [(width - x1, y1), (width - x2, y2)]
    elif orient == "FS":
        corners = [(x1, height - y1), (x2, height - y2)]
    else:
        raise ValueError(f"orientation {orient}")
    xs = [origin[0] + x for x, y in corners]
    ys = [origin[1] + y for x, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_components(lines):
    """Master, origin and orientation of every component."""
    components = {}
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    for line in lines[start + 1:]:
        if line.startswith("END COMPONENTS"):
            break
        words = line.split()
        if len(words) > 3 and words[0] == "-" and "(" in words:
            at = words.index("(")
            components[words[1]] = (words[2], (int(words[at + 1]), int(words[at + 2])), words[at + 4])
    return components


def read_block_pins(lines):
    """Rectangles of the block's pins, by pin name, as (layer, box)."""
    pins = defaultdict(list)
    start = next(index for index, line in enumerate(lines) if line.startswith("PINS "))
    name = None
    place = None
    shapes = []
    for line in lines[start + 1:]:
        if line.startswith("END PINS"):
            break
        words = line.split()
        if words and words[0] == "-":
            name = words[1]
        tokens = TOKEN.findall(line)
        if "LAYER" in tokens:
            at = tokens.index("LAYER")
            values = [value for value in tokens[at + 2:] if value not in "()"]
            shapes.append((tokens[at + 1], [int(value) for value in values[:4]]))
        if "PLACED" in tokens or "FIXED" in tokens:
            at = tokens.index("PLACED") if "PLACED" in tokens else tokens.index("FIXED")
            place = (int(tokens[at + 2]), int(tokens[at + 3]))
            for layer, (x1, y1, x2, y2) in shapes:
                pins[name].append((layer, (place[0] + x1, place[1] + y1, place[0] + x2, place[1] + y2)))
            shapes = []
    return pins


def pin_rects(connection, components, cell_pins, sizes, block_pins):
    """(layer, box) of one connection of a net, an instance pin or a block pin."""
    if connection[0] == "PIN":
        return block_pins[connection[1]]
    master, origin, orient = components[connection[0]]
    return [(layer, place_rect(box, origin, orient, sizes[master]))
            for layer, box in cell_pins[master].get(connection[1], [])]


def layer_widths(tech_lef):
    """Default wire width of each routing layer, in database units."""
    widths = {}
    layer = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["WIDTH"] and layer and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
            elif words[:1] == ["END"]:
                layer = None
    return widths


def item_rect(item, widths):
    """Rectangle of a wire or patch item on its layer, or None for a via."""
    tokens = TOKEN.findall(item)
    if "RECT" in tokens:
        at = tokens.index("(")
        x, y = int(tokens[at + 1]), int(tokens[at + 2])
        rect = tokens.index("RECT")
        x1, y1, x2, y2 = [int(value) for value in tokens[rect + 2:rect + 6]]
        return tokens[0], (x + x1, y + y1, x + x2, y + y2)
    points = []
    for at, word in enumerate(tokens):
        if word == "(":
            x = points[-1][0] if tokens[at + 1] == "*" else int(tokens[at + 1])
            y = points[-1][1] if tokens[at + 2] == "*" else int(tokens[at + 2])
            points.append((x, y))
    if len(points) != 2 or any(not word.startswith(("(", ")", "*")) and not word.lstrip("-").isdigit()
                                for word in tokens[1:]):
        return None
    half = widths[tokens[0]] // 2
    (x1, y1), (x2, y2) = sorted(points)
    return tokens[0], (x1 - half, min(y1, y2) - half, x2 + half, max(y1, y2) + half)


def prune_overlap(branch, base, widths):
    """Branch items less what lies along the base wiring of the same net: a wire or patch that base wire covers
    is dropped, and a wire that runs on along a base wire is cut back to start at the base wire's end point, so
    that the branch meets the base at one point."""
    base_rects = [rect for rect in (item_rect(item, widths) for item in base) if rect]
    base_items = {" ".join(TOKEN.findall(item)) for item in base}
    kept = []
    for item in branch:
        # A via that the base already has at the same place would stand twice, a cut short of the net with itself.
        if " ".join(TOKEN.findall(item)) in base_items:
            continue
        found = item_rect(item, widths)
        if not found:
            kept.append(item)
            continue
        layer, (x1, y1, x2, y2) = found
        covering = [box for name, box in base_rects if name == layer]
        if any(a <= x1 and b <= y1 and x2 <= c and y2 <= d for a, b, c, d in covering):
            continue
        if "RECT" not in item:
            width = widths[layer]
            half = width // 2
            for a, b, c, d in covering:
                if b == y1 and d == y2 and a <= x1 < c - width < x2:
                    x1 = c - width
                elif b == y1 and d == y2 and x1 < a + width < x2 <= c:
                    x2 = a + width
                elif a == x1 and c == x2 and b <= y1 < d - width < y2:
                    y1 = d - width
                elif a == x1 and c == x2 and y1 < b + width < y2 <= d:
                    y2 = b + width
            if x2 - x1 > y2 - y1:
                item = f"{layer} ( {x1 + half} {(y1 + y2) // 2} ) ( {x2 - half} * )"
            else:
                item = f"{layer} ( {(x1 + x2) // 2} {y1 + half} ) ( * {y2 - half} )"
        kept.append(item)
    return kept
