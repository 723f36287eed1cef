include = ["signoff/lewisia_zre.limits.toml", "signoff/lewisia_zre.common.toml"]
design = "build/final/design.json"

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
