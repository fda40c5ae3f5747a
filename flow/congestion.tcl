# GLOBAL ROUTE OF THE PLACED DESIGN
# A look at the channels and the south edge before anything else is tuned.
read_db $::env(REEF_DB)
source [file dirname [info script]]/layer_rc.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 30 -congestion_report_file $::env(REEF_REPORT) -verbose
write_guides $::env(REEF_GUIDES)
