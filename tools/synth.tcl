# SETTINGS
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first Liberty file sets the time unit (ps), so the SRAM views come last.
foreach lib $::env(SYNTH_LIBERTY) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef -library $lef
}
flow_source $::env(SYNTH_RC_TCL)

# DFFHQx4 has no scan twin, and the scan cells and clock gates are placed by hand.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# REGISTERS
# Every register of the source stays, in its own polarity, so that the
# register-level checks and the scan swap see the flops of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
report_results
report_design_area
report_cell_usage
report_checks -path_count 5 -digits 1
