# CLOCKS
# Shift runs both clocks at 100 MHz. The crossings below are bounded to the
# functional period of the grade (flow/reef_hdrm_func.sdc).
if {[info exists ::env(REEF_CLK_PERIOD_PS)]} {
    set clk_period $::env(REEF_CLK_PERIOD_PS)
} else {
    set clk_period 943
}
create_clock -name clk -period 10000 [get_ports clk]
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
# Scan shift: every scan flop takes its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: both reset synchronizers are bypassed, so the resets stay controllable.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# SCAN PORTS
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 4000 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# PIXEL BUSES
set clk_inputs [get_ports {in_valid in_data[*] in_sof in_eol in_eos out_ready}]
set clk_outputs [get_ports {in_ready out_valid out_data[*] out_sof out_eol out_eos}]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# RESETS
# With the synchronizers bypassed, each reset pin drives its domain's reset
# net directly and is timed as an ordinary input.
set_input_delay {*}$clk_outside -max 4000 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]

# CLOCK CROSSINGS
# The commit request and the ring register set are the only paths from ring_clk
# to clk. The request lands on a two-flop synchronizer and the set is held
# static while it is pending, so each wire is bounded to one functional clk
# period, as in functional mode.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between the asynchronous clocks has no meaning for these paths.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The commit acknowledge and the three stripe error bits are the only paths
# from clk to ring_clk. Each lands on a two-flop synchronizer, so only the wire
# is bounded, to one functional clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between the asynchronous clocks has no meaning for these paths.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
