#!/usr/bin/env python3
"""Worst hold endpoints of each mode, delay cells, chain hops and bank input paths at the fast corner."""

import argparse
import gzip
import json
import math
import os
import re
import statistics
import subprocess
import sys
import time
from pathlib import Path

from bank_paths import BANKS, report_json, rst_table
from clock_check import parasitics_for

CORNER = "FF"
MODES = {"func": "functional", "shift": "scan shift"}
BANK_CELL = "fakeram_256x64"
ENDPOINTS = 20
TIMEOUT_S = 1800
THREADS = 4
ROOT = Path(__file__).resolve().parent.parent

# Classes of a hold end, tried in this order
CLASSES = (
    ("bank input", f"an input pin of a {BANK_CELL} bank"),
    ("synchronizer", "a pin of a reset synchronizer (reset_sync) or of a crossing's synchronizer (_sync.sync_q)"),
    ("chain", "SI of a scan flop (SDFH), D of a lockup latch (scan_lockup), or a path from a scan_in port"),
    ("port", "a path from an input port or to an output port"),
    ("register to register", "every other pin"),
)
# Classes of a chain hop, by where the flops' clocks part
HOP_CLASSES = ("same leaf", "same gate, other leaf", "ungated, other leaf", "other gates", "lockup latch",
               "scan_in port")
SYNCHRONIZER = re.compile(r"reset_sync|_sync[./]sync_q")
SCAN_IN = re.compile(r"scan_in(\[\d+\])?$")

# Liberty groups and attributes, one a line as the kit writes them
GROUP = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
GATE_CELL = re.compile(r"ICG\w*$")
OPEN_GATE = "(ENA) + (!ENA * SE)"


def end_class(instance, cell, pin, start=None, start_is_port=False):
    """Class of an end pin. Delay cells have no single start, so they are classed by the end pin alone."""
    if cell == BANK_CELL:
        return "bank input"
    if SYNCHRONIZER.search(instance):
        return "synchronizer"
    if (cell.startswith("SDFH") and pin == "SI") or instance.startswith("scan_lockup"):
        return "chain"
    if start_is_port and SCAN_IN.match(start):
        return "chain"
    if not instance or start_is_port:
        return "port"
    return "register to register"


class Failure(Exception):
    pass


def read_checks(path):
    """The paths of one JSON timing report, each with its start, end and class, times in ps."""
    try:
        checks = report_json(path)["checks"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"cannot read {path}: {error}")
    paths = []
    for check in checks:
        try:
            points = check["source_path"]
            first, last = points[0], points[-1]
            start_is_port = first["instance"] == ""
            instance = last["instance"]
            pin = last["pin"][len(instance) + 1:] if instance else last["pin"]
            launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0

            # A point on the same net as the one before it is a load, so the step to it is wire.
            wire = 0.0
            for previous, point in zip(points, points[1:]):
                if point.get("net") is not None and point.get("net") == previous.get("net"):
                    wire += point["arrival"] - previous["arrival"]
            total = check["data_arrival_time"] - launch
            paths.append({
                "slack": check["slack"] * 1e12,
                "hold": check["margin"] * 1e12,
                "clock": (check["required_time"] - check["margin"] - launch) * 1e12,
                "total": total * 1e12,
                "wire": wire * 1e12,
                "start": check["startpoint"],
                "end": check["endpoint"],
                "group": check["path_group"],
                "class": end_class(instance, last["cell"], pin, check["startpoint"], start_is_port),
            })
        except (KeyError, IndexError, TypeError) as error:
            raise Failure(f"cannot read a path of {path}: missing {error}")
    return paths


