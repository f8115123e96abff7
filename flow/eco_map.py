#!/usr/bin/env python3
"""Map a metal revision's logic onto the base layout's spare cells, and list the pin changes."""

import argparse
import math
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "SN", "CON", "GCLK"}


def fail(message):
    sys.exit(f"eco_map: {message}")


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Base layout
def read_def(path):
    places = {}
    masters = {}
    nets = {}
    ports = {}
    section = None
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M):
        for line in match.group(1).split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line, re.S)
            if found:
                name = unescape(found.group(1))
                masters[name] = found.group(2)
                places[name] = (int(found.group(3)), int(found.group(4)))
    match = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if match:
        for block in match.group(1).split(";\n"):
            found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", block)
            place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            if found and place:
                ports[unescape(found.group(1))] = (int(place.group(1)), int(place.group(2)))
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        fail(f"{path} has no NETS section")
    for block in match.group(1).split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head:
            continue
        name = unescape(head.group(1))
        connection_text = block.split("+", 1)[0]
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connection_text)]
        nets[name] = pins
    return places, masters, nets, ports


# Logic to map
def read_logic(path):
    text = open(path).read()
    module = re.search(r"module\s+\w+\s*\((.*?)\);(.*)endmodule", text, re.S)
    if not module:
        fail(f"{path} holds no module")
    body = module.group(2)
    inputs = []
    outputs = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in [n.strip() for n in names.split(",")]:
            if width:
                high, low = [int(v) for v in width[1:-1].split(":")]
                bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                bits = [name]
            (inputs if direction == "input" else outputs).extend(bits)
    cells = []
    for master, name, pins in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\?\S+)\s*\((.*?)\);", body, re.S | re.M):
        connections = dict(re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", pins))
        cells.append({"master": master, "name": unescape(name), "pins": connections})
    return inputs, outputs, cells


def read_taps(path):
    taps = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        port, kind, target = line.split()
        taps[port] = (kind, target)
    return taps


class Base:
    def __init__(self, def_path):
        self.places, self.masters, self.nets, self.ports = read_def(def_path)
        self.pin_net = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net

    def register(self, name):
        found = [inst for inst in self.places if inst.startswith(name + "$")]
        if len(found) != 1:
            fail(f"{len(found)} registers named {name}")
        return found[0]

    def driver(self, net):
        for inst, pin in self.nets[net]:
            if inst != "PIN" and pin in OUTPUT_PINS:
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets[net] if inst != "PIN" and pin not in OUTPUT_PINS]

    def net_place(self, net):
        driver = self.driver(net)
        if driver:
            return self.places[driver[0]]
        for inst, pin in self.nets[net]:
            if inst == "PIN":
                return self.ports[pin]
        fail(f"net {net} has no driver")


# Taps
def resolve_taps(base, taps, logic_inputs, logic_outputs, used):
    """Each input port gets the base nets it may use, each output port the register pin it drives."""
    inputs = {}
    cuts = {}
    for port, (kind, target) in taps.items():
        if kind == "qn":
            net = base.pin_net.get((base.register(target), "QN"))
            candidates = [net]
        elif kind == "d":
            net = base.pin_net.get((base.register(target), "D"))
            candidates = [net]
        elif kind == "load":
            register = base.register(target)
            own = base.pin_net[(register, "QN")]
            driver = base.driver(base.pin_net[(register, "D")])
            if not driver:
                fail(f"the D pin of {register} has no driver")
            others = [net for (inst, pin), net in base.pin_net.items() if inst == driver[0] and pin not in OUTPUT_PINS]
            if len(others) != 2 or own not in others:
                fail(f"{driver[0]} ({base.masters[driver[0]]}) is not a two-input gate of {register}'s output")
            candidates = [net for net in others if net != own]
        elif kind == "port":
            net = next((net for net, pins in base.nets.items() if ("PIN", target) in pins), None)
            if net is None:
                fail(f"no net on port {target}")
            loads = base.loads(net)
            if len(loads) == 1 and base.masters[loads[0][0]].startswith("BUF"):
                net = base.pin_net[(loads[0][0], "Y")]
            candidates = [net]
        elif kind == "reset":
            # Any net of the reset's buffer tree with the root's polarity will do.
            root = base.pin_net.get((target, "Y"))
            tree = [(root, 0)]
            for net, inversions in tree:
                for inst, pin in base.loads(net):
                    master = base.masters[inst]
                    if pin == "A" and (master.startswith("BUF") or master.startswith("INV")):
                        tree.append((base.pin_net[(inst, "Y")], inversions + master.startswith("INV")))
            candidates = [net for net, inversions in tree if inversions % 2 == 0]
        elif kind == "drive_d":
            cuts[port] = base.register(target)
            continue
        else:
            fail(f"unknown tap kind {kind} for {port}")
        if None in candidates or not candidates:
            fail(f"no net found for {port} ({kind} {target})")
        inputs[port] = candidates
    for port in logic_inputs:
        if port != "clk" and port in used and port not in inputs:
            fail(f"input {port} of the logic has no tap")
    for port in logic_outputs:
        if port not in cuts:
            fail(f"output {port} of the logic drives no register")
    return inputs, cuts


