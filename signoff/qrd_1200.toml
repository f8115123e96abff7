# 1.2 GHz speed grade of the same RTL, built with make GRADE=1200
include = ["signoff/qrd_1200.limits.toml", "signoff/qrd_block.toml"]
design = "design_1200.json"

[files]
synth = "build/qrd_1200/synth/qrd.v"
def = "build/qrd_1200/7_eco.def"
gds = "build/qrd_1200/7_eco.gds"

# Modes
# The functional constraints take the grade's period from QRD_GRADE.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { QRD_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