def read_index(path, mode):
    lines = Path(path).read_text().splitlines()
    if len(lines) < 3 or lines[-1] != "end" or not lines[1].startswith("parasitics\t"):
        raise Failure(f"{path} is cut short")
    if lines[0] != f"mode\t{mode}":
        raise Failure(f"{path} is not from the {MODES[mode]} mode")
    parasitics = lines[1].split("\t", 1)[1]
    endpoints = None
    references = []
    banks = []
    for line in lines[2:-1]:
        fields = line.split("\t")
        if fields[0] == "endpoints" and len(fields) == 2:
            endpoints = fields[1]
        elif fields[0] == "reference" and len(fields) == 3:
            references.append((fields[1], fields[2].replace("\\", "")))
        elif fields[0] == "bank" and len(fields) == 4:
            banks.append((fields[1], int(fields[2]), fields[3]))
        else:
            raise Failure(f"cannot read the line '{line[:80]}' of {path}")
    if endpoints is None:
        raise Failure(f"{path} names no endpoint report")
    return parasitics, endpoints, references, banks


def read_delay_cells(path):
    """{cell name: [class of each pin that it pads]} of every ECO and repair delay cell."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Failure(f"{path} is cut short")
    cells = {}
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] != "cell" or len(fields) != 6:
            raise Failure(f"cannot read the line '{line[:80]}' of {path}")
        _, name, _, instance, cell, pin = fields
        classes = cells.setdefault(name.replace("\\", ""), [])
        if pin:
            classes.append(end_class(instance.replace("\\", ""), cell, pin))
    return cells


def hop_class(flop, source, cell, pin, launch, capture):
    """Class of a hop by the clocks of its two flops, each given as (leaf net, first clock gate above it)."""
    if cell == "port":
        if SCAN_IN.match(pin):
            return "scan_in port"
        raise Failure(f"{flop}/SI is fed from the port {pin}")
    if source.startswith("scan_lockup"):
        return "lockup latch"
    if not cell.startswith("SDFH") or pin != "QN":
        feed = f"{source}/{pin} ({cell})" if source else "nothing"
        raise Failure(f"{flop}/SI is fed by {feed}, which is no scan flop, lockup latch or scan_in port")
    (launch_leaf, launch_gate), (capture_leaf, capture_gate) = launch, capture
    if not launch_leaf or not capture_leaf:
        raise Failure(f"no clock net on the hop from {source} to {flop}")
    if launch_leaf == capture_leaf:
        return "same leaf"
    if launch_gate and launch_gate == capture_gate:
        return "same gate, other leaf"
    if not launch_gate and not capture_gate:
        return "ungated, other leaf"
    return "other gates"


def read_hops(path):
    """Every chain hop with its class, the delay cells in front of its SI pin and its hold slack in ps."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Failure(f"{path} is cut short")
    hops = []
    for line in lines[:-1]:
        fields = line.replace("\\", "").split("\t")
        if fields[0] != "hop" or len(fields) != 11:
            raise Failure(f"cannot read the line '{line[:80]}' of {path}")
        _, flop, source, cell, pin, launch_leaf, launch_gate, capture_leaf, capture_gate, delays, slack = fields
        kind = hop_class(flop, source, cell, pin, (launch_leaf, launch_gate), (capture_leaf, capture_gate))
        hop = {"class": kind, "delays": delays.split(), "slack": None}

        # The lockup latches join the ring_clk and clk parts of a chain, and the functional constraints cut hold
        # between those clocks, so their hops get no slack.
        if kind != "lockup latch":
            try:
                hop["slack"] = float(slack)
            except ValueError:
                hop["slack"] = math.nan
            if not math.isfinite(hop["slack"]):
                raise Failure(f"no hold slack at {flop}/SI (the timer gave '{slack}')")
        hops.append(hop)
    return hops


def squeeze(condition):
    return re.sub(r"\s+", "", condition)


def in_gate_arc(groups, gates):
    return len(groups) == 4 and groups[1][1] in gates and groups[2] == ("pin", "GCLK") and groups[3][0] == "timing"


