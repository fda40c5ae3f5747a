source $::env(REEF_FLOW_DIR)/scan_stitch.tcl
source $::env(REEF_FLOW_DIR)/spare_cells.tcl
