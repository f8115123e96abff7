#!/usr/bin/env python3
"""Shift simulation through every scan chain of the stitched qrd netlist."""

import argparse
import gzip
import json
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 16
PATTERN = (0, 0, 1, 1)
SHIFT_PERIOD_NS = 10.0
SIMULATION_TIMEOUT_S = 3600

# Flop and latch outputs get this delay in the simulation copies of the cell models, so that a flop deep in a
# zero-delay clock tree never samples its neighbour's new value and shifts a chain two places on one edge.
SEQUENTIAL_DELAY_NS = 0.05

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
KIT_SUFFIX = "_ASAP7_75t_R"
FLAVOURS = ("L", "SL", "R")


class Failure(Exception):
    pass


# Cell models

def module_names(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))


def write_models(kit_dir, bench_models, out_dir):
    """Copies of the kit's RVT models for each flavour, with a delay on every flop output."""
    out_dir.mkdir(parents=True, exist_ok=True)
    kept_by_bench = set()
    for path in bench_models:
        kept_by_bench |= module_names(path)

    sources = sorted(Path(kit_dir).glob("asap7sc7p5t_*.v")) + [Path(kit_dir) / "empty.v"]
    if len(sources) < 6:
        raise Failure(f"cell models not found in {kit_dir}")
    written = []
    delayed = 0
    for source in sources:
        text = source.read_text()
        pieces = re.split(r"(?m)^(?=`timescale|module\s)", text)
        for flavour in FLAVOURS:
            kept = []
            for piece in pieces:
                match = re.match(r"module\s+(\w+)", piece)
                if match:
                    name = match.group(1).replace(KIT_SUFFIX, f"_ASAP7_75t_{flavour}")
                    if name in kept_by_bench:
                        continue
                    if re.match(r"(DFF|SDF|DHL|DLL)", name):
                        piece, count = re.subn(r"\bbuf\s*\(\s*(QN?)\s*,", rf"buf #({SEQUENTIAL_DELAY_NS}) (\1,", piece)
                        if count != 1:
                            raise Failure(f"no single output buffer in the model of {name}")
                        delayed += 1
                kept.append(piece)
            copy = out_dir / f"{source.stem}_{flavour}.v"
            copy.write_text("".join(kept).replace(KIT_SUFFIX, f"_ASAP7_75t_{flavour}"))
            written.append(copy)
    if not delayed:
        raise Failure("no sequential cell found in the kit's models")
    return written


# Netlist

def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return outputs


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def net_name(words):
    """One scalar net from the tokens of a connection, or None for a bus, a concatenation or a constant."""
    if not words or words[0] == "{" or "'" in words[0]:
        return None
    name = words[0].lstrip("\\")
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return f"{name}[{words[2]}]"
    return name if len(words) == 1 else None


def read_netlist(path):
    words = tokens(Path(path).read_text())
    position = 0
    instances = {}
    aliases = []
    output_ports = set()
    top = None

    def until(stop):
        nonlocal position
        start = position
        while words[position] != stop:
            position += 1
        position += 1
        return words[start:position - 1]

    while position < len(words):
        word = words[position]
        if word == "module":
            if top:
                raise Failure(f"{path} holds more than one module")
            top = words[position + 1].lstrip("\\")
            position += 2
            until(";")
        elif word in ("input", "inout", "wire", "supply0", "supply1", "tri"):
            position += 1
            until(";")
        elif word == "output":
            position += 1
            declaration = until(";")
            if declaration[0] == "[":
                high, low = int(declaration[1]), int(declaration[3])
                for name in declaration[5:]:
                    if name != ",":
                        for bit in range(min(high, low), max(high, low) + 1):
                            output_ports.add(f"{name.lstrip(chr(92))}[{bit}]")
            else:
                output_ports.update(name.lstrip("\\") for name in declaration if name != ",")
        elif word == "assign":
            position += 1
            statement = until(";")
            equals = statement.index("=")
            left, right = net_name(statement[:equals]), net_name(statement[equals + 1:])
            if left and right:
                aliases.append((left, right))
        elif word == "endmodule":
            position += 1
        else:
            master = word
            name = words[position + 1].lstrip("\\")
            position += 2
            if words[position] != "(":
                raise Failure(f"cannot read the instance {name} of {master}")
            position += 1
            pins = {}
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                if words[position] != ".":
                    raise Failure(f"cannot read the pins of {name}")
                pin = words[position + 1].lstrip("\\")
                position += 3
                depth = 1
                start = position
                while depth:
                    depth += {"(": 1, ")": -1}.get(words[position], 0)
                    position += 1
                pins[pin] = net_name(words[start:position - 1])
            position += 1
            if words[position] != ";":
                raise Failure(f"cannot read the end of {name}")
            position += 1
            instances[name] = (master, pins)

    if top is None:
        raise Failure(f"{path} holds no module")
    return top, instances, aliases, output_ports


