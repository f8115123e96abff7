#!/usr/bin/env python3
"""Hand-off abstract: signal layers blocked with the pins cut out, and the M8 straps blocked by shape."""

import argparse
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# Space kept free around each pin on its own layer, in um, about one and a half tracks
PIN_CLEARANCE = 0.072


def read_pins(text):
    pins = []
    name = layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            name, layer = words[1], None
        elif words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and words[:1] == ["RECT"]:
            pins.append((name, layer, [float(value) for value in words[1:5]]))
    return pins


def cut(die, holes):
    """Rectangles that cover the die but the holes, slab by slab along x, with equal slabs merged."""
    xs = sorted({die[0], die[2], *[x for hole in holes for x in (hole[0], hole[2])]})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        intervals = [(die[1], die[3])]
        for hole in holes:
            if hole[0] >= right or hole[2] <= left:
                continue
            kept = []
            for low, high in intervals:
                if hole[3] <= low or hole[1] >= high:
                    kept.append((low, high))
                    continue
                if hole[1] > low:
                    kept.append((low, hole[1]))
                if hole[3] < high:
                    kept.append((hole[3], high))
            intervals = kept
        if slabs and slabs[-1][2] == intervals and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, intervals])
    return [(left, low, right, high) for left, right, intervals in slabs for low, high in intervals]


def power_pins_last(head):
    """The macro's PIN blocks with the supply pins after the signal pins, each group in its own order.

    The writer lists pins in the database's order of terminals. A revision's database is read back from its DEF,
    which lists the supplies first, while the base's lists them last: this keeps both abstracts equal.
    """
    blocks = re.split(r"(?m)^(?=  PIN )", head)
    start, pins = blocks[0], blocks[1:]
    if not pins:
        sys.exit("abstract_lef: no PIN block")
    last = pins[-1]
    end = re.search(r"(?m)^  END \S+\n", last)
    if not end:
        sys.exit("abstract_lef: the last PIN block has no END")
    pins[-1], rest = last[:end.end()], last[end.end():]
    for block in pins:
        if not re.match(r"  PIN \S+\n", block) or not re.search(r"(?m)^  END \S+\n\Z", block):
            sys.exit("abstract_lef: a PIN block is not closed before the next")
    supply = [block for block in pins if block.split()[1] in ("VDD", "VSS")]
    signal = [block for block in pins if block.split()[1] not in ("VDD", "VSS")]
    return start + "".join(signal + supply) + rest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--blocked", required=True, help="abstract with every used layer blocked over the die")
    parser.add_argument("--straps", required=True, help="M8 strap boxes in database units, one 'NET LAYER x0 y0 x1 y1' a line")
    parser.add_argument("--units", type=float, default=1000.0, help="database units per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.blocked).read_text()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size or "\n  OBS\n" not in text:
        sys.exit(f"abstract_lef: {args.blocked} has no SIZE or no OBS")
    die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))

    pins = read_pins(text)
    signal_pins = [pin for pin in pins if pin[0] not in ("VDD", "VSS")]
    if not signal_pins or any(layer not in SIGNAL_LAYERS for _, layer, _ in signal_pins):
        sys.exit("abstract_lef: signal pins missing or off the signal layers")

    straps = []
    for line in Path(args.straps).read_text().splitlines():
        net, layer, *box = line.split()
        straps.append((layer, [int(value) / args.units for value in box]))
    if not straps:
        sys.exit(f"abstract_lef: no strap in {args.straps}")

    # Blockages
    lines = ["  OBS"]
    for layer in SIGNAL_LAYERS:
        holes = [[box[0] - PIN_CLEARANCE, box[1] - PIN_CLEARANCE, box[2] + PIN_CLEARANCE, box[3] + PIN_CLEARANCE]
                 for _, pin_layer, box in signal_pins if pin_layer == layer]
        holes = [[max(hole[0], die[0]), max(hole[1], die[1]), min(hole[2], die[2]), min(hole[3], die[3])]
                 for hole in holes]
        lines.append(f"    LAYER {layer} ;")
        for rect in cut(die, holes):
            lines.append("     RECT  " + " ".join(f"{value:.3f}" for value in rect) + " ;")
    for layer in sorted({layer for layer, _ in straps}):
        lines.append(f"    LAYER {layer} ;")
        for strap_layer, box in straps:
            if strap_layer == layer:
                lines.append("     RECT  " + " ".join(f"{value:.3f}" for value in box) + " ;")
    lines.append("  END")

    head, tail = text.split("\n  OBS\n", 1)
    tail = tail.split("\n  END\n", 1)[1]
    head = power_pins_last(head + "\n")[:-1]
    Path(args.out).write_text(head + "\n" + "\n".join(lines) + "\n" + tail)
    print(f"abstract_lef: {len(signal_pins)} signal pins cut out of M1 to M7, {len(straps)} strap shapes blocked")


if __name__ == "__main__":
    main()
