include = ["signoff/lewisia_zre.limits.toml", "signoff/lewisia_zre.common.toml"]
design = "build/final/design.json"

# Modes of the 1.2288 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/lewisia_zre.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lewisia_zre.shift.sdc"]

[files]
synth = "build/final/synth/lewisia_zre.synth.v"
def = "build/final/layout/final.def"
gds = "build/final/layout/lewisia_zre.gds"

# Same outline and pins as the base revision
[frozen]
start = "build/layout/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision replaces the base in the chip, so die, core and every pin stay where the base has them"

# Power on the sustained workload at TT, the budget of the specification's Power section
[[goal]]
figure = "power_mw"
max = 57.0
