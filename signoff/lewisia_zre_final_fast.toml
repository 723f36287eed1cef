include = ["signoff/lewisia_zre_fast.limits.toml", "signoff/lewisia_zre.common.toml"]
design = "build/final_fast/design.json"

# Modes of the fast grade
[[mode]]
name = "func"
sdc = ["constraints/lewisia_zre_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lewisia_zre_fast.shift.sdc"]

[files]
synth = "build/final_fast/synth/lewisia_zre.synth.v"
def = "build/final_fast/layout/final.def"
gds = "build/final_fast/layout/lewisia_zre.gds"

# Same outline and pins as the base revision
[frozen]
start = "build/layout/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision's fast grade drops into the place of the final revision in the chip's second stepping, so die, core and every pin stay where the base revision has them"

# Power on the sustained workload at TT, the budget of the specification's Fast grade section
[[goal]]
figure = "power_mw"
max = 70.0
