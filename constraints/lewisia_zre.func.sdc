# Lewisia-ZRE functional mode (ps, fF)

# Clocks
# The period of clk is the grade's, from its period file. The 1.2288 GHz grade reads its own
# here; the fast grade's mode files set theirs before they read this file.
if {![info exists ::clk_period]} { source [file join [file dirname [info script]] lewisia_zre.period.sdc] }
set clk_period $::clk_period
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# scan_en and test_mode are 0 in functional operation. The layout flow sets ::scan_free to
# leave them free, so that its hold repair also covers the shift paths (see the layout SDC).
set scan_free [expr {[info exists ::scan_free] && $::scan_free}]
if {!$scan_free} {
  # Scan shift and the reset bypass are off in functional operation.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source [file join [file dirname [info script]] lewisia_zre.common.sdc]
source /opt/signoff/sdc.tcl

# clk interfaces
set clk_edge [at_mean_arrival clk]

set capture_in [get_ports {cap_tvalid cap_tuser cap_tdata[*]}]
set_input_delay {*}$clk_edge -max 325 $capture_in
set_input_delay {*}$clk_edge -min 0 $capture_in

set trigger_in [get_ports {trig_valid trig_data[*]}]
set_input_delay {*}$clk_edge -max 405 $trigger_in
set_input_delay {*}$clk_edge -min 0 $trigger_in
set_output_delay {*}$clk_edge -max 405 [get_ports trig_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports trig_ready]

set replay_in [get_ports {rep0_tready rep1_tready}]
set replay_out [get_ports {rep0_tvalid rep0_tdata[*] rep0_tlast rep1_tvalid rep1_tdata[*] rep1_tlast}]
set_input_delay {*}$clk_edge -max 365 $replay_in
set_input_delay {*}$clk_edge -min 0 $replay_in
set_output_delay {*}$clk_edge -max 365 $replay_out
set_output_delay {*}$clk_edge -min 0 $replay_out

# ring_clk interface
set ring_edge [at_mean_arrival ring_clk]

set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -max 4000 $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max 4000 $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# Scan ports
# Chains 0 to 14 shift on clk, chain 15 on ring_clk. The scan ports carry no function here,
# but keep 40% of their chain's clock outside the block, so each chain ends near its pin.
set clk_chains [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { format {scan_in[%d]} $chain }]
set clk_scan_in [get_ports $clk_chains]
set clk_scan_out [get_ports [string map {scan_in scan_out} $clk_chains]]
set clk_scan_budget [expr {0.4 * $clk_period}]
set ring_scan_budget [expr {0.4 * 10000}]
set_input_delay {*}$clk_edge -max $clk_scan_budget $clk_scan_in
set_input_delay {*}$clk_edge -min 0 $clk_scan_in
set_input_delay {*}$ring_edge -max $ring_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$clk_edge -max $clk_scan_budget $clk_scan_out
set_output_delay {*}$clk_edge -min 0 $clk_scan_out
set_output_delay {*}$ring_edge -max $ring_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[15]}]

if {$scan_free} {
  # Shift budget on the functional clocks: 4.0 ns of the 10 ns shift period are outside,
  # so each path gets 6.0 ns inside. The ports keep their hold check at 0 ps.
  set static_in [get_ports {scan_en test_mode}]
  set_input_delay {*}$clk_edge 0 $static_in
  set_input_delay {*}$ring_edge 0 -add_delay $static_in
  set_max_delay 6000 -from [concat $static_in [get_ports {scan_in[*]}]]
  set_max_delay 6000 -to [get_ports {scan_out[*]}]
}
