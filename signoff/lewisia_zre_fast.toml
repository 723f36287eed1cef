include = ["signoff/lewisia_zre_fast.limits.toml", "signoff/lewisia_zre.common.toml"]
design = "build/fast/design.json"

# Modes of the fast grade, the 1.2288 GHz grade's constraints at 678.1 ps
[[mode]]
name = "func"
sdc = ["constraints/lewisia_zre_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lewisia_zre_fast.shift.sdc"]

[files]
synth = "build/fast/synth/lewisia_zre.synth.v"
def = "build/fast/layout/final.def"
gds = "build/fast/layout/lewisia_zre.gds"

# Same outline and pins as the base revision
[frozen]
start = "build/layout/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the fast grade drops into the place of the 1.2288 GHz grade in the chip, so die, core and every pin stay where the base revision has them"

# Power on the sustained workload at TT, the grade's budget in the specification's Fast grade section
[[goal]]
figure = "power_mw"
max = 68.0