def mend_clock_gates(path, folder):
    """A copy of a Liberty file in which the clock gates' CLK to GCLK arc for an open gate has no condition.

    Returns the copy and the number of clock gate cells in it, or the file itself and 0 when it has none.
    """
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as file:
            text = file.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    if not re.search(r'cell\s*\(\s*"?ICG', text):
        return path, 0
    lines = text.splitlines(keepends=True)
    open_when = squeeze(OPEN_GATE)
    open_sdf = open_when.replace("!", "~").replace("*", "&").replace("+", "|")
    groups = []
    attributes = {}
    arcs = {}
    dropped = set()
    for number, line in enumerate(lines):
        group = GROUP.match(line)
        if group:
            groups.append((group[1], group[2]))
            if len(groups) == 2 and group[1] == "cell" and GATE_CELL.match(group[2]):
                arcs[group[2]] = 0
        groups += [("", "")] * (line.count("{") - bool(group))
        attribute = ATTRIBUTE.match(line)
        if attribute and in_gate_arc(groups, arcs):
            attributes[attribute[1]] = (number, attribute[2])

        for _ in range(line.count("}")):
            if not groups:
                raise Failure(f"{path} line {number + 1} closes a group that was never opened")
            if in_gate_arc(groups, arcs):
                related = attributes.get("related_pin", (None, ""))[1]
                when_line, when = attributes.get("when", (None, ""))
                if related == "CLK" and squeeze(when) == open_when:
                    sdf_line, sdf = attributes.get("sdf_cond", (None, open_sdf))
                    if squeeze(sdf) != open_sdf:
                        raise Failure(f"{path} line {sdf_line + 1}: {groups[1][1]} gives the SDF condition '{sdf}' "
                                      f"beside '{when}'")
                    dropped.update(index for index in (when_line, sdf_line) if index is not None)
                    arcs[groups[1][1]] += 1
                attributes = {}
            groups.pop()
    if groups:
        raise Failure(f"{path} is cut short")
    if not arcs:
        return path, 0
    for cell, count in arcs.items():
        if count != 1:
            raise Failure(f"{cell} in {path} has {count} CLK to GCLK arcs under the condition '{OPEN_GATE}', "
                          "instead of one")

    copy = folder / Path(path).name.removesuffix(".gz")
    copy.write_text("".join(line for number, line in enumerate(lines) if number not in dropped))
    return str(copy), len(arcs)


def start_session(mode, sdc, libraries, spef, args, work):
    folder = work / mode
    folder.mkdir(exist_ok=True)
    for old in folder.glob("*.json"):
        old.unlink()
    for old in ("index.tsv", "delay_cells.tsv", "hops.tsv"):
        (folder / old).unlink(missing_ok=True)
    environment = dict(os.environ, LIB_FILES=" ".join(libraries), LEF_FILES=args.lefs, CHECK_DEF=args.layout,
                       CHECK_MODE=mode, CHECK_SDC=sdc, CHECK_SPEF=spef, CHECK_OUT=str(folder.resolve()),
                       CHECK_ENDPOINTS=str(ENDPOINTS))
    log = open(folder / "timing.log", "w")
    process = subprocess.Popen(["openroad", "-threads", str(THREADS), "-exit", "-no_splash", "scripts/hold_paths.tcl"],
                               cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT)
    return process, log


def finish_session(mode, process, deadline, work):
    try:
        status = process.wait(timeout=max(deadline - time.monotonic(), 0))
    except subprocess.TimeoutExpired:
        raise Failure(f"the {MODES[mode]} timing session ran past {TIMEOUT_S} s")
    if status:
        raise Failure(f"the {MODES[mode]} timing session stopped with status {status}, "
                      f"see {work / mode / 'timing.log'}")


def worst_endpoints(mode, work):
    parasitics, endpoint_file, references, bank_files = read_index(work / mode / "index.tsv", mode)
    endpoints = sorted(read_checks(endpoint_file), key=lambda path: path["slack"])[:ENDPOINTS]
    if not endpoints:
        raise Failure(f"no hold path found in the {MODES[mode]} mode")
    return parasitics, endpoints, references, bank_files


