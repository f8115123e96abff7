#!/usr/bin/env python3
"""Core size, bank places and pin sides of the qrd block, from the synthesized netlist."""

import argparse
import gzip
import math
import re
import sys
from pathlib import Path

BANK_MACRO = "fakeram_256x64"

# bank: side of the core, place along that side, orientation
BANKS = {
    "l0": ("south", "low", "FN"),
    "l1": ("south", "high", "N"),
    "l2": ("north", "low", "S"),
    "l3": ("north", "high", "FS"),
    "p0": ("west", "high", "S"),
    "p1": ("west", "low", "FN"),
    "f0": ("east", "high", "FS"),
    "f1": ("east", "low", "N"),
}

ODB_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}

# port patterns by die edge
PIN_SIDES = {
    "bottom": ["clk", "rst_n", "s_axis_*", "m_axis_*"],
    "left": ["up_*"],
    "right": ["dn_*"],
    "top": ["ring_*", "scan_*"],
}


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2).strip("{}")
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            macro = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_netlist(path):
    cells = {}
    ports = []
    banks = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    text = Path(path).read_text()
    head = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M).group(1)
    ports = [word for word in re.split(r"[\s,]+", head) if word]
    for line in text.splitlines():
        match = pattern.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        master, name = match.group(1), match.group(2).lstrip("\\")
        cells[master] = cells.get(master, 0) + 1
        if master == BANK_MACRO:
            found = re.search(r"u_bank_(\w+?)[./]", name)
            if found:
                banks[found.group(1)] = name
    return cells, ports, banks


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def scan_twin(master):
    return re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)


