include = ["signoff/lewisia_zre.limits.toml", "signoff/lewisia_zre.common.toml"]
design = "design.json"

# Modes of the 1.2288 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/lewisia_zre.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lewisia_zre.shift.sdc"]

[files]
synth = "build/synth/lewisia_zre.synth.v"
def = "build/layout/final.def"
gds = "build/layout/lewisia_zre.gds"

# Power on the sustained workload at TT, the budget of the specification's Power section
[[goal]]
figure = "power_mw"
max = 56.0
