#!/usr/bin/env python3
"""Holds the placed qrd block and the layout settings to the floorplan and scan targets."""

import argparse
import gzip
import json
import re
import statistics
import sys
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
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "units": units}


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
    missing = scan_flops - seen
    check_result.expect(not missing, f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    if chains_file:
        listed = [int(line.split()[2]) for line in Path(chains_file).read_text().splitlines() if line.strip()]
        check_result.expect(sorted(listed) == sorted(lengths), "the flow's chain report differs from the layout")
    return figures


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
    scale = breaks.get("die_scale")
    if scale:
        for part in (layout, floorplan):
            part["die"] = [value * scale for value in part["die"]]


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
    args = parser.parse_args()

    lef = read_lef(args.lef)
    layout = read_def(args.placed)
    floorplan = read_def(args.floorplan_def)
    settings = read_settings(args.settings)
    if args.breaks:
        apply_breaks(layout, floorplan, settings, args.breaks)

    result = Check()
    figures = check(layout, lef, settings, floorplan, None if args.breaks else args.chains, result, args.grade)
    for key, value in figures.items():
        print(f"{key}: {value}")
    if args.expect_fail:
        for key, message in result.failures:
            print(f"FAIL {message}")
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
