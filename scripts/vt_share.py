#!/usr/bin/env python3
"""SLVT share of the standard logic cells in a DEF or a Verilog netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_MAX = 0.25
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF or Verilog netlist")
    args = parser.parse_args()

    try:
        if not Path(args.layout).is_file():
            raise Failure(f"missing input {args.layout}")
        masters = def_masters(args.layout) if args.layout.endswith(".def") else verilog_masters(args.layout)
    except (Failure, OSError, UnicodeDecodeError) as error:
        print(f"check-vt FAIL: {error}")
        return 1

    # Standard logic cells by flavour
    flavours = Counter()
    physical = macros = 0
    for master in masters:
        match = KIT_CELL.match(master)
        if not match:
            macros += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            flavours[match.group(1)] += 1
    logic = sum(flavours.values())

    print(f"Vt mix of {args.layout}")
    print()
    print(f"{'flavour':<10}{'cells':>8}{'share':>9}")
    for flavour in ("L", "SL", "R", "SRAM"):
        if flavours[flavour] or flavour in ("L", "SL"):
            print(f"{flavour:<10}{flavours[flavour]:>8}{100 * flavours[flavour] / max(logic, 1):>8.1f}%")
    print(f"{'logic':<10}{logic:>8}")
    print()
    print(f"Every standard cell is counted but {physical} tap, fill and decap cells. {macros} macros are left out.")
    if not logic:
        print("check-vt FAIL: no standard logic cell found")
        return 1
    share = flavours["SL"] / logic
    verdict = "PASS" if share <= SLVT_MAX else "FAIL"
    print(f"SLVT share {100 * share:.1f}% against at most {100 * SLVT_MAX:.0f}% of cells")
    print(f"check-vt {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
