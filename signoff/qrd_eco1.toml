# Metal revision 1 of the 1.0 GHz block, built with make REVISION=1 from the base's routed database
include = ["signoff/qrd_eco1.limits.toml", "signoff/qrd_block.toml"]
design = "design_eco1.json"

[files]
synth = "build/qrd_eco1/synth/qrd.v"
def = "build/qrd_eco1/8_metal_eco.def"
gds = "build/qrd_eco1/8_metal_eco.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Base layout
# The revision changes wires and vias on M1 to M5 only, so its masks are the base's from M6 up, and every cell,
# fill cell included, stands where the base put it.
[frozen]
start = "build/qrd/7_eco.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change on the spare cells of the signed-off base layout"

# A metal-only change adds, removes, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
