#!/usr/bin/env python3
"""Registers of a revised netlist that differ from the base's, by name and by the function behind them."""

import argparse
import gzip
import random
import re
import sys

# Four groups of patterns, in which every input, register and bank output is 1 with a chance of 1/2, 1/4, 3/4
# and 1/16, so that wide conditions such as a decoded address are met too.
GROUP = 16384
PATTERNS = 4 * GROUP
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")


def fail(message):
    sys.exit(f"eco_diff: {message}")


# Cell functions
def read_functions(paths):
    """Output pins of each combinational cell, with their Liberty functions."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            if name in cells:
                continue
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function and re.search(r"direction\s*:\s*output", pin.group(2)):
                    outputs[pin.group(1)] = function.group(1)
            cells[name] = outputs
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over pin values held in a dict."""
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    expression = re.sub(r"(pins\['\w+'\])\s*'", r"~\1", expression)
    return compile(expression.strip(), "<liberty>", "eval")


# Netlists
def read_netlist(path):
    text = open(path).read()
    module = re.search(r"module\s+\w+\s*\((.*?)\);(.*)endmodule", text, re.S)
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
    assigns = dict((left.strip(), right.strip()) for left, right in
                   re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M))
    cells = []
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w\S*)\s*\((.*?)\);", body, re.S | re.M):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                # A bus pin, most significant bit first
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = net
        cells.append((master, name.strip().lstrip("\\"), connections))
    return inputs, outputs, assigns, cells


def register_name(instance):
    return instance.split("$")[0]


class Design:
    """A netlist evaluated on random values of its inputs, register states and macro outputs."""

    def __init__(self, path, functions, stimulus):
        self.inputs, self.outputs, self.assigns, self.cells = read_netlist(path)
        self.functions = functions
        self.stimulus = stimulus
        self.drivers = {}
        self.registers = {}
        self.checked = {}
        for master, name, pins in self.cells:
            if master.startswith(SEQUENTIAL):
                if master.startswith("ICG"):
                    self.checked[f"clock gate {name} enable"] = pins.get("ENA")
                    continue
                state = register_name(name)
                self.registers[state] = (master, name, pins)
                for pin, net in pins.items():
                    if pin == "QN":
                        self.drivers[net] = ("not", f"state:{state}")
                    elif pin == "Q":
                        self.drivers[net] = ("buf", f"state:{state}")
            elif master in functions:
                for pin in functions[master]:
                    if pins.get(pin):
                        self.drivers[pins[pin]] = ("cell", master, pin, pins)
            else:
                # A bank: its read data is free, and every input is compared.
                for pin, net in pins.items():
                    if not net:
                        continue
                    if pin.startswith("rd_out"):
                        self.drivers[net] = ("free", f"macro:{name}/{pin}")
                    else:
                        self.checked[f"macro {name} pin {pin}"] = net
        self.values = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            needed = []
            result = None
            if current in ("1'b0", "1'h0"):
                result = 0
            elif current in ("1'b1", "1'h1"):
                result = self.stimulus.mask
            elif current in self.assigns:
                source = self.assigns[current]
                if source in self.values or source in ("1'b0", "1'b1", "1'h0", "1'h1"):
                    result = self.value(source) if source not in self.values else self.values[source]
                else:
                    needed.append(source)
            elif current in self.drivers:
                driver = self.drivers[current]
                if driver[0] in ("not", "buf"):
                    state = self.stimulus.get(driver[1])
                    result = state ^ self.stimulus.mask if driver[0] == "not" else state
                elif driver[0] == "free":
                    result = self.stimulus.get(driver[1])
                else:
                    _, master, pin, pins = driver
                    missing = [net for other, net in pins.items() if other not in self.functions[master]
                               and net not in self.values]
                    if missing:
                        needed.extend(missing)
                    else:
                        values = {other: self.values[net] for other, net in pins.items()
                                  if other not in self.functions[master]}
                        code = self.stimulus.code(master, pin, self.functions[master][pin])
                        result = eval(code, {}, {"pins": values}) & self.stimulus.mask
            elif current in self.inputs:
                result = self.stimulus.get(f"input:{current}")
            else:
                fail(f"net {current} has no driver")
            if needed:
                stack.extend(needed)
                continue
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def next_states(self):
        found = {}
        for state, (master, name, pins) in self.registers.items():
            data = pins.get("D")
            if data:
                found[f"register {state}"] = self.value(data)
        for point, net in self.checked.items():
            if net:
                found[point] = self.value(net)
        for output in self.outputs:
            found[f"output {output}"] = self.value(output) if output in self.drivers or output in self.assigns \
                else None
        return found


