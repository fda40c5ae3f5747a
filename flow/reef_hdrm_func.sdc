# CLOCKS
# The compute clock's period in ps: 943 for the 1.06 GHz grade, else the
# grade's own, which the make variable GRADE and the grade's sign-off
# configuration give as REEF_CLK_PERIOD_PS (doc/spec.rst, Speed grades).
if {[info exists ::env(REEF_CLK_PERIOD_PS)]} {
    set clk_period $::env(REEF_CLK_PERIOD_PS)
} else {
    set clk_period 943
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# MODE
# Functional mode: no scan shift, and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset bypass is off.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# BRACKET BUS
set bracket_inputs [get_ports {in_valid in_data[*] in_sof in_eol in_eos}]
set_input_delay {*}$clk_outside -max 380 $bracket_inputs
set_input_delay {*}$clk_outside -min 0 $bracket_inputs
set_output_delay {*}$clk_outside -max 425 [get_ports in_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports in_ready]

# MERGED BUS
set merged_outputs [get_ports {out_valid out_data[*] out_sof out_eol out_eos}]
set_input_delay {*}$clk_outside -max 470 [get_ports out_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports out_ready]
set_output_delay {*}$clk_outside -max 425 $merged_outputs
set_output_delay {*}$clk_outside -min 0 $merged_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN PORTS
# Chains 0 to 6 run on clk and chain 7 on ring_clk. With scan_en low the
# chain outputs still carry the last flop of each chain.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 380 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 425 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# RESETS
# In this mode rst_n and ring_rst_n act only through their reset
# synchronizers. Each gets its domain's budget as an arrival.
set_input_delay {*}$clk_outside -max 380 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]

# rst_n asserts asynchronously and its release is retimed by two flops, so its
# paths are bounded, not clocked. They end at the two flops of the port order
# (hdrm_reset_sync), which sample the synchronizer at a clock edge: every
# register behind them takes the reset from those clocked flops, so the bound
# sets only the edge at which the order starts, never the order itself. The
# bound counts from the budgeted arrival, which behind the tree stands on the
# mean clock arrival (about 470 ps), and it also covers the test bypass into
# the datapath, which test_mode holds off but which the timer still traces
# through the merged gates.
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_n]
# Removal at the rst_n synchronizer is covered by its two flops.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n asserts asynchronously and its release is retimed by two flops, so
# the wire is bounded to the 4 ns budget plus 1 ns inside the block.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# Removal at the ring_rst_n synchronizer is covered by its two flops.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# The commit request and the ring register set are the only paths from ring_clk
# to clk. The request lands on a two-flop synchronizer and the set is held
# static while it is pending, so each wire is bounded to one clk period, which
# keeps the set ahead of the synchronized request.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between the asynchronous clocks has no meaning for these paths.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The commit acknowledge and the three stripe error bits are the only paths
# from clk to ring_clk. Each lands on a two-flop synchronizer, so only the wire
# is bounded, to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between the asynchronous clocks has no meaning for these paths.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
