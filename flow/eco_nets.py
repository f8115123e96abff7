#!/usr/bin/env python3
"""Nets of an ECO with the layers of their base wiring: each net a pin leaves and each net a pin joins."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_nets import TOKEN  # noqa: E402
from def_wiring import connections_of, read_statements, split_statement  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--base", required=True)
parser.add_argument("--edits", required=True)
args = parser.parse_args()
lines, statements = read_statements(args.base)
owner = {}
layers = {}
for name, (first, last) in statements.items():
    head, items = split_statement(lines[first:last])
    for connection in connections_of(head):
        owner[connection] = name
    layers[name] = sorted({TOKEN.findall(item)[0] for item in items}, key=lambda layer: int(layer[1:]))
rows = {}
with open(args.edits) as stream:
    for line in stream:
        words = line.split()
        if len(words) != 3 or words[0].startswith("#"):
            continue
        source = owner.get((words[0], words[1]))
        if source:
            rows.setdefault(source, []).append(f"loses {words[0]}/{words[1]}")
        rows.setdefault(words[2], []).append(f"gains {words[0]}/{words[1]}")
print("# net  change  base wiring layers")
for name, changes in rows.items():
    print(f"{name}  {', '.join(changes)}  {','.join(layers.get(name, [])) or 'new net'}")
