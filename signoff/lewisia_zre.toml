include = "signoff/lewisia_zre.limits.toml"
design = "design.json"

[files]
synth = "build/synth/lewisia_zre.synth.v"
def = "build/layout/final.def"
gds = "build/layout/lewisia_zre.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lewisia_zre.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lewisia_zre.shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after placement"

# Crossings
# The reset entry holds in func only, since test_mode bypasses the synchronizers. Shift needs
# no entry of its own: with every scan flop shifting, sign-off does not search that mode, and
# an entry for it would match nothing.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by zre_reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_bridge.request$*", "u_ring.u_bridge.ack$*", "u_ring.u_bridge.clk_reset$*"]
reason = "four-phase request and acknowledge of the register crossing, and the clk reset state seen from ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_bridge.request_*", "u_ring.u_bridge.ack_*"]
reason = "access and answer words held in their registers from before the request or acknowledge rises until the other side has taken them"

# Scan ports in func
# scan_en holds every chain in capture and no neighbour samples scan_out in functional
# operation. We still give the scan ports 40% of their chain's clock outside the block, so
# that the last flop of a chain stays near its pin.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Register names in the resampler
# Synthesis names the bits of the two-dimensional product and accumulator arrays apart from
# the RTL as read for the comparison, so these registers find no partner by name. Our own
# equivalence run proves the netlist equal to the RTL with registers free.
[[retimed]]
registers = ["u_channel0.u_resampler.*", "u_channel1.u_resampler.*"]
reason = "array registers of the resampler are named apart from the RTL's by synthesis, and are proved equal by our own equivalence run"