class Stimulus:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.mask = (1 << PATTERNS) - 1
        self.drawn = {}
        self.compiled = {}

    def get(self, name):
        if name not in self.drawn:
            bits = lambda: self.random.getrandbits(GROUP)
            groups = [bits(), bits() & bits(), bits() | bits(), bits() & bits() & bits() & bits()]
            self.drawn[name] = sum(group << (index * GROUP) for index, group in enumerate(groups))
        return self.drawn[name]

    def code(self, master, pin, function):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(function)
        return self.compiled[key]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base RTL")
    parser.add_argument("--revised", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells the netlists use")
    parser.add_argument("--taps", required=True, help="the revision's taps, whose drive_d lines name the changed registers")
    parser.add_argument("--logic", required=True, help="the revision's logic, whose flops are the new registers")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = read_functions(args.lib)
    stimulus = Stimulus(1)
    base = Design(args.base, functions, stimulus)
    revised = Design(args.revised, functions, stimulus)
    sys.setrecursionlimit(100000)

    # Registers by name
    added = sorted(set(revised.registers) - set(base.registers))
    removed = sorted(set(base.registers) - set(revised.registers))

    # Registers and outputs by function
    # Both netlists see the same random values at every input, register and bank output that they share, so a
    # point whose values differ has a different function. New registers draw values of their own.
    base_points = base.next_states()
    revised_points = revised.next_states()
    differ = sorted(point for point in set(base_points) & set(revised_points)
                    if base_points[point] != revised_points[point])
    compared = len(set(base_points) & set(revised_points))

    # What the revision's files claim
    expected_changed = set()
    for line in open(args.taps):
        line = line.split("#", 1)[0].split()
        if len(line) == 3 and line[1] == "drive_d":
            expected_changed.add(f"register {line[2]}")
    logic_flops = {register_name(name.lstrip("\\")) for name in
                   re.findall(r"^\s*DFF\w+\s+(\\?\S+)", open(args.logic).read(), re.M)}
    new_leaves = {name.split(".")[-1] for name in added}

    lines = ["Registers that the revision changes", "===================================", "",
             f"{compared} registers, outputs, bank inputs and clock gate enables were compared on {PATTERNS} "
             "random patterns.", "", "=======================================  ======================", "point"
             "                                    difference", "=======================================  "
             "======================"]
    for name in added:
        lines.append(f"{name:<39}  new register")
    for name in removed:
        lines.append(f"{name:<39}  removed register")
    for point in differ:
        lines.append(f"{point:<39}  next state differs")
    lines.append("=======================================  ======================")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[6:]))

    problems = []
    if removed:
        problems.append(f"registers removed: {', '.join(removed)}")
    if set(differ) - {f"register {name}" for name in added} != expected_changed:
        problems.append(f"changed points {differ} are not the taps' registers {sorted(expected_changed)}")
    if new_leaves != {name.split('.')[-1] for name in logic_flops}:
        problems.append(f"new registers {added} are not the logic's flops {sorted(logic_flops)}")
    if problems:
        fail("; ".join(problems))
    print(f"eco_diff: {len(added)} new registers and {len(expected_changed)} changed registers, as the revision's "
          "files give them")


if __name__ == "__main__":
    main()
