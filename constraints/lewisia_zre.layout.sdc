# Lewisia-ZRE timing for the layout flow (ps, fF)

# The functional constraints, with scan_en and test_mode left free unless the stage sets
# ::scan_free to 0. The router then times and repairs the scan paths on the functional clocks
# too, which the sign-off modes hold apart by case analysis. Sign-off never reads this file.
if {![info exists ::scan_free]} { set ::scan_free 1 }
source [file join [file dirname [info script]] lewisia_zre.func.sdc]

# Port hold margin
# Sign-off checks hold at every input against 0 ps outside. The flow repairs the input paths
# against 15 ps less, so that each port keeps about 10 ps at FF after the router's estimates
# and sign-off's extraction part.
set port_hold_margin 15
set clk_inputs [concat $capture_in $trigger_in $replay_in $clk_scan_in]
set ring_inputs [concat $ring_in [get_ports {scan_in[15]}]]
set_input_delay {*}$clk_edge -min [expr {-$port_hold_margin}] $clk_inputs
set_input_delay {*}$ring_edge -min [expr {-$port_hold_margin}] $ring_inputs
