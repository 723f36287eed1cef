include = ["signoff/lewisia_zre_fast.limits.toml", "signoff/lewisia_zre.common.toml"]
design = "build/final_fast_eco1/design.json"

# Modes of the fast grade
[[mode]]
name = "func"
sdc = ["constraints/lewisia_zre_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lewisia_zre_fast.shift.sdc"]

[files]
synth = "build/final_fast_eco1/synth/lewisia_zre.synth.v"
def = "build/final_fast_eco1/layout/final.def"
gds = "build/final_fast_eco1/layout/lewisia_zre.gds"

# Metal fix 1 on the final revision's fast grade's signed-off layout (release 1.5)
[frozen]
start = "build/final_fast/layout/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "metal fix 1 rewires spare cells of the final revision's fast grade's layout, so every cell, fill and tap stays where it is; the fix reroutes its nets on M1 to M7, so V7 and the supply mesh on M8 and M9 stay as they are"

# Power on the sustained workload at TT, the parent's goal
[[goal]]
figure = "power_mw"
max = 70.0
