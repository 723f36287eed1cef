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

# The fix's decode flip-flops sample the request word in every clk cycle, with no enable from the
# request's synchroniser: the word is held from before the request rises until the acknowledge
# has fallen, and access_valid comes two clk edges after it at the earliest (specification,
# Register ring). The bench's assertion decode_held checks the stability in every run. They keep
# their layout names, spareNN_sdfhx1_N.
[[crossing]]
scheme = "other"
from = ["u_ring.u_bridge.request_address*"]
to = ["spare*"]
reason = "metal fix 1's decode flip-flops sample the held access word in every clk cycle; the word is stable from before the request is raised until the acknowledge falls, two or more clk edges before access_valid"

# The fix's RECORD_MISSES flip-flops take the held access word through their clear term, qualified
# by the register file's gate enable, as the design's own registers do (common configuration).
[[crossing]]
scheme = "qualified"
from = ["u_ring.u_bridge.request_*"]
to = ["spare*"]
reason = "metal fix 1's flip-flops take the held access word only through terms qualified by access_valid, which follows from the request's synchroniser"

# Power on the sustained workload at TT, the parent's goal
[[goal]]
figure = "power_mw"
max = 70.0
