include = ["signoff/lewisia_zre.limits.toml", "signoff/lewisia_zre.common.toml"]
design = "build/eco1/design.json"

# Modes of the 1.2288 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/lewisia_zre.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lewisia_zre.shift.sdc"]

[files]
synth = "build/eco1/synth/lewisia_zre.synth.v"
def = "build/eco1/layout/final.def"
gds = "build/eco1/layout/lewisia_zre.gds"

# Metal fix 1 on the base revision's signed-off layout
[frozen]
start = "build/layout/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "metal fix 1 rewires spare cells of the base revision's layout, so every cell, fill and tap stays where it is; the fix reroutes its nets on M1 to M7, so V7 and the supply mesh on M8 and M9 stay as they are"

# The fix's RECORD_MISSES flip-flops take the held access word through their clear term, qualified
# by the register file's gate enable, as the design's own registers do (common configuration).
[[crossing]]
scheme = "qualified"
from = ["u_ring.u_bridge.request_*"]
to = ["spare*"]
reason = "metal fix 1's flip-flops take the held access word only through terms qualified by access_valid, which follows from the request's synchroniser"

# Power on the sustained workload at TT, the budget of the specification's Power section
[[goal]]
figure = "power_mw"
max = 56.0
