#!/usr/bin/env python3
"""Holds the placed qrd block and the layout settings to the floorplan and scan targets."""

import argparse
import gzip
import json
import re
import statistics
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

UTILISATION = 0.48
UTILISATION_TOLERANCE = 0.01
ASPECT_MAX = 1.2
CHAINS = 16
SLVT_SHARE_MAX = 0.25
SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]

PIN_SIDES = {
    "bottom": ["clk", "rst_n", "s_axis_*", "m_axis_*"],
    "left": ["up_*"],
    "right": ["dn_*"],
    "top": ["ring_*", "scan_*"],
}

# bank orientations with the control pins toward the middle of the die
BANK_ORIENT = {
    "l0": "FN", "l1": "N", "l2": "S", "l3": "FS",
    "p0": "S", "p1": "FN", "f0": "FS", "f1": "N",
}
BANK_MACRO = "fakeram_256x64"
CONTROL_PIN = "clk"

# spare cells are named spare_ISLAND_KIND_INDEX, with the island a number or "ring"
SPARE_NAME = re.compile(r"spare_(\w+?)_([a-z]+\d*)_(\d+)")

# read registers beside the pin edge, crossbar registers 40 to 80 um from the pins that they drive (medians)
READ_REGISTER_MAX_UM = 10.0
CROSSBAR_REGISTER_UM = (40.0, 80.0)


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(paths):
    """Sizes and classes of every macro, and the pin boxes of the bank macro."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            macro = pin = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"class": None, "size": None, "pins": {}}
                elif macro and words[0] == "CLASS" and cells[macro]["class"] is None:
                    cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    cells[macro].setdefault("directions", {})[pin] = words[1].rstrip(";")
                elif macro and pin and words[0] == "RECT" and pin not in cells[macro]["pins"]:
                    cells[macro]["pins"][pin] = tuple(float(word) for word in words[1:5])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M)

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+))?", entry, re.S)
        if not match:
            continue
        name, master, status, x, y, orient = match.groups()
        components[name] = {
            "master": master,
            "status": status,
            "x": float(x) / units if x else None,
            "y": float(y) / units if y else None,
            "orient": orient,
        }

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        if name and place:
            pins[name.group(1)] = {
                "layer": layer.group(1) if layer else None,
                "x": float(place.group(1)) / units,
                "y": float(place.group(2)) / units,
            }

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        nets[name.group(1)] = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", entry)
    regions = []
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        for box in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry):
            regions.append(tuple(float(value) / units for value in box))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "units": units,
            "regions": regions}


def oriented_box(box, size, orient):
    """A pin box of an unturned macro, in the frame of the macro placed with its lower left corner at 0."""
    x0, y0, x1, y1 = box
    width, height = size
    if orient == "N":
        return x0, y0, x1, y1
    if orient == "FN":
        return width - x1, y0, width - x0, y1
    if orient == "S":
        return width - x1, height - y1, width - x0, height - y0
    if orient == "FS":
        return x0, height - y1, x1, height - y0
    raise ValueError(orient)


def base_name(port):
    return re.sub(r"\\?\[\d+\\?\]$", "", port)


class Check:
    def __init__(self):
        self.failures = []

    # A key names a target that can stand as a listed miss in the open items.
    def expect(self, condition, message, key=None):
        if not condition:
            self.failures.append((key, message))
        return condition


def read_pending(path):
    """Keys of the open-item rows that belong to the project's own checks (no colon in the key)."""
    keys = set()
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words and ":" not in words[0]:
                keys.add(words[0])
    return keys


