#!/usr/bin/env python3
"""Copy of the placed netlist for eqcheck, without the scan outputs that the reference no longer has."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# scan_out leaves the port list and its declaration, and its nets become plain wires.
text = re.sub(r",\s*scan_out\b", "", text, count=1)
text = re.sub(r"^\s*output\s+\[15:0\]\s+scan_out\s*;", "  wire [15:0] scan_out;", text, count=1, flags=re.M)
open(target, "w").write(text)
