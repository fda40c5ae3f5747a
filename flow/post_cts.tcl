# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM goes back on the tree of its own clock gate through a buffer beside
# its clock pin, fed from the latest net of that tree that still clocks the SRAM
# at least 40 ps ahead of every flop on the gate at the fast corner. That covers
# the SRAM's hold without hold buffers and costs setup only on its inputs. The
# buffer keeps the long wire from the tree to the macro edge off the SRAM pin.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set sram_ahead 40.0
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

proc sram_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_min_rise]
}

set index 0
foreach {name net_name} $::sram_clock_nets {
    set root [$block findNet $net_name]
    if {$root eq "NULL"} {
        error "SRAM clock: net $net_name of $name is gone"
    }
    set sram [$block findInst $name]
    set clock_pin [$sram findITerm clk]

    # Nets of the gate's subtree with the arrival at their driver, and its flops.
    set nets {}
    set flops {}
    set front [list $root]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend nets [list $net [sram_arrival $iterm]]
                    continue
                }
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    lappend next [[$load findITerm Y] getNet]
                } elseif {[regexp {^(DFF|SDF)} $master]} {
                    lappend flops [sram_arrival $iterm]
                }
            }
        }
        set front $next
    }
    if {![llength $flops]} {
        error "SRAM clock: the gate of $name clocks no flop"
    }
    set first_flop [tcl::mathfunc::min {*}$flops]

    # Buffer beside the clock pin, on the channel side of the macro.
    set box [$clock_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$pin_x > ([[$sram getBBox] xMin] + [[$sram getBBox] xMax]) / 2 ? 1 : -1}]
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    $buffer setLocation [expr {$pin_x + $side * 2 * $dbu - ($side < 0 ? [$buffer_master getWidth] : 0)}] \
        [expr {$pin_y - [$buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block "sram_clock_$index"]
    [$buffer findITerm Y] connect $sram_net
    $clock_pin connect $sram_net
    incr index

    # Latest feed first, then up to five earlier ones until the SRAM is far enough ahead.
    set ahead -1.0
    set tries 0
    foreach item [lsort -real -decreasing -index 1 $nets] {
        if {$ahead >= $sram_ahead || $tries == 6} {
            break
        }
        lassign $item net arrival
        if {$arrival > $first_flop - $sram_ahead} {
            continue
        }
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        estimate_parasitics -placement
        set ahead [expr {$first_flop - [sram_arrival $clock_pin]}]
        incr tries
    }
    # Where even the gate's output is too late, the SRAM stays on it, as early
    # as its own gate allows, and hold repair covers the rest.
    if {$ahead < $sram_ahead} {
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $root
        estimate_parasitics -placement
        set ahead [expr {$first_flop - [sram_arrival $clock_pin]}]
    }
    puts [format "SRAM clock: %s fed from %s, %.1f ps ahead of the first of %d flops%s" \
        $name [[[$buffer findITerm A] getNet] getName] $ahead [llength $flops] \
        [expr {$ahead < $sram_ahead ? [format ", short of %.0f ps" $sram_ahead] : ""}]]
}

# The SRAM clock buffers join the supply nets by the grid's own rules.
global_connect

# TIMING BEHIND THE TREE
# Port budgets count from the mean clock arrival once the tree is built, so the
# constraints are read again now that every sink is on it.
set ::clock_tree_built 1
read_sdc $::env(REEF_FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
