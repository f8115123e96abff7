#!/usr/bin/env python3
"""Vt mix of the standard logic cells in a DEF or a Verilog netlist, by cell count and by leakage."""

import argparse
import gzip
import re
import sys
import zlib
from collections import Counter, defaultdict
from pathlib import Path

SLVT_MAX = 0.25
FLAVOURS = ("L", "R", "SL")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL_HEADER = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", re.M)
LEAKAGE_GROUP = re.compile(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;")
LEAKAGE_UNIT = re.compile(r"^\s*leakage_power_unit\s*:\s*([^;]*);", re.M)
UNIT_VALUE = re.compile(r"^\"?\s*(1|10|100)\s*(fW|pW|nW|uW|mW|W)\s*\"?$")
WATTS = {"fW": 1e-15, "pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}


class Failure(Exception):
    pass


def def_masters(path):
    """Master of every component in a DEF."""
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path} has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise Failure(f"{path} declares {section.group(1)} components and lists {len(masters)}")
    return masters


def verilog_masters(path):
    """Master of every instance in a flat structural netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    text = re.sub(r"\bendmodule\b", ";", text)
    masters = []
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "input", "output", "inout", "wire", "assign", "supply0", "supply1",
                                     "tri"):
            continue
        if len(words) >= 2 and re.match(r"^[A-Za-z_]\w*$", words[0]) and "(" in statement:
            masters.append(words[0])
        else:
            raise Failure(f"cannot read the statement '{' '.join(words)[:80]}' of {path}")
    return masters


def cell_leakage(path):
    """Mean state-dependent leakage of every cell in one Liberty file, in watts, and the file's unit."""
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            text = stream.read()
    except (OSError, EOFError, UnicodeDecodeError, zlib.error) as error:
        raise Failure(f"cannot read {path}: {error}") from None
    # A plain Liberty file cut short still reads, so one whose braces do not pair is refused.
    if text.count("{") != text.count("}") or not text.rstrip().endswith("}"):
        raise Failure(f"{path} ends before its library group closes")

    attribute = LEAKAGE_UNIT.search(text)
    if not attribute:
        raise Failure(f"{path} gives no leakage_power_unit")
    unit = UNIT_VALUE.match(attribute.group(1).strip())
    if not unit:
        raise Failure(f"cannot read the leakage_power_unit {attribute.group(1).strip()} of {path}")
    scale = int(unit.group(1)) * WATTS[unit.group(2)]

    headers = list(CELL_HEADER.finditer(text))
    if not headers:
        raise Failure(f"{path} holds no cell")
    leakage = {}
    for index, header in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
        states = defaultdict(float)
        for group in LEAKAGE_GROUP.finditer(text, header.end(), end):
            attributes = dict(ATTRIBUTE.findall(group.group(1)))
            try:
                value = float(attributes["value"].strip('"'))
            except (KeyError, ValueError):
                raise Failure(f"cannot read a leakage_power group of {header.group(1)} in {path}") from None
            # Sum the power and ground pins of a state, since either may carry the figure.
            if "when" in attributes:
                states[attributes["when"].strip('"')] += value
        if states:
            leakage[header.group(1)] = scale * sum(states.values()) / len(states)
    return leakage, unit.group(1) + unit.group(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF or Verilog netlist")
    parser.add_argument("--libs", required=True, help="slow corner Liberty files, separated by spaces")
    args = parser.parse_args()

    try:
        if not Path(args.layout).is_file():
            raise Failure(f"missing input {args.layout}")
        masters = def_masters(args.layout) if args.layout.endswith(".def") else verilog_masters(args.layout)

        libraries = args.libs.split()
        if not libraries:
            raise Failure("no Liberty file given")
        leakage = {}
        units = set()
        for library in libraries:
            if not Path(library).is_file():
                raise Failure(f"missing Liberty file {library}")
            figures, unit = cell_leakage(library)
            twice = sorted(set(figures) & set(leakage))
            if twice:
                raise Failure(f"{library} gives {twice[0]} again, which an earlier Liberty file already gave")
            leakage.update(figures)
            units.add(unit)
    except (Failure, OSError, UnicodeDecodeError) as error:
        print(f"check-vt FAIL: {error}")
        return 1

    # Logic cells by flavour
    cells = Counter()
    power = Counter()
    unknown = Counter()
    physical = macros = 0
    for master in masters:
        match = KIT_CELL.match(master)
        if not match:
            macros += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            cells[match.group(1)] += 1
            if master in leakage:
                power[match.group(1)] += leakage[master]
            else:
                unknown[master] += 1
    logic = sum(cells.values())
    total = sum(power.values())

    print(f"Vt mix of {args.layout}")
    print()
    print(f"{'flavour':<10}{'cells':>8}{'share':>9}{'leakage (uW)':>15}{'share':>9}")
    for flavour in FLAVOURS + tuple(sorted(set(cells) - set(FLAVOURS))):
        print(f"{flavour:<10}{cells[flavour]:>8}{100 * cells[flavour] / max(logic, 1):>8.1f}%"
              f"{1e6 * power[flavour]:>15.1f}{100 * power[flavour] / (total or 1):>8.1f}%")
    print(f"{'logic':<10}{logic:>8}{'':>9}{1e6 * total:>15.1f}")
    print()
    print(f"Leakage is the mean of each master's state-dependent leakage_power values in the given Liberty files, "
          f"with every state weighted equally (leakage_power_unit {', '.join(sorted(units))}).")
    print(f"Left out are {physical} tap, fill and decap cells and {macros} macros.")

    if unknown:
        names = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items())[:10])
        more = f" and {len(unknown) - 10} more" if len(unknown) > 10 else ""
        print(f"check-vt FAIL: no leakage figure in the given libraries for these masters (instances): {names}{more}")
        return 1
    if not logic:
        print("check-vt FAIL: no standard logic cell found")
        return 1
    share = cells["SL"] / logic
    verdict = "PASS" if share <= SLVT_MAX else "FAIL"
    print(f"SLVT share {100 * share:.1f}% against at most {100 * SLVT_MAX:.0f}% of cells")
    print(f"check-vt {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