def check(layout, lef, settings, floorplan, chains_file, check_result, grade=None):
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    components = layout["components"]
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0
    figures = {}

    # Outline and utilisation at the floorplan: cells (as scan flops), taps and banks over the core
    margin = float(settings["core_margin"])
    core_width, core_height = die_width - 2 * margin, die_height - 2 * margin
    core_area = core_width * core_height
    aspect = max(core_width, core_height) / min(core_width, core_height)
    figures["core_um"] = f"{core_width:.2f} x {core_height:.2f}"
    figures["aspect"] = round(aspect, 3)
    check_result.expect(aspect <= ASPECT_MAX, f"aspect ratio {aspect:.3f} is over {ASPECT_MAX}")
    frozen = (float(settings["frozen_core_width"]), float(settings["frozen_core_height"]))
    check_result.expect(abs(core_width - frozen[0]) < 0.01 and abs(core_height - frozen[1]) < 0.01,
                        f"core {core_width:.2f} x {core_height:.2f} um is not the frozen {frozen[0]} x {frozen[1]} um")

    def area(parts):
        total = 0.0
        for component in parts.values():
            size = lef.get(component["master"], {}).get("size")
            if size:
                total += size[0] * size[1]
        return total

    at_floorplan = area(floorplan["components"]) / core_area
    placed = area(components) / core_area
    figures["utilisation_floorplan_pct"] = round(100 * at_floorplan, 2)
    figures["utilisation_placed_pct"] = round(100 * placed, 2)
    # A speed grade builds a larger netlist into the outline that the 48% of the frozen netlist set, so its
    # utilisation is only held under the placement density.
    if grade:
        density = float(settings["place_density"])
        check_result.expect(at_floorplan <= density,
                            f"grade {grade}: utilisation at the floorplan is {100 * at_floorplan:.1f}%, over the "
                            f"placement density of {100 * density:.0f}%", key="utilisation")
    else:
        check_result.expect(abs(at_floorplan - UTILISATION) <= UTILISATION_TOLERANCE,
                            f"utilisation at the floorplan is {100 * at_floorplan:.1f}%, not {100 * UTILISATION:.0f}%",
                            key="utilisation")
    check_result.expect(abs(float(settings["core_utilisation"]) - UTILISATION) < 1e-9,
                        f"core_utilisation setting is {settings['core_utilisation']}")
    check_result.expect(float(settings["core_aspect"]) <= ASPECT_MAX, f"core_aspect setting is {settings['core_aspect']}")

    # Threshold mix: SLVT at most a quarter of the standard cells, taps aside
    logic = [component["master"] for component in components.values()
             if lef.get(component["master"], {}).get("class") == "CORE"]
    slvt = sum(1 for master in logic if master.endswith("_ASAP7_75t_SL"))
    share = slvt / max(1, len(logic))
    figures["slvt_pct"] = round(100 * share, 2)
    check_result.expect(share <= SLVT_SHARE_MAX, f"SLVT is {100 * share:.1f}% of cells, over {100 * SLVT_SHARE_MAX:.0f}%")

    # Every instance placed
    unplaced = [name for name, component in components.items() if component["status"] is None]
    check_result.expect(not unplaced, f"{len(unplaced)} instances unplaced, such as {unplaced[:3]}")

    # Banks: long side upright, control pins toward the middle of the die
    halo = float(settings["macro_halo"])
    middle_x, middle_y = (die_x0 + die_x1) / 2, (die_y0 + die_y1) / 2
    banks = {name: component for name, component in components.items() if component["master"] == BANK_MACRO}
    check_result.expect(len(banks) == 8, f"{len(banks)} banks placed, not 8")
    halos = []
    for name, bank in banks.items():
        found = re.search(r"u_bank_(\w+?)[./]", name)
        label = found.group(1) if found else name
        orient = bank["orient"]
        check_result.expect(bank["status"] in ("FIXED", "FIRM", "COVER"), f"bank {label} is not fixed")
        check_result.expect(orient in ("N", "FN", "S", "FS"), f"bank {label} is turned {orient}, long side not upright")
        check_result.expect(BANK_ORIENT.get(label) == orient,
                            f"bank {label} is {orient}, expected {BANK_ORIENT.get(label)}")
        width, height = lef[BANK_MACRO]["size"]
        if orient in ("N", "FN", "S", "FS"):
            x0, y0, x1, y1 = oriented_box(lef[BANK_MACRO]["pins"][CONTROL_PIN], (width, height), orient)
            pin_x, pin_y = bank["x"] + (x0 + x1) / 2, bank["y"] + (y0 + y1) / 2
            centre_x, centre_y = bank["x"] + width / 2, bank["y"] + height / 2
            toward_x = (pin_x - centre_x) * (middle_x - centre_x) > 0
            toward_y = (pin_y - centre_y) * (middle_y - centre_y) > 0
            check_result.expect(toward_x and toward_y, f"bank {label}: control pins face away from the middle")
        halos.append((label, bank["x"] - halo, bank["y"] - halo, bank["x"] + width + halo, bank["y"] + height + halo))

    # Bank registers, by the distance from each register to the bank pin that it reads or drives
    bank_pins = lef[BANK_MACRO]["pins"]
    width, height = lef[BANK_MACRO]["size"]
    read_medians, crossbar_medians = [], []
    for name, bank in banks.items():
        found = re.search(r"u_bank_(\w+?)[./]", name)
        if not found or bank["orient"] not in ("N", "FN", "S", "FS"):
            continue
        label = found.group(1)

        def distance(register, pin):
            x0, y0, x1, y1 = oriented_box(bank_pins[pin], (width, height), bank["orient"])
            return abs(register["x"] - bank["x"] - (x0 + x1) / 2) + abs(register["y"] - bank["y"] - (y0 + y1) / 2)

        edge_x = bank["x"] + oriented_box(bank_pins["rd_out[0]"], (width, height), bank["orient"])[0]
        reads, drives = [], []
        for register_name, register in components.items():
            match = re.fullmatch(rf"u_bank_{label}\.read_data_q\\?\[(\d+)\\?\].*", register_name)
            if match and register["x"] is not None:
                beyond = max(0.0, bank["y"] - register["y"], register["y"] - bank["y"] - height)
                reads.append(abs(register["x"] - edge_x) + beyond)
            match = re.fullmatch(rf"u_shuffle\.bank_{label}_(addr|wdata)_q\\?\[(\d+)\\?\].*", register_name)
            if match and register["x"] is not None:
                pin = {"addr": "addr_in", "wdata": "wd_in"}[match.group(1)]
                drives.append(distance(register, f"{pin}[{match.group(2)}]"))
        if not check_result.expect(reads and drives, f"bank {label}: read or crossbar registers not found"):
            continue
        read_median, drive_median = statistics.median(reads), statistics.median(drives)
        read_medians.append(read_median)
        crossbar_medians.append(drive_median)
        check_result.expect(read_median <= READ_REGISTER_MAX_UM,
                            f"bank {label}: read registers {read_median:.0f} um from the pin edge")
        check_result.expect(CROSSBAR_REGISTER_UM[0] <= drive_median <= CROSSBAR_REGISTER_UM[1],
                            f"bank {label}: crossbar registers {drive_median:.0f} um from the bank's inputs")
    if read_medians:
        figures["read_register_um"] = f"{min(read_medians):.0f} to {max(read_medians):.0f}"
        figures["crossbar_register_um"] = f"{min(crossbar_medians):.0f} to {max(crossbar_medians):.0f}"

    # Keep-outs: no standard cell inside a bank's halo
    intruders = []
    for name, component in components.items():
        cell = lef.get(component["master"])
        if not cell or component["x"] is None or cell["class"] == "BLOCK":
            continue
        width, height = cell["size"]
        for label, x0, y0, x1, y1 in halos:
            if component["x"] < x1 - 1e-6 and component["x"] + width > x0 + 1e-6 and \
                    component["y"] < y1 - 1e-6 and component["y"] + height > y0 + 1e-6:
                intruders.append(f"{name} in bank {label}'s keep-out")
    check_result.expect(not intruders, f"{len(intruders)} cells in keep-outs, such as {intruders[:3]}")

    # Pin sides
    tolerance = 1.0
    for port, pin in layout["pins"].items():
        if port in ("VDD", "VSS"):
            continue
        sides = [side for side, patterns in PIN_SIDES.items()
                 if any(re.fullmatch(pattern.replace("*", ".*"), base_name(port)) for pattern in patterns)]
        if not check_result.expect(len(sides) == 1, f"port {port} has no single side"):
            continue
        side = sides[0]
        on_side = {
            "bottom": pin["y"] <= die_y0 + tolerance,
            "top": pin["y"] >= die_y1 - tolerance,
            "left": pin["x"] <= die_x0 + tolerance,
            "right": pin["x"] >= die_x1 - tolerance,
        }[side]
        check_result.expect(on_side, f"port {port} is not on the {side} edge")
        check_result.expect(pin["layer"] in SIGNAL_LAYERS, f"port {port} is on {pin['layer']}")

    # Routing layers of the flow
    for key in ("min_signal_layer", "max_signal_layer", "min_clock_layer", "max_clock_layer"):
        check_result.expect(settings.get(key) in SIGNAL_LAYERS, f"{key} is {settings.get(key)}, outside M1 to M7")

    # Scan chains, traced through the placed netlist from scan_in to scan_out
    nets = layout["nets"]
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    loads = {}
    for net, pins in nets.items():
        loads[net] = [(inst, pin) for inst, pin in pins if inst != "PIN"]
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    lengths = []
    seen = set()

    def next_stage(net):
        """The scan flop, lockup latch or scan output that a net reaches through buffers and inverters."""
        found = []
        frontier = [net]
        for _ in range(8):
            following = []
            for current in frontier:
                for inst, pin in nets.get(current, []):
                    if inst == "PIN":
                        if base_name(pin) == "scan_out":
                            found.append(("out", pin))
                        continue
                    master = components[inst]["master"]
                    if pin == "SI" and inst in scan_flops:
                        found.append(("flop", inst))
                    elif pin == "D" and master.startswith("DLL"):
                        found.append(("latch", inst))
                    elif pin == "A" and re.match(r"(CK)?(BUF|INV)|HB", master):
                        following.append(pin_net.get((inst, "Y")))
            frontier = [net for net in following if net]
            if not frontier:
                break
        return found

    for index in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{index}]")) or pin_net.get(("PIN", f"scan_in\\[{index}\\]"))
        length = 0
        reached_out = False
        for _ in range(len(scan_flops) + 16):
            if net is None:
                break
            found = next_stage(net)
            stages = [entry for entry in found if entry[0] in ("flop", "latch")]
            if len(stages) == 1 and stages[0][0] == "flop":
                seen.add(stages[0][1])
                length += 1
                net = pin_net.get((stages[0][1], "QN"))
            elif len(stages) == 1:
                net = pin_net.get((stages[0][1], "Q"))
            else:
                reached_out = not stages and any(kind == "out" for kind, _ in found)
                break
        check_result.expect(reached_out, f"chain {index} does not reach a scan_out pin")
        lengths.append(length)
    figures["chain_lengths"] = f"{min(lengths)} to {max(lengths)}"
    check_result.expect(max(lengths) - min(lengths) <= 1, f"chains are {min(lengths)} to {max(lengths)} flops long")
    # Spare flops join the chains at the clock tree stage, and stand tied low until then.
    missing = {name for name in scan_flops - seen if not SPARE_NAME.fullmatch(name)}
    check_result.expect(not missing, f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    if chains_file:
        listed = [int(line.split()[2]) for line in Path(chains_file).read_text().splitlines() if line.strip()]
        check_result.expect(sorted(listed) == sorted(lengths), "the flow's chain report differs from the layout")

    figures.update(check_spares(layout, lef, settings, check_result, seen))
    return figures


def spare_kind(cell):
    """Kind of a spare cell, as its instance names it: NAND2x1 is nand2, SDFHx1 is sdfh."""
    return re.sub(r"x[0-9p]+$", "", cell).lower()


def closed_areas(banks, settings, regions):
    """Boxes closed to islands: each bank grown by the clearance, the channel between the two banks of a side, and
    the banks' register regions. Returns the bank boxes, the channels and all of them."""
    clearance = float(settings["spare_bank_clearance"])
    widest = 2 * float(settings["bank_channel"])
    grown = [(x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance) for x0, y0, x1, y1 in banks]
    channels = []
    for index, (ax0, ay0, ax1, ay1) in enumerate(banks):
        for bx0, by0, bx1, by1 in banks[index + 1:]:
            gap_x0, gap_x1 = min(ax1, bx1), max(ax0, bx0)
            gap_y0, gap_y1 = min(ay1, by1), max(ay0, by0)
            if gap_y0 > gap_y1 and 0 < gap_x1 - gap_x0 <= widest:
                channels.append((gap_x0, gap_y1 - clearance, gap_x1, gap_y0 + clearance))
            if gap_x0 > gap_x1 and 0 < gap_y1 - gap_y0 <= widest:
                channels.append((gap_x1 - clearance, gap_y0, gap_x0 + clearance, gap_y1))
    return grown, channels, grown + channels + list(regions)


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def check_spares(layout, lef, settings, check_result, chained):
    """Spare islands: the mix of each island, the clocks and tie nets of its cells, its shape and place, and the
    distance from every standard cell to a spare flop of clk."""
    components, nets = layout["components"], layout["nets"]
    figures = {}
    row_height = float(settings["row_height"])
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def box_of(name):
        component = components[name]
        width, height = lef[component["master"]]["size"]
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    def centre_of(name):
        x0, y0, x1, y1 = box_of(name)
        return (x0 + x1) / 2, (y0 + y1) / 2

    islands = {}
    for name, component in components.items():
        match = SPARE_NAME.fullmatch(name)
        if match and component["x"] is not None and component["master"] in lef:
            islands.setdefault(match.group(1), []).append((name, match.group(2)))
    if not check_result.expect(islands, "no spare cells found"):
        return figures
    ring = settings["spare_ring_unit"]
    if not check_result.expect("ring" in islands, "no ring island of spare flops"):
        return figures

    # Mix of each island
    island_mix = Counter(spare_kind(cell) for cell in settings["spare_island_lower"].split() +
                         settings["spare_island_upper"].split())
    ring_mix = Counter({"tielo": 1, "sdfh": int(settings["spare_ring_flops"])})
    flavour = f"_ASAP7_75t_{settings['spare_flavour']}"
    for island, cells in islands.items():
        mix = Counter(kind for name, kind in cells)
        expected = ring_mix if island == "ring" else island_mix
        check_result.expect(mix == expected, f"spare island {island} holds {dict(mix)}, not {dict(expected)}")
        for name, kind in cells:
            if kind != "sdfh":
                check_result.expect(components[name]["master"].endswith(flavour),
                                    f"spare {name} is {components[name]['master']}, not of flavour {flavour}")
    by_type = Counter(components[name]["master"].split("_ASAP7")[0] for cells in islands.values() for name, _ in cells)
    figures["spare_islands"] = len(islands)
    figures["spare_cells"] = " ".join(f"{cell} {count}" for cell, count in sorted(by_type.items()))
    figures["spare_area_um2"] = round(sum((box_of(name)[2] - box_of(name)[0]) * (box_of(name)[3] - box_of(name)[1])
                                          for cells in islands.values() for name, _ in cells), 1)

    # Clocks: the clk port's own net for the grid's flops, the ring clock multiplexer's output for the ring island's
    clock_net = pin_net.get(("PIN", "clk"))
    ring_nets = {net for net, pins in nets.items()
                 if any(inst.startswith("u_ring_clock_mux.") and pin == "Y" for inst, pin in pins)}
    clocks = Counter()
    for island, cells in islands.items():
        for name, kind in cells:
            if kind != "sdfh":
                continue
            net = pin_net.get((name, "CLK"))
            domain = "ring" if net in ring_nets else "clk" if net == clock_net else None
            clocks[domain] += 1
            wanted = "ring" if island == "ring" else "clk"
            check_result.expect(domain == wanted, f"spare flop {name} is clocked by {net}, not on the {wanted} root")
    figures["spare_flops"] = f"{clocks['clk']} on clk, {clocks['ring']} on the ring clock"

    # Scan enable, through the buffers and inverter pairs of its tree
    def from_port(net, port):
        inversions = 0
        for _ in range(16):
            if net is None:
                return False
            if ("PIN", port) in nets.get(net, []):
                return inversions % 2 == 0
            drivers = [inst for inst, pin in nets.get(net, []) if inst != "PIN" and pin == "Y" and
                       re.match(r"(BUF|HB|INV)", components[inst]["master"])]
            if len(drivers) == 1 and components[drivers[0]]["master"].startswith("INV"):
                inversions += 1
            net = pin_net.get((drivers[0], "A")) if len(drivers) == 1 else None
        return False

    # Tie nets: every input of a logic spare, and a flop's D (and SI, until it is stitched), on the island's own
    # tie-low net, which reaches no other cell
    for island, cells in islands.items():
        names = {name for name, _ in cells}
        ties = [name for name, kind in cells if kind == "tielo"]
        tie_net = pin_net.get((ties[0], "L")) if ties else None
        if not check_result.expect(tie_net, f"spare island {island} has no tie-low net"):
            continue
        strangers = sorted(inst for inst, pin in nets[tie_net] if inst not in names)
        check_result.expect(not strangers, f"tie net {tie_net} of spare island {island} reaches {strangers[:3]}")
        for name, kind in cells:
            master = lef[components[name]["master"]]
            inputs = [pin for pin, direction in master.get("directions", {}).items() if direction == "INPUT"]
            if kind == "sdfh":
                inputs = ["D"] + ([] if name in chained else ["SI"])
                check_result.expect(from_port(pin_net.get((name, "SE")), "scan_en"),
                                    f"spare flop {name} is not enabled by scan_en")
            for pin in inputs:
                check_result.expect(pin_net.get((name, pin)) == tie_net,
                                    f"spare {name} pin {pin} is on {pin_net.get((name, pin))}, not on {tie_net}")

    # Shape: two neighbouring rows at most, and the cells of each row abutting
    for island, cells in islands.items():
        rows = {}
        for name, _ in cells:
            rows.setdefault(round(components[name]["y"], 3), []).append(box_of(name))
        heights = sorted(rows)
        compact = len(heights) <= 2 and heights[-1] - heights[0] <= row_height + 1e-6
        for boxes in rows.values():
            boxes.sort()
            compact &= all(abs(right[0] - left[2]) < 1e-6 for left, right in zip(boxes, boxes[1:]))
        check_result.expect(compact, f"spare island {island} is not two rows of abutting cells")

    # Places: out of the closed areas, and a quarter pitch apart, but for the ring island, which stands beside
    # whichever island is nearest the ring hop
    bank_boxes = [box_of(name) for name, component in components.items() if component["master"] == BANK_MACRO]
    grown, channels, closed = closed_areas(bank_boxes, settings, layout["regions"])
    centres = {}
    for island, cells in islands.items():
        points = [centre_of(name) for name, _ in cells]
        centres[island] = (statistics.mean(x for x, _ in points), statistics.mean(y for _, y in points))
        boxes = [box_of(name) for name, _ in cells]
        hit = [area for area in closed for box in boxes
               if box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]]
        check_result.expect(not hit, f"spare island {island} stands in a bank channel, halo or register region")
    spacing = float(settings["spare_pitch"]) / 4
    names = sorted(island for island in centres if island != "ring")
    closest = min((abs(centres[a][0] - centres[b][0]) + abs(centres[a][1] - centres[b][1]), a, b)
                  for index, a in enumerate(names) for b in names[index + 1:])
    figures["spare_spacing_um"] = round(closest[0], 1)
    check_result.expect(closest[0] >= spacing,
                        f"spare islands {closest[1]} and {closest[2]} stand {closest[0]:.1f} um apart, under {spacing} um")

    # Ring island beside the ring hop
    ring_flops = [centre_of(name) for name, component in components.items()
                  if name.startswith(f"{ring}.") and component["master"].startswith("SDFH")]
    if check_result.expect(ring_flops, f"no flops of {ring}"):
        median = (statistics.median(x for x, _ in ring_flops), statistics.median(y for _, y in ring_flops))
        gap = abs(centres["ring"][0] - median[0]) + abs(centres["ring"][1] - median[1])
        figures["spare_ring_island_um"] = round(gap, 1)
        check_result.expect(gap <= float(settings["spare_ring_reach"]),
                            f"the ring island stands {gap:.1f} um from {ring}, over {settings['spare_ring_reach']} um")

    # Distance from every standard cell to a spare flop of clk, longer inside the bank channels
    flops = [centre_of(name) for island, cells in islands.items() if island != "ring"
             for name, kind in cells if kind == "sdfh" and pin_net.get((name, "CLK")) == clock_net]
    limits = float(settings["spare_distance"]), float(settings["spare_channel_distance"])
    worst = [(0.0, None), (0.0, None)]
    if check_result.expect(flops, "no spare flop on clk"):
        for name, component in components.items():
            cell = lef.get(component["master"])
            if not cell or cell["class"] != "CORE" or component["x"] is None or SPARE_NAME.fullmatch(name):
                continue
            x, y = centre_of(name)
            in_channel = any(inside(x, y, channel) for channel in channels)
            distance = min(abs(x - flop_x) + abs(y - flop_y) for flop_x, flop_y in flops)
            worst[in_channel] = max(worst[in_channel], (distance, name))
        # Spare flops within the channel distance of each control unit, since the output stream port, the
        # registers and the ring hop stand in the bank channels, where no island may stand.
        reach = {}
        for unit in settings["spare_control_units"].split():
            unit_flops = [centre_of(name) for name, component in components.items()
                          if name.startswith(f"{unit}.") and component["master"].startswith("SDFH")]
            if not check_result.expect(unit_flops, f"no flops of {unit}"):
                continue
            median = (statistics.median(x for x, _ in unit_flops), statistics.median(y for _, y in unit_flops))
            reach[unit] = sum(1 for flop_x, flop_y in flops
                              if abs(flop_x - median[0]) + abs(flop_y - median[1]) <= limits[1])
            check_result.expect(reach[unit] >= int(settings["spare_unit_flops"]),
                                f"{reach[unit]} spare flops of clk within {limits[1]} um of {unit}, under "
                                f"{settings['spare_unit_flops']}")
        figures["spare_flops_near_units"] = " ".join(f"{unit} {count}" for unit, count in reach.items())
        figures["spare_distance_um"] = f"{worst[0][0]:.1f} outside the bank channels, {worst[1][0]:.1f} inside"
        for (distance, name), limit, where in zip(worst, limits, ("outside", "inside")):
            check_result.expect(distance <= limit, f"cell {name} {where} the bank channels is {distance:.1f} um "
                                                   f"from a spare flop of clk, over {limit} um")
    return figures