PIN_ENTRY = re.compile(r"^    - (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+"
                       r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
                       r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;", re.M)


def read_pin_places(path, ports):
    """Every signal pin of a floorplan DEF, as name, layer, status and box in database units."""
    text = Path(path).read_text()
    places = []
    for match in PIN_ENTRY.finditer(text):
        name, layer, x0, y0, x1, y1, status, x, y = match.groups()
        x, y = int(x), int(y)
        places.append(f"{{{name} {layer} {status} {x + int(x0)} {y + int(y0)} {x + int(x1)} {y + int(y1)}}}")
    declared = int(re.search(r"^PINS (\d+) ;", text, re.M).group(1))
    supplies = len(re.findall(r"^    - \S+ \+ NET \S+ \+ SPECIAL", text, re.M))
    found = {re.sub(r"\[\d+\]$", "", place[1:].split()[0]) for place in places}
    if len(places) + supplies != declared or found != set(ports):
        sys.exit(f"floorplan: {path} gave {len(places)} signal pins of {declared} for ports "
                 f"{sorted(found ^ set(ports))[:5]} unlike the netlist's")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pins-from", help="floorplan DEF whose signal pins are copied exactly")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    cells, ports, banks = read_netlist(args.netlist)

    if sorted(banks) != sorted(BANKS):
        sys.exit(f"floorplan: expected banks {sorted(BANKS)}, netlist has {sorted(banks)}")

    # Area at the floorplan, with every flop counted as its scan twin
    cell_area = 0.0
    macro_area = 0.0
    for master, count in cells.items():
        if master == BANK_MACRO:
            macro_area += count * sizes[master][0] * sizes[master][1]
            continue
        width, height = sizes[scan_twin(master)]
        cell_area += count * width * height

    row = settings["row_height"]
    site = settings["site_width"]
    utilisation = settings["core_utilisation"]
    aspect = settings["core_aspect"]
    if aspect > settings["core_aspect_max"]:
        sys.exit(f"floorplan: aspect {aspect} is over {settings['core_aspect_max']}")

    # Taps: one each tap_distance in every row, alternate rows offset, and an end cap at each end of
    # a row and on both sides of a bank that the row meets.
    tap_width, tap_height = sizes[settings["tap_cell"]]
    core_area = (cell_area + macro_area) / utilisation
    for _ in range(5):
        width = math.sqrt(core_area / aspect)
        height = width * aspect
        rows = height / row
        taps = rows * (width / settings["tap_distance"] + 2) + 4 * (42.0 / row) * 2
        tap_area = taps * tap_width * tap_height
        core_area = (cell_area + macro_area + tap_area) / utilisation

    # Even row count keeps the power rails in step at the core's top edge
    core_width = snap(math.sqrt(core_area / aspect), 2 * site * 10)
    core_height = snap(core_width * aspect, 2 * row)

    # Outline frozen with the RTL: the derivation above is kept only for the report
    if "frozen_core_width" in settings:
        derived = (core_width, core_height)
        core_width = settings["frozen_core_width"]
        core_height = settings["frozen_core_height"]
        print(f"floorplan: frozen core {core_width} x {core_height} um, this netlist alone would give "
              f"{derived[0]} x {derived[1]} um")
    margin = settings["core_margin"]
    die_width = round(core_width + 2 * margin, 4)
    die_height = round(core_height + 2 * margin, 4)

    bank_width, bank_height = sizes[BANK_MACRO]
    channel = settings["bank_channel"]
    middle_x = snap(core_width / 2, site)
    middle_y = snap(core_height / 2, row)
    halo = settings["macro_halo"]

    places = {}
    for bank, (side, end, orient) in BANKS.items():
        if side in ("south", "north"):
            x = middle_x - channel / 2 - bank_width if end == "low" else middle_x + channel / 2
            y = 0.0 if side == "south" else core_height - bank_height
        else:
            x = 0.0 if side == "west" else core_width - bank_width
            y = middle_y - channel / 2 - bank_height if end == "low" else middle_y + channel / 2
        x = snap(x + margin, site)
        y = snap(y + margin, row)
        places[bank] = (x, y, orient)

    # Register regions of each bank, in core coordinates before the margin
    # The read registers stand in a strip along the pin edge. The crossbar registers that drive the bank stand
    # further in, toward the array. Their wire to the pins is too fast at FF to give much of the 50 ps of hold
    # that the bank's view asks, so the clock tree stage clocks each bank ahead of these registers instead.
    read_depth = settings["read_region_depth"]
    offset = settings["crossbar_offset"]
    depth = settings["crossbar_depth"]
    read_regions = {}
    crossbar_regions = {}
    for bank, (x, y, orient) in places.items():
        side = BANKS[bank][0]
        facing_east = orient in ("FN", "S")
        pin_edge = x + bank_width if facing_east else x
        step = 1 if facing_east else -1
        near, far = pin_edge + step * halo, pin_edge + step * (halo + read_depth)
        read_regions[bank] = (min(near, far), y, max(near, far), y + bank_height)
        if side in ("west", "east"):
            near, far = pin_edge + step * offset, pin_edge + step * (offset + depth)
            crossbar_regions[bank] = (min(near, far), y, max(near, far), y + bank_height)
        else:
            centre = margin + middle_x
            x0, x1 = (centre - channel, centre) if facing_east else (centre, centre + channel)
            if side == "south":
                crossbar_regions[bank] = (x0, y + bank_height + offset, x1, y + bank_height + offset + depth)
            else:
                crossbar_regions[bank] = (x0, y - offset - depth, x1, y - offset)

    # Pins keep off the stretch of an edge that a bank and its halo cover
    excludes = []
    for bank, (x, y, orient) in places.items():
        side = BANKS[bank][0]
        if side == "south":
            excludes.append(f"bottom:{x - halo:.3f}-{x + bank_width + halo:.3f}")
        elif side == "north":
            excludes.append(f"top:{x - halo:.3f}-{x + bank_width + halo:.3f}")
        elif side == "west":
            excludes.append(f"left:{y - halo:.3f}-{y + bank_height + halo:.3f}")
        else:
            excludes.append(f"right:{y - halo:.3f}-{y + bank_height + halo:.3f}")

    base_ports = sorted({re.sub(r"\[\d+\]$", "", port) for port in ports})
    placed = set()
    lines = [
        "# Written by flow/floorplan.py from the synthesized netlist",
        f"# cells {cell_area:.1f} um2 (flops as scan flops), banks {macro_area:.1f} um2, taps {tap_area:.1f} um2",
        f"# core {core_width} x {core_height} um = {core_width * core_height:.1f} um2 at "
        f"{100 * (cell_area + macro_area + tap_area) / (core_width * core_height):.1f}%",
        f"set die_width {die_width}",
        f"set die_height {die_height}",
        f"set core_llx {margin}",
        f"set core_lly {margin}",
        f"set core_urx {round(margin + core_width, 4)}",
        f"set core_ury {round(margin + core_height, 4)}",
        f"set clock_pin_x {round(margin + middle_x, 4)}",
        "set banks {}",
    ]
    for bank, (x, y, orient) in sorted(places.items()):
        lines.append(f"dict set banks {banks[bank]} {{{x} {y} {ODB_ORIENT[orient]}}}")
    for name, regions in (("read_regions", read_regions), ("crossbar_regions", crossbar_regions)):
        lines.append(f"set {name} {{}}")
        for bank, box in sorted(regions.items()):
            lines.append(f"dict set {name} {bank} {{{' '.join(f'{value:.3f}' for value in box)}}}")
    lines.append(f"set pin_excludes {{{' '.join(excludes)}}}")
    lines.append("set pin_sides {}")
    for side, patterns in PIN_SIDES.items():
        names = [port for port in base_ports if any(re.fullmatch(p.replace("*", ".*"), port) for p in patterns)]
        placed.update(names)
        lines.append(f"dict set pin_sides {side} {{{' '.join(names)}}}")
    missing = [port for port in base_ports if port not in placed]
    if missing:
        sys.exit(f"floorplan: ports without a side: {missing}")
    if args.pins_from:
        lines.append(f"# Pins copied from {args.pins_from}")
        lines.append(f"set pin_places {{{' '.join(read_pin_places(args.pins_from, ports))}}}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:3]))


if __name__ == "__main__":
    main()
