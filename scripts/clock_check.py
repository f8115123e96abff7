#!/usr/bin/env python3
"""Clock insertion delay and skew at every sink of clk, at the slow and fast corners."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

INSERTION_MAX_PS = 350.0
SKEW_MAX_PS = 80.0
CORNERS = ("SS", "FF")
TIMEOUT_S = 1800
THREADS_PER_CORNER = 2
ROOT = Path(__file__).resolve().parent.parent


class Failure(Exception):
    pass


def corner_libraries(slow_libraries, corner):
    """The slow list with each kit library swapped for the corner's. Typical-only macro views stay as they are."""
    libraries = []
    for path in slow_libraries:
        name = Path(path).name
        if "_SS_" in name:
            path = str(Path(path).with_name(name.replace("_SS_", f"_{corner}_")))
            if not Path(path).is_file():
                raise Failure(f"no {corner} library {path}")
        libraries.append(path)
    return libraries


def parasitics_for(directory, corner, layout):
    """The sign-off extraction for a corner, when there is one at least as new as the layout."""
    if not directory:
        return "", "no sign-off extraction given"
    spef = Path(directory) / f"{corner}.spef"
    if not spef.is_file():
        return "", f"no {spef}"
    if spef.stat().st_mtime < Path(layout).stat().st_mtime:
        return "", f"{spef} is older than the layout"
    return str(spef), ""


def read_arrivals(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Failure(f"{path} is cut short")
    header = {}
    sinks = []
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] in ("corner", "parasitics") and len(fields) == 2:
            header[fields[0]] = fields[1]
        elif fields[0] == "sink" and len(fields) == 6:
            _, pin, cell, clocks, early, late = fields
            if late == "---" or early == "---":
                raise Failure(f"no arrival of the clock at {pin}")
            sinks.append({"pin": pin, "cell": cell, "clocks": clocks, "early": float(early), "late": float(late)})
        else:
            raise Failure(f"cannot read the line '{line[:80]}' of {path}")
    return header, sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="layout with a built clock tree")
    parser.add_argument("--sdc", required=True, help="functional mode constraints")
    parser.add_argument("--libs", required=True, help="slow corner Liberty files, separated by spaces")
    parser.add_argument("--lefs", required=True, help="LEF files, separated by spaces")
    parser.add_argument("--parasitics", help="folder of the sign-off extraction, one CORNER.spef a corner")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    rows = []
    failed = False
    try:
        for path in (args.layout, args.sdc):
            if not Path(path).is_file():
                raise Failure(f"missing input {path}")

        # One timing session a corner, side by side
        runs = {}
        notes = {}
        for corner in CORNERS:
            spef, notes[corner] = parasitics_for(args.parasitics, corner, args.layout)
            environment = dict(os.environ, LIB_FILES=" ".join(corner_libraries(args.libs.split(), corner)),
                               LEF_FILES=args.lefs, CHECK_DEF=args.layout, CHECK_SDC=args.sdc, CHECK_SPEF=spef,
                               CHECK_CORNER=corner, CHECK_CLOCK=args.clock, CHECK_OUT=str(work / f"{corner}.tsv"))
            (work / f"{corner}.tsv").unlink(missing_ok=True)
            log = open(work / f"{corner}.log", "w")
            runs[corner] = (subprocess.Popen(["openroad", "-threads", str(THREADS_PER_CORNER), "-exit", "-no_splash",
                                              "scripts/clock_check.tcl"], cwd=ROOT, env=environment, stdout=log,
                                             stderr=subprocess.STDOUT), log)
        for corner, (process, log) in runs.items():
            try:
                status = process.wait(timeout=TIMEOUT_S)
            except subprocess.TimeoutExpired:
                process.kill()
                raise Failure(f"the {corner} timing session ran past {TIMEOUT_S} s")
            finally:
                log.close()
            if status:
                raise Failure(f"the {corner} timing session stopped with status {status}, see {work / corner}.log")

        # Insertion and skew
        for corner in CORNERS:
            header, sinks = read_arrivals(work / f"{corner}.tsv")
            if header.get("corner") != corner:
                raise Failure(f"{corner}.tsv holds corner {header.get('corner')}")
            if not sinks:
                raise Failure(f"no sink of {args.clock} found at {corner}")
            earliest = min(sinks, key=lambda sink: sink["late"])
            latest = max(sinks, key=lambda sink: sink["late"])
            banks = [sink for sink in sinks if not sink["cell"].endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R"))]
            skew = latest["late"] - earliest["late"]
            good = latest["late"] <= INSERTION_MAX_PS and skew <= SKEW_MAX_PS
            failed |= not good
            rows.append((corner, header["parasitics"], notes[corner], sinks, banks, earliest, latest, skew, good))
    except (Failure, OSError, ValueError) as error:
        print(f"check-clocks FAIL: {error}")
        return 1

    # Report
    print(f"Clock {args.clock} in {args.sdc}, on {args.layout}")
    print(f"Limits: insertion delay at most {INSERTION_MAX_PS:g} ps, skew at most {SKEW_MAX_PS:g} ps at every sink")
    print()
    print(f"{'corner':<8}{'sinks':>7}{'banks':>7}{'earliest':>10}{'latest':>9}{'skew':>8}{'banks from':>12}{'to':>8}  result")
    for corner, _, _, sinks, banks, earliest, latest, skew, good in rows:
        bank_range = (f"{min(bank['late'] for bank in banks):>12.1f}{max(bank['late'] for bank in banks):>8.1f}"
                      if banks else f"{'-':>12}{'-':>8}")
        print(f"{corner:<8}{len(sinks):>7}{len(banks):>7}{earliest['late']:>10.1f}{latest['late']:>9.1f}{skew:>8.1f}"
              f"{bank_range}  {'pass' if good else 'FAIL'}")
    print()
    for corner, parasitics, note, _, _, earliest, latest, _, _ in rows:
        print(f"{corner}: parasitics {parasitics}" + (f" ({note})" if note else ""))
        print(f"{corner}: earliest {earliest['pin']}, latest {latest['pin']}")
    print("Arrivals are the late arrival of the rising edge in ps, with the constraints' derates.")
    print("check-clocks FAIL" if failed else "check-clocks PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
