# SUPPLY GRID
# Checked on the floorplan for the taps and macros that stand fixed on it.
# Cells that placement will still move, such as tie cells the floorplan step
# parked at the pins, are taken out of this copy first.
read_db $::env(REEF_DB)
source [file dirname [info script]]/layer_rc.tcl

foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
        odb::dbInst_destroy $inst
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "Check: VDD and VSS reach every tap and macro"