class Nets:
    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)

    def find(self, name):
        while name in self.parent:
            name = self.parent[name]
        return name


def is_scan_flop(master):
    return master.startswith("SDF")


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def through_cell(master):
    """Output pin and inversion of a cell that a chain may pass through, keyed by its input pin."""
    if re.match(r"(BUF|HB|CKBUF)", master):
        return {"A": ("Y", 0)}
    if re.match(r"(INV|CKINV)", master):
        return {"A": ("Y", 1)}
    if re.match(r"(DLL|DHL)", master):
        return {"D": ("Q", 0)}
    return None


def trace_chains(instances, aliases, output_ports, lef_outputs):
    nets = Nets(aliases)
    loads = {}
    for name, (master, pins) in instances.items():
        if master not in lef_outputs:
            raise Failure(f"no LEF for {master}")
        for pin, net in pins.items():
            if net is not None and pin not in lef_outputs[master]:
                loads.setdefault(nets.find(net), []).append((name, pin))
    port_of_net = {nets.find(port): port for port in output_ports}

    def next_element(net, inversions):
        """The scan flop or scan_out port that continues a chain from net, with the cells passed on the way."""
        found = []
        stack = [(nets.find(net), inversions, ())]
        seen = set()
        while stack:
            current, parity, passed = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            port = port_of_net.get(current)
            if port and port.startswith("scan_out["):
                found.append(("port", port, parity, passed))
            for inst, pin in loads.get(current, []):
                master, pins = instances[inst]
                if is_scan_flop(master) and pin == "SI":
                    found.append(("flop", inst, parity, passed))
                    continue
                through = through_cell(master)
                if through and pin in through and len(passed) < 32:
                    output, inverts = through[pin]
                    if pins.get(output):
                        stack.append((nets.find(pins[output]), parity ^ inverts, passed + (inst,)))
        return found

    chains = []
    for index in range(CHAINS):
        scan_in = f"scan_in[{index}]"
        flops, latches = [], []
        parity = 0
        net = scan_in
        while True:
            found = next_element(net, parity)
            if len(found) != 1:
                where = flops[-1] if flops else scan_in
                what = "nothing" if not found else ", ".join(item[1] for item in found)
                raise Failure(f"chain from {scan_in}: after {where} the chain reaches {what}")
            kind, target, parity, passed = found[0]
            latches += [cell for cell in passed if re.match(r"(DLL|DHL)", instances[cell][0])]
            if kind == "port":
                chains.append({"scan_in": scan_in, "scan_out": target, "flops": flops, "inverted": parity,
                               "latches": latches})
                break
            if target in flops:
                raise Failure(f"chain from {scan_in} loops at {target}")
            flops.append(target)
            master, pins = instances[target]
            if "QN" in pins:
                net, parity = pins["QN"], parity ^ 1
            elif "Q" in pins:
                net = pins["Q"]
            else:
                raise Failure(f"{target} has no output")
            if net is None:
                raise Failure(f"{target} drives no chain")
    return chains


def read_chain_report(path):
    """The flow's chain report: scan_in, scan_out, length and the flops as a Tcl list, a line each."""
    report = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        words = re.findall(r"\{([^{}]*)\}|(\S+)", line)
        words = [braced or bare for braced, bare in words]
        if len(words) < 3 or not words[2].isdigit() or len(words) != 3 + int(words[2]):
            raise Failure(f"cannot read the chain report line: {line[:80]}")
        report[words[0]] = (words[1], [word.replace("\\", "") for word in words[3:]])
    return report


# Stimulus and judgement

def input_bit(chain, cycle, preload):
    start = preload + chain
    if cycle < start:
        return 1
    return PATTERN[(cycle - start) % len(PATTERN)]


