# TIMING OF THE PLACED DESIGN
# Slow corner, ideal clocks, wires estimated from placement.
foreach lib $::env(REEF_LIBS) {
    read_liberty $lib
}
read_db $::env(REEF_DB)
read_sdc $::env(REEF_SDC)
source [file dirname [info script]]/layer_rc.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -violators