# Spares
def spare_inventory(base, exclude):
    spares = {}
    for inst, master in base.masters.items():
        if not inst.startswith("spare_") or any(re.fullmatch(pattern, inst) for pattern in exclude):
            continue
        # A spare flop may have taken any threshold flavour in the base's threshold step.
        kind = master.split("_ASAP7")[0] if master.startswith("SDF") else master
        spares.setdefault(kind, []).append(inst)
    return spares


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the base")
    parser.add_argument("--logic", required=True, help="the revision's logic, mapped onto the spare types")
    parser.add_argument("--taps", required=True, help="where each port of the logic meets the base")
    parser.add_argument("--flop", default="SDFHx1", help="spare flop that takes each flop of the logic")
    parser.add_argument("--exclude", action="append", default=[], help="spares not to use (regular expression)")
    parser.add_argument("--prefix", default="eco1_", help="prefix of the revision's new nets")
    parser.add_argument("--edits", required=True, help="pin changes, one 'instance pin net' a line")
    parser.add_argument("--report", required=True, help="the mapping, in reStructuredText")
    parser.add_argument("--revised", help="synthesized netlist of the patched RTL, for the registers' full names")
    parser.add_argument("--register-names", help="each spare flop in use and the register of the patched RTL it holds")
    args = parser.parse_args()

    base = Base(args.def_path)
    logic_inputs, logic_outputs, cells = read_logic(args.logic)
    taps = read_taps(args.taps)
    used = {net for cell in cells for net in cell["pins"].values()}
    inputs, cuts = resolve_taps(base, taps, logic_inputs, logic_outputs, used)
    spares = spare_inventory(base, args.exclude)

    # Nets of the logic
    # A port net is the base net that it taps, an output the new net that its register's D pin joins, and every
    # other net of the logic a new net.
    def logic_net(name):
        if name in inputs:
            return None
        if name in cuts:
            return args.prefix + re.sub(r"\W", "_", name)
        return args.prefix + re.sub(r"\W", "_", name.strip("_"))

    anchors = {}
    for port, candidates in inputs.items():
        anchors[port] = [base.net_place(net) for net in candidates]
    for port, register in cuts.items():
        anchors[port] = [base.places[register]]

    # Spare type of each cell
    for cell in cells:
        master = cell["master"]
        cell["spare_master"] = args.flop if master.startswith("DFF") else master
        if cell["spare_master"] not in spares:
            fail(f"no spare {cell['spare_master']} for {cell['name']} ({master})")
        if cell["pins"].get("CLK", "clk") != "clk":
            fail(f"{cell['name']} is clocked by {cell['pins']['CLK']}, not clk")

    # Targets
    # Each cell aims at the mean place of what it connects to, where a tapped net counts at its driver. A few
    # rounds settle cells that see only other cells of the logic.
    core = centroid([place for place in base.places.values()])
    places = {cell["name"]: core for cell in cells}
    members = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin == "CLK":
                continue
            members.setdefault(net, []).append(cell["name"])

    def target(cell):
        points = []
        for pin, net in cell["pins"].items():
            if pin == "CLK":
                continue
            if net in anchors:
                points.append(min(anchors[net], key=lambda point: distance(point, places[cell["name"]])))
            points.extend(places[other] for other in members.get(net, []) if other != cell["name"])
        return centroid(points) if points else core

    for _ in range(30):
        for cell in cells:
            places[cell["name"]] = target(cell)

    # Assignment
    # Flops go first, since they are fewest, then the cells nearest their targets' crowd. Two more rounds move a
    # cell to a nearer free spare once its neighbours have landed.
    free = {master: set(names) for master, names in spares.items()}
    chosen = {}
    order = sorted(cells, key=lambda cell: (not cell["master"].startswith("DFF"), cell["name"]))
    for round_number in range(3):
        for cell in order:
            aim = target(cell)
            if cell["name"] in chosen:
                free[cell["spare_master"]].add(chosen[cell["name"]])
            spare = min(free[cell["spare_master"]], key=lambda name: (distance(base.places[name], aim), name),
                        default=None)
            if spare is None:
                fail(f"no free {cell['spare_master']} left for {cell['name']}")
            free[cell["spare_master"]].remove(spare)
            chosen[cell["name"]] = spare
            places[cell["name"]] = base.places[spare]

    # Tap of a net with several candidates: the one nearest the cells that read it
    tap_net = {}
    for port, candidates in inputs.items():
        readers = [places[name] for name in members.get(port, [])]
        if not readers:
            continue
        aim = centroid(readers)
        tap_net[port] = min(candidates, key=lambda net: (distance(base.net_place(net), aim), net))

    # Pin changes
    # A spare flop's output already drives the next flop of its scan chain, so the logic's readers join that net,
    # and the chain stays as it is.
    flop_outputs = {}
    for cell in cells:
        if cell["master"].startswith("DFF"):
            flop_outputs[cell["pins"]["QN"]] = base.pin_net[(chosen[cell["name"]], "QN")]
    edits = []
    for cell in cells:
        spare = chosen[cell["name"]]
        for pin, net in cell["pins"].items():
            if pin == "CLK" or (cell["master"].startswith("DFF") and pin == "QN"):
                continue
            if net in tap_net:
                edits.append((spare, pin, tap_net[net]))
            elif net in flop_outputs:
                edits.append((spare, pin, flop_outputs[net]))
            else:
                edits.append((spare, pin, logic_net(net)))
    for port, register in cuts.items():
        edits.append((register, "D", logic_net(port)))
    with open(args.edits, "w") as handle:
        handle.write("# Written by flow/eco_map.py: instance, pin, net\n")
        # Names as the DEF writes them, with their brackets escaped
        for inst, pin, net in edits:
            handle.write(f"{escape(inst)} {pin} {escape(net)}\n")

    # Report
    microns = 1000.0
    lines = ["Spare cells of the revision", "===========================", "",
             f"{len(cells)} cells of the logic on spares, {len(cuts)} register inputs moved.", "",
             ".. list-table::", "   :header-rows: 1", "", "   * - cell of the logic", "     - type",
             "     - spare", "     - x, y (um)", "     - from its aim (um)"]
    for cell in sorted(cells, key=lambda cell: cell["name"]):
        spare = chosen[cell["name"]]
        x, y = base.places[spare]
        lines += [f"   * - ``{cell['name']}``", f"     - {cell['master']}", f"     - ``{spare}``",
                  f"     - {x / microns:.1f}, {y / microns:.1f}",
                  f"     - {distance(base.places[spare], target(cell)) / microns:.1f}"]
    lines += ["", ".. list-table::", "   :header-rows: 1", "", "   * - port", "     - base net", "     - meets"]
    for port in sorted(set(tap_net) | set(cuts)):
        kind, what = taps[port]
        net = tap_net.get(port, logic_net(port))
        lines += [f"   * - ``{port}``", f"     - ``{net}``", f"     - {kind} {what}"]
    open(args.report, "w").write("\n".join(lines) + "\n")
    # Register names
    if args.register_names:
        revised = re.findall(r"^\s*\w+_ASAP7_75t_\w+\s+\\?(\S+)\s*\(", open(args.revised).read(), re.M)
        with open(args.register_names, "w") as handle:
            handle.write("# Written by flow/eco_map.py: spare flop, register of the patched RTL\n")
            for cell in cells:
                if not cell["master"].startswith("DFF"):
                    continue
                leaf = cell["name"].split("$")[0]
                found = [name for name in revised if name.split("$")[0].endswith("." + leaf)]
                if len(found) != 1:
                    fail(f"{len(found)} registers of the patched RTL end in {leaf}")
                handle.write(f"{chosen[cell['name']]} {found[0]}\n")

    used = {}
    for cell in cells:
        used[cell["spare_master"]] = used.get(cell["spare_master"], 0) + 1
    for master, count in sorted(used.items()):
        print(f"eco_map: {count:3d} of {len(spares[master]):4d} spare {master} used")
    print(f"eco_map: {len(edits)} pin changes written to {args.edits}")


if __name__ == "__main__":
    main()
