# ECO AFTER ROUTING
# Setup and hold are timed on the extracted wires of the routed design, each
# corner on its own SPEF as sign-off times it. The session holds both corners,
# and extraction alone leaves the fast corner with delays that are not the
# ones sign-off reads: on release 1.0 it put the worst hold at -13.4 ps where
# sign-off measured +5.25 ps. So the wires are extracted once, written to a
# SPEF, and that file is read back for the slow and for the fast corner in
# turn (the platform's rules hold a single RC model, so both corners read the
# same file, as the hand-off views do). Where an end has less setup slack
# than REEF_ECO_SETUP_MARGIN at the slow corner or less hold slack than
# REEF_ECO_HOLD_MARGIN at the fast corner, those paths are repaired, the touched nets lose their wires and are routed again, and the
# rows are filled again before the router runs, as in detail_route.tcl. The
# nets of a removed cell are passed in by name. The
# routed result is extracted and timed again the same way.
set eco_spef $::env(RESULTS_DIR)/5_eco.spef
set hold_margin $::env(REEF_ECO_HOLD_MARGIN)
set setup_margin $::env(REEF_ECO_SETUP_MARGIN)
define_process_corner -ext_model_index 0 X

proc eco_time {spef label} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $spef
    }
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "ECO: worst setup slack %.1f ps, worst hold slack %.1f ps %s, each corner on %s" \
        $setup $hold $label [file tail $spef]]
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
    return [list $setup $hold]
}

# CELLS AND ROUTES OF A REPAIR
# A net is routed again when a cell on it is new, resized or moved, and the
# rows are filled again before the router runs, as in detail_route.tcl. The
# nets of a removed cell are passed in by name.
proc eco_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

proc eco_route {before {nets {}}} {
    set touched [dict create]
    set block [ord::get_db_block]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set touched $name $net
        }
    }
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
}


# REPAIR TO THE MARGINS
proc eco_repair {spef setup_margin hold_margin label} {
    lassign [eco_time $spef "before $label"] setup_slack hold_slack
    if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin} {
        puts "ECO: nothing to repair"
        return
    }
    set before [eco_cells]
    remove_fillers
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -verbose
    detailed_placement
    eco_route $before
    eco_time $spef "after $label"
}

eco_repair $eco_spef $setup_margin $hold_margin "the repair"

# REMOVAL IN SHIFT MODE
# The synchronizers' removal in shift mode is repaired once more on the routed
# wires, to the margin of the repair after the tree, because that repair
# times it on estimates: the 1.2 GHz grade's base measured -2.3 ps at FF at
# sign-off with a 30 ps aim there (run s15g). Data pins are set aside as in
# post_cts.tcl, so only reset nets get buffers. Only hold is repaired, since
# setup in shift mode is judged with the functional exceptions still read.
# The constraints propagate the clocks only where the session says that the
# tree is built.
set ::clock_tree_built 1
read_sdc $::env(REEF_SHIFT_SDC)
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -to [all_registers -data_pins]
set removal_margin $::env(REEF_RESET_REMOVAL_MARGIN)
lassign [eco_time $eco_spef "before the removal repair in shift mode"] shift_setup shift_hold
if {$shift_hold < $removal_margin} {
    set before [eco_cells]
    remove_fillers
    repair_timing -hold -hold_margin $removal_margin -verbose
    detailed_placement
    eco_route $before
    eco_time $eco_spef "after the removal repair in shift mode"
}
unset_path_exceptions -hold -to [all_registers -data_pins]
read_sdc $::env(REEF_FUNC_SDC)
