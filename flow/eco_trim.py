#!/usr/bin/env python3
"""Cut the stubs that lead only to pins leaving their nets, and write the base DEF with those nets trimmed."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from def_nets import HELD_LAYERS, def_via_layers, lef_via_layers  # noqa: E402
from def_wiring import (WireGraph, connections_of, item_layers, join_statement, pin_rects,  # noqa: E402
                        read_block_pins, read_cell_pins, read_components, read_statements, split_statement,
                        trim_items)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="base routed DEF")
    parser.add_argument("--edits", required=True, help="lines of INSTANCE PIN NET")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--out", required=True, help="trimmed DEF")
    parser.add_argument("--record", required=True, help="JSON record of the stubs")
    args = parser.parse_args()

    lines, statements = read_statements(args.layout)
    via_layers = lef_via_layers(args.lef[:1])
    start = lines.index(next(line for line in lines if line.startswith("VIAS ")))
    via_layers.update(def_via_layers(lines[start + 1:lines.index("END VIAS", start)]))
    components = read_components(lines)
    cell_pins, sizes = read_cell_pins(args.lef[1:])
    block_pins = read_block_pins(lines)

    # Pins that leave each net
    owner = {}
    heads = {}
    for name, (first, last) in statements.items():
        head, items = split_statement(lines[first:last])
        heads[name] = (head, items)
        for connection in connections_of(head):
            owner[connection] = name
    leaving = {}
    gaining = set()
    with open(args.edits) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 3 or words[0].startswith("#"):
                continue
            connection = (words[0], words[1])
            source = owner.get(connection)
            gaining.add(words[2])
            if source and source != words[2]:
                leaving.setdefault(source, []).append(connection)

    # Stubs
    record = {}
    replaced = {}
    for name, cuts in sorted(leaving.items()):
        head, items = heads[name]
        graph = WireGraph(items, via_layers)

        # A net that only loses pins and lies wholly on M1 to M5, such as an island's tie net, loses its whole wire
        # and is routed again, which gives the router room at the spare pins next to it.
        all_layers = {layer for item in items for layer in item_layers(item, via_layers)}
        if name not in gaining and not all_layers & HELD_LAYERS:
            record[name] = {
                "pins_leaving": [" ".join(connection) for connection in cuts],
                "items_before": len(items),
                "items_dropped": items,
                "items_added": [],
                "layers_dropped": sorted(all_layers),
                "stub_above_m5": [],
                "routed_again": True,
            }
            replaced[name] = join_statement(head, [])
            print(f"trim: {name} loses {' '.join(' '.join(c) for c in cuts)}, all {len(items)} items dropped on "
                  f"{','.join(sorted(all_layers)) or 'no layer'}, routed again")
            continue
        kept_nodes = set()
        for connection in connections_of(head):
            if connection in cuts:
                continue
            for layer, box in pin_rects(connection, components, cell_pins, sizes, block_pins):
                kept_nodes.update(graph.nodes_in(layer, [box]))
        removed = set()
        held = []
        for connection in cuts:
            start_nodes = []
            for layer, box in pin_rects(connection, components, cell_pins, sizes, block_pins):
                start_nodes += graph.nodes_in(layer, [box])
            stub, stub_held = graph.stub(start_nodes, kept_nodes)
            removed |= stub
            held += stub_held
        kept, dropped = trim_items(graph, removed)
        held_items = sorted({graph.items[graph.edges[index][0]] for index in held})
        layers = sorted({layer for item in dropped for layer in item_layers(item, via_layers)})
        record[name] = {
            "pins_leaving": [" ".join(connection) for connection in cuts],
            "items_before": len(items),
            "items_dropped": dropped,
            "items_added": [item for item in kept if item not in items],
            "layers_dropped": layers,
            "stub_above_m5": held_items,
        }
        if set(layers) & HELD_LAYERS:
            sys.exit(f"trim: {name} would lose wire on {sorted(set(layers) & HELD_LAYERS)}")
        replaced[name] = join_statement(head, kept)
        print(f"trim: {name} loses {' '.join(' '.join(c) for c in cuts)}, {len(dropped)} of {len(items)} items "
              f"dropped on {','.join(layers) or 'no layer'}"
              + (f"; the stub goes on above M5 and stays: {held_items}" if held_items else ""))

    # Trimmed DEF
    output = []
    spans = sorted((statements[name][0], statements[name][1], name) for name in replaced)
    at = 0
    for first, last, name in spans:
        output.extend(lines[at:first])
        output.extend(replaced[name])
        at = last
    output.extend(lines[at:])
    with open(args.out, "w") as stream:
        stream.write("\n".join(output))
    with open(args.record, "w") as stream:
        json.dump(record, stream, indent=1)


if __name__ == "__main__":
    main()
