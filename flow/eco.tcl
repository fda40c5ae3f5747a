# ECO AFTER ROUTING
# Setup and hold are timed on the extracted wires of the routed design. Where
# an end still fails, the failing paths are repaired, the touched nets lose
# their wires and are routed again, and the rows are filled again before the
# router runs, as in detail_route.tcl.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "ECO: worst setup slack %.1f ps, worst hold slack %.1f ps on extracted wires" $setup_slack $hold_slack]
if {$setup_slack >= 0 && $hold_slack >= 0} {
    puts "ECO: nothing to repair"
    return
}

# Cells as they stand, to find what the repair changed.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
repair_timing -setup_margin 0 -hold_margin 0 -verbose
detailed_placement

# Every net on a new, resized or moved cell is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
puts "ECO: [dict size $touched] nets to route again"

global_route -start_incremental
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
source $::env(REEF_FLOW_DIR)/detail_route.tcl
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts [format "ECO: worst setup slack %.1f ps, worst hold slack %.1f ps after the repair" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