def write_spare_map(path, layout, lef, settings, width=800):
    """Picture of the placed core: closed areas dark red, cells grey, banks green, islands of clk yellow and the ring
    island magenta, each island drawn a pixel larger all round so that it shows."""
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    scale = width / (die_x1 - die_x0)
    height = int(round((die_y1 - die_y0) * scale))
    pixels = bytearray(width * height * 3)

    def fill(box, colour, grow=0):
        x0 = max(0, int((box[0] - die_x0) * scale) - grow)
        x1 = min(width, max(x0 + 1, int((box[2] - die_x0) * scale)) + grow)
        y0 = max(0, int((die_y1 - box[3]) * scale) - grow)
        y1 = min(height, max(y0 + 1, int((die_y1 - box[1]) * scale)) + grow)
        for y in range(y0, y1):
            pixels[(y * width + x0) * 3:(y * width + x1) * 3] = bytes(colour) * (x1 - x0)

    components = layout["components"]
    boxes = {}
    for name, component in components.items():
        cell = lef.get(component["master"])
        if cell and cell["size"] and component["x"] is not None:
            boxes[name] = (component["x"], component["y"], component["x"] + cell["size"][0],
                           component["y"] + cell["size"][1])
    banks = [box for name, box in boxes.items() if components[name]["master"] == BANK_MACRO]
    for area in closed_areas(banks, settings, layout["regions"])[2]:
        fill(area, (70, 20, 20))
    for name, box in boxes.items():
        if lef[components[name]["master"]]["class"] == "CORE" and not SPARE_NAME.fullmatch(name):
            fill(box, (120, 120, 120))
    for box in banks:
        fill(box, (150, 200, 120))
    for name, box in boxes.items():
        match = SPARE_NAME.fullmatch(name)
        if match:
            fill(box, (230, 40, 230) if match.group(1) == "ring" else (250, 220, 40), grow=1)

    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) +
                           chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def apply_breaks(layout, floorplan, settings, path):
    """Edits a copy of the inputs, as a case that the check has to refuse."""
    breaks = json.loads(Path(path).read_text())
    for name, orient in breaks.get("orient", {}).items():
        layout["components"][name]["orient"] = orient
    for port, side in breaks.get("pin_side", {}).items():
        pin = layout["pins"][port]
        x0, y0, x1, y1 = layout["die"]
        pin["x"], pin["y"] = {"top": (pin["x"], y1), "bottom": (pin["x"], y0),
                              "left": (x0, pin["y"]), "right": (x1, pin["y"])}[side]
    flavour = breaks.get("slvt_share")
    if flavour:
        logic = [component for component in layout["components"].values() if component["master"].endswith("_ASAP7_75t_L")]
        for component in logic[: int(flavour * len(layout["components"]))]:
            component["master"] = component["master"][:-1] + "SL"
    for key, value in breaks.get("settings", {}).items():
        settings[key] = value
    # a chain is cut at its head, behind any buffers on its scan_in net
    for index in breaks.get("cut_chains", []):
        frontier = [net for net, pins in layout["nets"].items() if ("PIN", f"scan_in[{index}]") in pins]
        while frontier:
            net = frontier.pop()
            layout["nets"][net] = [pin for pin in layout["nets"][net] if pin[1] != "SI"]
            for inst, pin in layout["nets"][net]:
                if inst != "PIN" and pin == "A" and re.match(r"(CK)?(BUF|INV)", layout["components"][inst]["master"]):
                    frontier += [other for other, pins in layout["nets"].items() if (inst, "Y") in pins]
    for bank in breaks.get("crowd_banks", []):
        target = next(component for name, component in layout["components"].items()
                      if f"u_bank_{bank}." in name and component["master"] == BANK_MACRO)
        cell = next(component for component in layout["components"].values() if component["master"].startswith("SDFH"))
        cell["x"], cell["y"] = target["x"] + 1.0, target["y"] + 1.0
    for bank in breaks.get("crossbar_at_banks", []):
        target = next(component for name, component in layout["components"].items()
                      if f"u_bank_{bank}." in name and component["master"] == BANK_MACRO)
        for name, component in layout["components"].items():
            if name.startswith(f"u_shuffle.bank_{bank}_"):
                component["x"], component["y"] = target["x"], target["y"]
    apply_spare_breaks(layout, breaks.get("spares", {}))
    scale = breaks.get("die_scale")
    if scale:
        for part in (layout, floorplan):
            part["die"] = [value * scale for value in part["die"]]


