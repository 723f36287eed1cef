# Lewisia-ZRE constraints shared by every mode (ps, fF)

# The clk period is the grade's: each grade's mode files set clk_period before they read this one.
if {![info exists ::clk_period]} { error "clk_period is unset: read a grade's mode file, not the shared constraints" }
set clk_period $::clk_period

# Port drivers and loads
# The block's timing views are written without the driving cell, which they would otherwise
# count into every input arc, so that the chip's own drivers are not counted twice.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their arcs and checks take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Resets
# rst_n and ring_rst_n are asynchronous and each enters a two-flop synchronizer in its own
# domain (in test mode also the bypass mux behind it). We bound the pin to the first stage at
# one clk period, and drop hold because the synchronizer, not the wire, decides the cycle.
# The input delays only give the timer a start point, since the bound replaces the budget.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Every path between them is a request, acknowledge or reset
# state into a zre_sync first stage, or a word held in its registers until the synchronized
# handshake qualifies it. One clk period lets a held word settle before its qualifier leaves
# the synchronizer: a register that the qualifier enables samples the word a period after that,
# and the hit registers of the final revision's fast grade, which load in every idle cycle, at
# that edge, a period after the first stage took the request. Hold is dropped because the
# handshake keeps the word still then.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
