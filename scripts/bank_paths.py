#!/usr/bin/env python3
"""Table of worst slack and wire share of delay on each bank's paths, at the slow corner."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

BANKS = ("l0", "l1", "l2", "l3", "p0", "p1", "f0", "f1")
GROUPS = {
    "read": "read stage",
    "array": "to the array",
    "control": "address and enables",
    "data": "write data",
}
CORNER = "SS"
TIMEOUT_S = 1800
THREADS = 4
ROOT = Path(__file__).resolve().parent.parent


class Failure(Exception):
    pass


STA_WARNING = re.compile(r"\[WARNING STA-\d+\] ")


def report_json(path):
    """The JSON of one timing report. The timer can print a warning into the report ahead of it (STA-1010 when
    clk and ring_clk have no common period, as at 833 ps); such lines are echoed and left out, and any other
    line fails the parse."""
    lines = Path(path).read_text().splitlines(keepends=True)
    start = 0
    while start < len(lines) and STA_WARNING.match(lines[start]):
        print(f"{path}: {lines[start].strip()}")
        start += 1
    return json.loads("".join(lines[start:]))


def worst_path(path):
    """Slack, total delay and wire delay of the one path in a JSON timing report, in ps."""
    checks = report_json(path)["checks"]
    if not checks:
        raise Failure(f"{path} holds no path")
    check = checks[0]
    points = check["source_path"]
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0

    # A point on the same net as the one before it is a load, so the step to it is wire.
    wire = 0.0
    for previous, point in zip(points, points[1:]):
        if point.get("net") is not None and point.get("net") == previous.get("net"):
            wire += point["arrival"] - previous["arrival"]
    total = check["data_arrival_time"] - launch
    if total <= 0:
        raise Failure(f"{path} has a path of no delay")
    return {
        "slack": check["slack"] * 1e12,
        "total": total * 1e12,
        "wire": wire * 1e12,
        "start": check["startpoint"],
        "end": check["endpoint"],
    }


def rst_table(header_rows, rows):
    widths = [max(len(row[column]) for row in header_rows + rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for row in header_rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed layout")
    parser.add_argument("--sdc", required=True, help="functional mode constraints")
    parser.add_argument("--libs", required=True, help="slow corner Liberty files, separated by spaces")
    parser.add_argument("--lefs", required=True, help="LEF files, separated by spaces")
    parser.add_argument("--parasitics", help="folder of the sign-off extraction, one CORNER.spef a corner")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        for path in (args.layout, args.sdc):
            if not Path(path).is_file():
                raise Failure(f"missing input {path}")
        spef = ""
        note = "no sign-off extraction given"
        if args.parasitics:
            candidate = Path(args.parasitics) / f"{CORNER}.spef"
            if not candidate.is_file():
                note = f"no {candidate}"
            elif candidate.stat().st_mtime < Path(args.layout).stat().st_mtime:
                note = f"{candidate} is older than the layout"
            else:
                spef, note = str(candidate), ""

        # Timing session
        for old in work.glob("*.json"):
            old.unlink()
        (work / "index.tsv").unlink(missing_ok=True)
        environment = dict(os.environ, LIB_FILES=args.libs, LEF_FILES=args.lefs, CHECK_DEF=args.layout,
                           CHECK_SDC=args.sdc, CHECK_SPEF=spef, CHECK_OUT=str(work.resolve()))
        with open(work / "timing.log", "w") as log:
            try:
                status = subprocess.run(["openroad", "-threads", str(THREADS), "-exit", "-no_splash",
                                         "scripts/bank_paths.tcl"], cwd=ROOT, env=environment, stdout=log,
                                        stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
            except subprocess.TimeoutExpired:
                raise Failure(f"the timing session ran past {TIMEOUT_S} s")
        if status:
            raise Failure(f"the timing session stopped with status {status}, see {work / 'timing.log'}")

        # Paths
        lines = (work / "index.tsv").read_text().splitlines()
        if not lines or lines[-1] != "end" or not lines[0].startswith("parasitics\t"):
            raise Failure(f"{work / 'index.tsv'} is cut short")
        parasitics = lines[0].split("\t", 1)[1]
        paths = {}
        missing = []
        for line in lines[1:-1]:
            bank, group, starts, ends, file = line.split("\t")
            if int(starts) == 0 or int(ends) == 0:
                missing.append(f"{bank.upper()} {GROUPS[group]} ({starts} start pins, {ends} end pins)")
                continue
            paths[bank, group] = worst_path(file)
        if missing:
            raise Failure("no path found for " + "; ".join(missing))
        if len(paths) != len(BANKS) * len(GROUPS):
            raise Failure(f"{len(paths)} of {len(BANKS) * len(GROUPS)} bank paths were timed")
    except (Failure, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"bank-table FAIL: {error}")
        return 1

    # Tables
    header = [["", *[word for group in GROUPS.values() for word in (group, "")]],
              ["bank", *["slack (ps)", "wire (%)"] * len(GROUPS)]]
    rows = []
    for bank in BANKS:
        row = [bank.upper()]
        for group in GROUPS:
            path = paths[bank, group]
            row += [f"{path['slack']:.0f}", f"{100 * path['wire'] / path['total']:.0f}"]
        rows.append(row)
    ends = [[bank.upper(), GROUPS[group], f"``{paths[bank, group]['start']}``", f"``{paths[bank, group]['end']}``"]
            for bank in BANKS for group in GROUPS]

    source = parasitics + (f", {note}" if note else "")
    text = ["Bank paths at the slow corner", "=" * 29, "",
            f"Worst setup slack on each bank's paths in the functional mode at {CORNER}, timed on ``{args.layout}``",
            f"with parasitics {source}. The wire share is the net delay over the whole data path delay",
            "(clock to output included) of the worst path. The read stage runs from the bank's clock pin to its read",
            "data register, the paths to the array start at that register, and the address, enable and write data",
            "paths run from the crossbar's output registers to the bank's pins.", ""]
    text += rst_table(header, rows)
    text += ["", "The worst path of each group starts and ends at these pins.", ""]
    text += rst_table([["bank", "group", "start", "end"]], ends)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(text) + "\n")
    print("\n".join(text[:3] + rst_table(header, rows)))
    print(f"bank-table written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
