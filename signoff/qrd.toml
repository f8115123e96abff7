include = ["signoff/qrd.limits.toml", "signoff/qrd_block.toml"]
design = "design.json"

[files]
synth = "build/qrd/synth/qrd.v"
def = "build/qrd/7_eco.def"
gds = "build/qrd/7_eco.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