def apply_spare_breaks(layout, breaks):
    """Spare islands broken one rule at a time: a cell removed, the ring flops moved to clk, islands moved into a
    channel or onto a neighbour, islands dropped around a point and around a control unit, an input tied to another
    island, a cell moved
    out of its row, the ring island moved away from the ring hop and a flop's scan enable left open."""
    components, nets = layout["components"], layout["nets"]

    def island_cells(island):
        return [name for name in components if (match := SPARE_NAME.fullmatch(name)) and match.group(1) == island]

    def move(names, dx, dy):
        for name in names:
            components[name]["x"] += dx
            components[name]["y"] += dy

    for name in breaks.get("remove_cells", []):
        del components[name]
    # Islands around a control unit go first, before any island is moved near it.
    if "drop_around" in breaks:
        unit, radius = breaks["drop_around"]
        places = [(component["x"], component["y"]) for name, component in components.items()
                  if name.startswith(f"{unit}.") and component["master"].startswith("SDFH")]
        x, y = statistics.median(p[0] for p in places), statistics.median(p[1] for p in places)
        dropped = {SPARE_NAME.fullmatch(name).group(1) for name, component in components.items()
                   if SPARE_NAME.fullmatch(name) and abs(component["x"] - x) + abs(component["y"] - y) <= radius}
        for island in dropped - {"ring"}:
            for name in island_cells(island):
                del components[name]
    if breaks.get("ring_flops_on_clk"):
        clock_net = next(net for net, pins in nets.items() if ("PIN", "clk") in pins)
        for name in island_cells("ring"):
            for net, pins in nets.items():
                if (name, "CLK") in pins:
                    pins.remove((name, "CLK"))
                    nets[clock_net].append((name, "CLK"))
                    break
    if "into_channel" in breaks:
        names = island_cells(breaks["into_channel"])
        banks = [component for component in components.values() if component["master"] == BANK_MACRO]
        south = sorted(banks, key=lambda bank: (bank["y"], bank["x"]))[:2]
        target_x = (south[0]["x"] + south[1]["x"]) / 2 + 8.0
        move(names, target_x - components[names[0]]["x"], south[0]["y"] + 20.0 - components[names[0]]["y"])
    if "crowd" in breaks:
        anchor, moved = breaks["crowd"]
        names = island_cells(moved)
        move(names, components[island_cells(anchor)[0]]["x"] + 3.0 - components[names[0]]["x"],
             components[island_cells(anchor)[0]]["y"] - components[names[0]]["y"])
    if "drop_near" in breaks:
        x, y, radius = breaks["drop_near"]
        dropped = {SPARE_NAME.fullmatch(name).group(1) for name, component in components.items()
                   if SPARE_NAME.fullmatch(name) and abs(component["x"] - x) + abs(component["y"] - y) <= radius}
        for island in dropped - {"ring"}:
            for name in island_cells(island):
                del components[name]
    if "foreign_tie" in breaks:
        name, pin, net = breaks["foreign_tie"]
        for pins in nets.values():
            if (name, pin) in pins:
                pins.remove((name, pin))
        nets[net].append((name, pin))
    if "scatter" in breaks:
        move(island_cells(breaks["scatter"])[:1], 5.0, 0.0)
    if "ring_away" in breaks:
        move(island_cells("ring"), *breaks["ring_away"])
    for name in breaks.get("scan_enable_off", []):
        for pins in nets.values():
            if (name, "SE") in pins:
                pins.remove((name, "SE"))
    # one inverter in front of a spare flop's enable
    for name in breaks.get("scan_enable_inverted", []):
        inverter = f"{name}_enable_inverter"
        components[inverter] = dict(components[name], master="INVx1_ASAP7_75t_L")
        for pins in nets.values():
            if (name, "SE") in pins:
                pins.remove((name, "SE"))
                pins.append((inverter, "A"))
        nets[f"{inverter}_out"] = [(inverter, "Y"), (name, "SE")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--break", dest="breaks")
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--pending", help="open items; a listed miss is reported as open, not failed")
    parser.add_argument("--grade", help="speed grade, whose utilisation is reported on the frozen outline")
    parser.add_argument("--spare-map", help="PNG picture of the closed areas and the spare islands")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    layout = read_def(args.placed)
    floorplan = read_def(args.floorplan_def)
    settings = read_settings(args.settings)
    if args.breaks:
        apply_breaks(layout, floorplan, settings, args.breaks)

    if args.spare_map:
        write_spare_map(args.spare_map, layout, lef, settings)
    result = Check()
    figures = check(layout, lef, settings, floorplan, None if args.breaks else args.chains, result, args.grade)
    for key, value in figures.items():
        print(f"{key}: {value}")
    if args.expect_fail:
        for key, message in result.failures:
            print(f"FAIL {message}")
        # Every rule that the broken case names must be among the failures.
        expected = json.loads(Path(args.breaks).read_text()).get("expect", []) if args.breaks else []
        unseen = [text for text in expected if not any(text in message for key, message in result.failures)]
        for text in unseen:
            print(f"floorplan check did not fail on '{text}', as the broken case expects")
        if unseen:
            return 1
        if result.failures:
            print(f"floorplan check refused the broken case ({len(result.failures)} failures), as it should")
            return 0
        print("floorplan check passed a case that it should refuse")
        return 1

    # A listed miss stays open, and a listed target that is met must leave the list.
    listed = read_pending(args.pending) & {"utilisation"}
    failed_keys = {key for key, message in result.failures}
    failing = 0
    for key, message in result.failures:
        if key in listed:
            print(f"OPEN {message} (listed in {args.pending})")
        else:
            print(f"FAIL {message}")
            failing += 1
    for key in sorted(listed - failed_keys):
        print(f"FAIL nothing fails under the open item {key} in {args.pending}: remove the row")
        failing += 1
    if failing:
        print("floorplan check FAILED")
    elif result.failures:
        print("floorplan check open: only listed misses")
    else:
        print("floorplan check passed")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
