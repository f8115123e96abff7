#!/usr/bin/env python3
"""Copy of a netlist for eqcheck, without the scan outputs that the reference no longer has."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# scan_out leaves the port list and its declaration, and its nets become plain wires.
text = re.sub(r",\s*scan_out\b", "", text, count=1)
text = re.sub(r"^\s*output\s+\[15:0\]\s+scan_out\s*;", "  wire [15:0] scan_out;", text, count=1, flags=re.M)

# A metal revision's spare flops take the names of the registers they hold. eqcheck pairs registers by name with
# the synthesis stages as hints, and with the spares' own names it ended without an answer after its
# 30 minutes (run R33a). The names serve the search alone: the registers stay free and the proof covers them all the same.
if len(sys.argv) > 3:
    for line in open(sys.argv[3]):
        words = line.split()
        if len(words) != 2 or words[0].startswith("#"):
            continue
        spare, register = words
        text, count = re.subn(r"(?<![\w\\$.])%s(?=\s*\()" % re.escape(spare), lambda _: f"\\{register} ", text)
        if count != 1:
            sys.exit(f"eq_netlist: {spare} found {count} times in {source}")
open(target, "w").write(text)
