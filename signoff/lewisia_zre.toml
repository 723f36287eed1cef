include = ["signoff/lewisia_zre.limits.toml", "signoff/lewisia_zre.common.toml"]
design = "design.json"

[files]
synth = "build/synth/lewisia_zre.synth.v"
def = "build/layout/final.def"
gds = "build/layout/lewisia_zre.gds"

# Power on the sustained workload at TT, the budget of the specification's Power section
[[goal]]
figure = "power_mw"
max = 56.0
