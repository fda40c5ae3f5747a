# AFTER DETAILED ROUTING
source $::env(REEF_FLOW_DIR)/eco.tcl
source $::env(REEF_FLOW_DIR)/power_recover.tcl