def judge(chains, log_path, preload, cycles):
    samples = {}
    finished = False
    for line in Path(log_path).read_text(errors="replace").splitlines():
        match = re.match(r"\s*SHIFT (\d+) ([01xXzZ]{16})\s*$", line)
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1]
        elif re.match(r"\s*SHIFT DONE\s*$", line):
            finished = True
    if not finished or len(samples) != cycles:
        raise Failure(f"the simulation log holds {len(samples)} of {cycles} cycles" + ("" if finished else " and no end"))

    results = []
    for chain in chains:
        index = int(re.search(r"\[(\d+)\]", chain["scan_in"]).group(1))
        out = int(re.search(r"\[(\d+)\]", chain["scan_out"]).group(1))
        length = len(chain["flops"])
        errors = []
        for cycle in range(length, cycles):
            expected = str(input_bit(index, cycle - length, preload) ^ chain["inverted"])
            seen = samples[cycle][out]
            if seen != expected:
                errors.append((cycle, expected, seen))
        first_pattern = preload + index + length
        results.append((chain, errors, first_pattern))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models", help="write the simulation copies of the cell models and list them")
    run = commands.add_parser("run", help="trace the chains, simulate the shift and judge it")
    for command in (models, run):
        command.add_argument("--kit-models", required=True, help="folder of the kit's Verilog cell models")
        command.add_argument("--bench-model", action="append", default=[], help="model kept from the testbench")
        command.add_argument("--work", required=True)
    run.add_argument("--netlist", required=True)
    run.add_argument("--lef", action="append", required=True)
    run.add_argument("--chains", help="the flow's chain report, compared with the chains traced in the netlist")
    run.add_argument("--bench", required=True, help="shift testbench")
    run.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {log}")
    args = parser.parse_args()

    if args.command == "models":
        try:
            written = write_models(args.kit_models, args.bench_model, Path(args.work))
        except (Failure, OSError) as error:
            print(f"cell models FAIL: {error}")
            return 1
        (Path(args.work) / "models.f").write_text("".join(f"{path.resolve()}\n" for path in written))
        return 0

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        for path in [args.netlist, args.bench, *args.bench_model, *args.lef]:
            if not Path(path).is_file():
                raise Failure(f"missing input {path}")

        # Chains in the netlist
        top, instances, aliases, output_ports = read_netlist(args.netlist)
        if top != "qrd":
            raise Failure(f"the netlist's module is {top}, not qrd")
        chains = trace_chains(instances, aliases, output_ports, read_lef_outputs(args.lef))
        on_chains = {flop for chain in chains for flop in chain["flops"]}
        off_chains = sorted(name for name, (master, _) in instances.items() if is_scan_flop(master) and name not in on_chains)
        plain_flops = sorted(name for name, (master, _) in instances.items() if is_flop(master) and not is_scan_flop(master))
        lengths = [len(chain["flops"]) for chain in chains]

        if args.chains:
            report = read_chain_report(args.chains)
            for chain in chains:
                listed = report.get(chain["scan_in"])
                if listed is None:
                    raise Failure(f"the chain report has no chain from {chain['scan_in']}")
                if listed[0] != chain["scan_out"] or listed[1] != [name.replace("\\", "") for name in chain["flops"]]:
                    raise Failure(f"the chain from {chain['scan_in']} differs between the netlist and the chain report")

        # Testbench inputs
        preload = max(lengths) + len(PATTERN)
        cycles = preload + CHAINS + max(lengths) + 4 * len(PATTERN)
        (work / "scan_sim_setup.svh").write_text(
            f"localparam int PRELOAD = {preload};\nlocalparam int CYCLES = {cycles};\n"
            f"localparam real PERIOD = {SHIFT_PERIOD_NS};\n")
        models = write_models(args.kit_models, args.bench_model, work / "models")
        file_list = work / "files.f"
        file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in
                                     [*models, *args.bench_model, args.netlist, args.bench])
                             + f"+incdir+{work.resolve()}\n")
        (work / "chains.json").write_text(json.dumps(chains, indent=1))

        # Simulation
        log = work / "sim.log"
        command = args.simulate.format(files=file_list, top="scan_sim_tb", log=log)
        try:
            status = subprocess.run(command, shell=True, timeout=SIMULATION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"the simulation ran past {SIMULATION_TIMEOUT_S} s")
        if status:
            raise Failure(f"the simulator stopped with status {status}, see {log}")
        results = judge(chains, log, preload, cycles)
    except (Failure, OSError, IndexError, ValueError) as error:
        print(f"scan-sim FAIL: {error}")
        return 1

    # Report
    print(f"Scan shift simulation of {args.netlist}, {cycles} cycles at {SHIFT_PERIOD_NS:g} ns")
    print()
    print(f"{'scan_in':<13}{'scan_out':<14}{'flops':>6}{'latches':>8}{'inverted':>9}{'pattern at':>11}  result")
    failed = False
    for chain, errors, first_pattern in sorted(results, key=lambda item: int(item[0]["scan_in"][8:-1])):
        verdict = "pass" if not errors else f"FAIL, {len(errors)} cycles wrong, first at {errors[0][0]} " \
                                             f"(expected {errors[0][1]}, saw {errors[0][2]})"
        failed |= bool(errors)
        print(f"{chain['scan_in']:<13}{chain['scan_out']:<14}{len(chain['flops']):>6}{len(chain['latches']):>8}"
              f"{'yes' if chain['inverted'] else 'no':>9}{first_pattern:>11}  {verdict}")
    print()
    balanced = len(chains) == CHAINS and max(lengths) - min(lengths) <= 1
    print(f"chains: {len(chains)}, {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all "
          f"({'balanced' if balanced else 'NOT balanced'} to one flop)")
    print(f"scan flops on no chain: {len(off_chains)}" + (f" ({', '.join(off_chains[:5])})" if off_chains else ""))
    print(f"flops without scan: {len(plain_flops)}" + (f" ({', '.join(plain_flops[:6])})" if plain_flops else ""))
    if failed or not balanced or off_chains:
        print("scan-sim FAIL")
        return 1
    print("scan-sim PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