def bank_label(instance):
    match = re.match(r"u_bank_(\w+)[./]u_macro$", instance)
    return match.group(1).upper() if match else instance


def bank_order(entry):
    label = bank_label(entry[0]).lower()
    return (BANKS.index(label), "") if label in BANKS else (len(BANKS), entry[0])


def share(part, whole):
    return f"{100 * part / whole:.0f}%" if whole > 0 else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed layout")
    parser.add_argument("--sdc", required=True, help="functional mode constraints")
    parser.add_argument("--shift-sdc", required=True, help="scan shift mode constraints")
    parser.add_argument("--libs", required=True, help="fast corner Liberty files and the bank's, separated by spaces")
    parser.add_argument("--lefs", required=True, help="LEF files, separated by spaces")
    parser.add_argument("--parasitics", help="folder of the sign-off extraction, one CORNER.spef a corner")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    sessions = {}
    try:
        libraries = args.libs.split()
        for path in [args.layout, args.sdc, args.shift_sdc, *libraries]:
            if not Path(path).is_file():
                raise Failure(f"missing input {path}")
        if not any(f"_{CORNER}_" in Path(path).name for path in libraries):
            raise Failure(f"no {CORNER} library among --libs")
        if not any(Path(path).name.startswith(BANK_CELL) for path in libraries):
            raise Failure(f"no {BANK_CELL} library among --libs")
        stray = [path for path in libraries if "_SS_" in Path(path).name]
        if stray:
            raise Failure(f"a slow corner library among --libs: {stray[0]}")
        spef, note = parasitics_for(args.parasitics, CORNER, args.layout)

        # Clock gate views
        # With scan_en at 1 the kit's view passes no clock edge through a clock gate, because the condition on the
        # CLK to GCLK fall arc then holds and the timer drops the unconditional rise arc beside it. Sign-off times the
        # shift mode with that condition removed, so both sessions read copies of the kit's files without it.
        folder = work / "liberty"
        folder.mkdir(exist_ok=True)
        views = []
        gates = 0
        for path in libraries:
            view, count = mend_clock_gates(path, folder)
            views.append(view)
            gates += count
        if not gates:
            raise Failure("no clock gate cell (ICG) in the libraries of --libs")

        # One timing session a mode, side by side
        # The functional session is read first, so that a layout without bank paths fails on them
        # whatever the shift session finds.
        deadline = time.monotonic() + TIMEOUT_S
        for mode, sdc in (("func", args.sdc), ("shift", args.shift_sdc)):
            sessions[mode] = start_session(mode, sdc, views, spef, args, work)
        finish_session("func", sessions["func"][0], deadline, work)
        parasitics, endpoints, references, bank_files = worst_endpoints("func", work)

        # Bank inputs
        if not bank_files:
            raise Failure(f"no {BANK_CELL} bank in the layout")
        banks = []
        missing = []
        for instance, inputs, file in sorted(bank_files, key=bank_order):
            paths = read_checks(file) if inputs else []
            if not paths:
                missing.append(bank_label(instance))
                continue
            worst = min(paths, key=lambda path: path["slack"])
            # The report gives times to four significant digits, so the split may be off by a few tenths of a ps.
            if worst["total"] <= 0 or worst["wire"] < -0.5 or worst["wire"] > worst["total"] + 0.5:
                raise Failure(f"the bank path to {worst['end']} splits into {worst['wire']:.1f} ps of wire "
                              f"in {worst['total']:.1f} ps")
            banks.append((bank_label(instance), worst))
        if missing:
            raise Failure("no hold path into the inputs of bank " + ", ".join(missing))

        # Shift endpoints
        finish_session("shift", sessions["shift"][0], deadline, work)
        _, shift_endpoints, shift_references, _ = worst_endpoints("shift", work)

        # Delay cells and chain hops
        cells = read_delay_cells(work / "func" / "delay_cells.tsv")
        hops = read_hops(work / "func" / "hops.tsv")
        if not hops:
            raise Failure("no chain hop found")
    except (Failure, OSError, ValueError) as error:
        print(f"hold-table FAIL: {error}")
        return 1
    finally:
        for process, log in sessions.values():
            if process.poll() is None:
                process.kill()
                process.wait()
            log.close()

    # Endpoint tables
    source = parasitics + (f", {note}" if note else "")
    text = ["Hold paths at the fast corner", "=" * 29, "",
            f"Hold in the functional mode (``{args.sdc}``) and in the scan shift mode (``{args.shift_sdc}``) at",
            f"{CORNER} with propagated clocks, timed on ``{args.layout}`` with parasitics {source}. Each mode",
            f"runs in a session of its own, which loads the {CORNER} libraries with the bank's typical view, then the",
            "parasitics and then the constraints. The port delays therefore count from the register nearest the",
            f"mean clock arrival at {CORNER}, and every figure below is at {CORNER}."]
    reference_rows = [[MODES[mode], clock, f"``{pin}``"]
                      for mode, pins in (("func", references), ("shift", shift_references)) for clock, pin in pins]
    if reference_rows:
        text += ["", "The constraints chose these registers:", ""]
        text += rst_table([["mode", "clock", "reference pin"]], reference_rows)
    else:
        text += ["", "The constraints give no port delay a reference pin."]
    text += ["", "The clock gates (ICG) are timed with copies of the kit's libraries in which the CLK to GCLK fall arc",
             f"has lost its condition ``{OPEN_GATE}``. With scan_en at 1 that condition holds, and the timer then",
             "drops the unconditional rise arc beside it, so the stock view passes no rising edge through a clock",
             "gate and leaves every gated flop untimed in the shift mode. Sign-off times with the same change.", "",
             "Every end is classed by the first rule that fits.", ""]
    text += rst_table([["class", "end"]], [[name, rule] for name, rule in CLASSES])
    worst_mode, worst_end = min(("func", endpoints[0]), ("shift", shift_endpoints[0]),
                                key=lambda item: item[1]["slack"])
    text += ["", "Worst endpoints", "---------------", "",
             f"The {ENDPOINTS} worst hold ends of each mode, one path each, with the slack in ps. The worst end of",
             f"both modes is {worst_end['slack']:.1f} ps, in the {MODES[worst_mode]} mode."]
    endpoint_rows = {}
    for mode, paths in (("func", endpoints), ("shift", shift_endpoints)):
        title = f"{MODES[mode].capitalize()} mode"
        endpoint_rows[mode] = [[f"{path['slack']:.1f}", path["class"], f"``{path['start']}``", f"``{path['end']}``"]
                               for path in paths]
        text += ["", title, "~" * len(title), ""]
        text += rst_table([["slack", "class", "start", "end"]], endpoint_rows[mode])

    # Delay cell table
    classes = [name for name, _ in CLASSES] + ["several", "none"]
    counts = {name: [0, 0] for name in classes}
    for name, pin_classes in cells.items():
        kind = sorted(set(pin_classes))
        key = kind[0] if len(kind) == 1 else "several" if kind else "none"
        counts[key][0 if name.startswith("eco_hold") else 1] += 1
    count_rows = [[name, str(eco), str(repair)] for name, (eco, repair) in counts.items() if eco or repair]
    totals = [sum(counts[name][0] for name in classes), sum(counts[name][1] for name in classes)]
    count_rows.append(["all", str(totals[0]), str(totals[1])])
    text += ["", "Delay cells", "-----------", "",
             "The ECO's delay cells (named eco_hold) and the other HB delay cells, which the flow's own hold",
             "repair placed, counted by the class of the pins that they pad. A cell in front of another delay",
             "cell counts with the pins at the end of that chain, and a cell that pads pins of more than one",
             "class counts as several.", ""]
    text += rst_table([["class", "ECO", "flow repair"]], count_rows)

    # Chain hop table
    hop_rows = []
    for name in HOP_CLASSES + ("all",):
        members = [hop for hop in hops if name in ("all", hop["class"])]
        padded = [hop for hop in members if hop["delays"]]
        delay_cells = {cell for hop in members for cell in hop["delays"]}
        hop_slacks = [hop["slack"] for hop in members if hop["slack"] is not None]
        summary = [f"{statistics.median(hop_slacks):.1f}", f"{min(hop_slacks):.1f}"] if hop_slacks else ["-", "-"]
        hop_rows.append([name, str(len(members)), str(len(padded)), str(len(delay_cells)), *summary])
    text += ["", "Chain hops by clock relation", "-" * 28, "",
             "A hop is the SI pin of a scan flop (SDFH) fed by the QN of another scan flop, directly or through",
             "delay cells, buffers and inverters. Both clocks are traced up from the CLK pins through buffers,",
             "inverters and clock gates (ICG) to the port or the first other cell. A hop is in the same leaf when",
             "both CLK pins are on one net, under the same gate when the first ICG above each flop is one",
             "instance, ungated when neither flop has one, and under other gates otherwise. Hops fed by a lockup",
             "latch (scan_lockup) or a scan_in port are counted apart. A hop between leaves sees their skew, which",
             "its delay cells must cover. A padded hop has at least one delay cell in front of its SI pin, and",
             "each cell counts once. The slack is the hold slack at the SI pin in ps, in the functional mode. The",
             "lockup latches sit where the chains pass between ring_clk and clk, and the functional constraints",
             "cut hold between those clocks, so the lockup latch hops have no slack.", ""]
    text += rst_table([["class", "hops", "padded hops", "delay cells", "median slack", "worst slack"]], hop_rows)

    # Bank tables
    text += ["", "Bank inputs", "-----------", "",
             "For the worst hold path into each bank in the functional mode, the data path from",
             "the launching register's clock pin to the bank pin is split into wire (net delay) and cell delay, each",
             "also given as a share of the bank's hold time from its Liberty view. The data path must cover that hold",
             "time and the capture clock's lateness against the launch clock, uncertainty included, and what is left",
             "is the slack. The bank's view is typical-only, so its hold time is an estimate."]
    for label, path in banks:
        cell = path["total"] - path["wire"]
        rows = [["wire", f"{path['wire']:.1f}", share(path["wire"], path["hold"])],
                ["cells", f"{cell:.1f}", share(cell, path["hold"])],
                ["data path", f"{path['total']:.1f}", share(path["total"], path["hold"])],
                ["bank hold", f"{path['hold']:.1f}", "100%"],
                ["clock skew and uncertainty", f"{path['clock']:.1f}", ""],
                ["slack", f"{path['slack']:.1f}", ""]]
        text += ["", f"{label}, from ``{path['start']}`` to ``{path['end']}``.", ""]
        text += rst_table([["part", "ps", "share of hold"]], rows)

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(text) + "\n")
    print(f"Worst hold end of both modes: {worst_end['slack']:.1f} ps in the {MODES[worst_mode]} mode, "
          f"at {worst_end['end']}")
    for mode, clock, pin in reference_rows:
        print(f"{mode} mode port delays from {clock} at {pin.strip('`')}")
    for mode, rows in endpoint_rows.items():
        print(f"{MODES[mode].capitalize()} mode")
        print("\n".join(rst_table([["slack", "class", "start", "end"]], rows[:5])))
    print("\n".join(rst_table([["class", "ECO", "flow repair"]], count_rows)))
    print("\n".join(rst_table([["class", "hops", "padded hops", "delay cells", "median slack", "worst slack"]],
                             hop_rows)))
    print("bank      wire   cells    hold   slack (ps)")
    for label, path in banks:
        print(f"{label:<6}{path['wire']:>8.1f}{path['total'] - path['wire']:>8.1f}{path['hold']:>8.1f}"
              f"{path['slack']:>8.1f}")
    print(f"hold-table written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
