# Lewisia-ZRE scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The shared constraints bound the crossings by the grade's clk period, from its period file.
if {![info exists ::clk_period]} { source [file join [file dirname [info script]] lewisia_zre.period.sdc] }

# Test controls
# The tester holds scan_en and test_mode at 1 for the whole shift.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] lewisia_zre.common.sdc]
source /opt/signoff/sdc.tcl

# clk ports and chains 0 to 14
set clk_edge [at_mean_arrival clk]
set clk_chains [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { format {scan_in[%d]} $chain }]

set clk_in [get_ports [concat {cap_tvalid cap_tuser cap_tdata[*] trig_valid trig_data[*] rep0_tready rep1_tready} $clk_chains]]
set clk_out [get_ports [concat {trig_ready rep0_tvalid rep0_tdata[*] rep0_tlast rep1_tvalid rep1_tdata[*] rep1_tlast} [string map {scan_in scan_out} $clk_chains]]]
set_input_delay {*}$clk_edge -max 4000 $clk_in
set_input_delay {*}$clk_edge -min 0 $clk_in
set_output_delay {*}$clk_edge -max 4000 $clk_out
set_output_delay {*}$clk_edge -min 0 $clk_out

# ring_clk ports and chain 15
set ring_edge [at_mean_arrival ring_clk]

set ring_in [get_ports {ring_in_valid ring_in_data[*] scan_in[15]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]
set_input_delay {*}$ring_edge -max 4000 $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max 4000 $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out
