# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM goes back on the tree at the latest point that still clocks it at
# least 40 ps ahead of its interface flops at the fast corner. That covers the
# SRAM's 50 ps hold without hold buffers and costs setup only on its inputs.
# The aim set in the flow settings is higher than 40 ps, because the repair
# after this step and the routed wires move the offsets.
# An SRAM with a gate of its own gets the gate placed beside its clock pin, and
# the gate's clock input moves up the branch of the interface flops until the
# offset is met. An SRAM on a shared gate gets a buffer beside its pin, fed
# from the subtree of that gate.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set sram_ahead $::env(REEF_SRAM_CLOCK_AHEAD)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Offsets are measured as the clock report measures them: late rising
# arrivals at the fast corner, with the constraints' derates, on the SRAM's
# clock pin and on its interface flops alike.
proc clock_arrival {iterm} {
    set pin [pin_of $iterm]
    if {[sta::find_corner fast] eq "NULL"} {
        return [get_property $pin arrival_max_rise]
    }
    sta::redirect_string_begin
    report_arrival -scene fast -digits 3 [get_full_name $pin]
    set text [sta::redirect_string_end]
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "SRAM clock: no rising arrival at [get_full_name $pin]: $text"
    }
    return $late
}

proc move_input {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    estimate_parasitics -placement
}

# Places a cell on the channel side of the SRAM clock pin, just below it.
proc place_beside {inst sram clock_pin} {
    set box [$clock_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sram_box [$sram getBBox]
    set side [expr {$pin_x > ([$sram_box xMin] + [$sram_box xMax]) / 2 ? 1 : -1}]
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    $inst setLocation [expr {$pin_x + $side * 3 * $dbu - ($side < 0 ? [$master getWidth] : 0)}] \
        [expr {$pin_y - [$master getHeight]}]
    $inst setPlacementStatus PLACED
}

# Flops that launch the shortest path into each data input of the SRAM.
proc interface_flops {sram} {
    set name [$sram getName]
    set inputs {}
    foreach pin [get_pins -of_objects [sta::find_instance $name]] {
        if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne "$name/clk"} {
            lappend inputs $pin
        }
    }
    set clock_pins {}
    foreach end [find_timing_paths -path_delay min -to $inputs -group_path_count [llength $inputs] -endpoint_path_count 1] {
        set start [get_property $end startpoint]
        if {[catch {get_cells -of_objects $start} inst] || $inst eq ""
                || ![regexp {^(DFF|SDF)} [get_property $inst ref_name]]} {
            continue
        }
        set flop [sta::sta_to_db_inst $inst]
        dict set clock_pins [$flop getName] [[$flop findITerm CLK] getNet]
    }
    return $clock_pins
}

proc first_flop_arrival {flops} {
    set arrivals {}
    dict for {name net} $flops {
        lappend arrivals [clock_arrival [[[ord::get_db_block] findInst $name] findITerm CLK]]
    }
    return [tcl::mathfunc::min {*}$arrivals]
}

# Nets of the ungated tree on the way from a flop's clock net up to the root
# buffer, nearest first. Nets behind a clock gate are left out: an SRAM gate
# hung there would also follow that gate's enable, and the netlist would no
# longer match the RTL. The net of the clock port itself is left out too, so
# that no long wire hangs on the port.
proc branch_nets {net} {
    set nets {}
    set steps 0
    while {$net ne "NULL" && [incr steps] < 64} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        lappend nets $net
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set nets {}
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return $nets
}

# REPEATERS
# A wire longer than 150 um from a tree net to a gate is cut by buffers at
# most 115 um apart along an L (across first, then up or down to the gate):
# the estimate understates the edge at the end of such a wire (route6 left
# 405 ps at two gates on the root net, against a 320 ps limit). With
# from_port set, the first buffer sits beside the root buffer on the clock
# port's net, a trunk of its own that skips the root buffer and the load of
# the root net. The nets are clock nets, routed on the clock layers. Returns
# the buffers.
proc repeat_feed {gate_input net name from_port} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set start [expr {$from_port ? [[lindex [$net getITerms] 0] getInst] : [[$net getFirstOutput] getInst]}]
    set x0 [[$start getBBox] xMin]
    set y0 [[$start getBBox] yMin]
    set gate [$gate_input getInst]
    set x1 [[$gate getBBox] xMin]
    set y1 [[$gate getBBox] yMin]
    set across [expr {abs($x1 - $x0)}]
    set length [expr {$across + abs($y1 - $y0)}]
    set spans [expr {max(1, int(ceil(double($length) / (115 * $dbu))))}]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
    if {[$gate_input getNet] ne "NULL"} {
        $gate_input disconnect
    }
    set buffers {}
    for {set i [expr {$from_port ? 0 : 1}]} {$i < $spans} {incr i} {
        set step [expr {double($length) * $i / $spans}]
        if {$step <= $across} {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $step}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($step - $across)}]
        }
        set buffer [odb::dbInst_create $block $master "sram_clock_${name}_buffer_$i"]
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "sram_clock_${name}_$i"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        lappend buffers $buffer
    }
    $gate_input connect $net
    estimate_parasitics -placement
    return $buffers
}

proc feed_length {net gate} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    return [expr {[manhattan [$driver getInst] $gate] / double([[ord::get_db_block] getDefUnits])}]
}

proc manhattan {from to} {
    set a [$from getBBox]
    set b [$to getBBox]
    return [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
}

proc remove_trunk {buffers} {
    foreach buffer $buffers {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

# GATE SIZE
# An SRAM clock pin loads its gate with 25 fF: the gates are sized up once,
# which takes about 15 ps off each SRAM clock at the fast corner.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
foreach item $::sram_clocks {
    set gate_name [lindex $item 2]
    if {$gate_name ne ""} {
        [$block findInst $gate_name] swapMaster $gate_master
    }
}

set index 0
foreach item $::sram_clocks {
    lassign $item name net_name gate_name gate_net_name
    set sram [$block findInst $name]
    set clock_pin [$sram findITerm clk]

    if {$gate_name ne ""} {
        # Own gate: beside the pin, first on its original clock net, so that
        # the SRAM is clocked and its interface flops can be found.
        set gate [$block findInst $gate_name]
        set gate_input [$gate findITerm CLK]
        $clock_pin connect [$block findNet $net_name]
        place_beside $gate $sram $clock_pin
        move_input $gate_input [$block findNet $gate_net_name]
        set flops [interface_flops $sram]
        if {![dict size $flops]} {
            error "SRAM clock: $name has no interface flops"
        }

        # Up the branch of the earliest interface flop, one net at a time.
        set earliest ""
        dict for {flop flop_net} $flops {
            set arrival [clock_arrival [[$block findInst $flop] findITerm CLK]]
            if {$earliest eq "" || $arrival < $earliest} {
                set earliest $arrival
                set branch [branch_nets $flop_net]
            }
        }
        set ahead -1.0
        set repeaters {}
        foreach net $branch {
            if {[llength $repeaters]} {
                $gate_input disconnect
                remove_trunk $repeaters
                set repeaters {}
            }
            move_input $gate_input $net
            if {[feed_length $net $gate] > 150} {
                set repeaters [repeat_feed $gate_input $net "u${index}_repeater" 0]
            }
            set ahead [expr {[first_flop_arrival $flops] - [clock_arrival $clock_pin]}]
            if {$ahead >= $sram_ahead} {
                break
            }
        }
        if {[llength $repeaters]} {
            puts [format "SRAM clock: %s fed from %s through %d repeaters" $gate_name [$net getName] [llength $repeaters]]
        }
        # Still short at the top of the ungated tree: a trunk of its own from
        # the clock port, kept where it gives the larger offset.
        if {$ahead < $sram_ahead} {
            set top_net [$gate_input getNet]
            set port_net [[$block findBTerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]] getNet]
            set trunk [repeat_feed $gate_input $port_net "u${index}_trunk" 1]
            set trunk_ahead [expr {[first_flop_arrival $flops] - [clock_arrival $clock_pin]}]
            puts [format "SRAM clock: %s on a trunk of %d buffers from %s: %.1f ps ahead, against %.1f ps" \
                $gate_name [llength $trunk] [$port_net getName] $trunk_ahead $ahead]
            if {$trunk_ahead > $ahead} {
                set ahead $trunk_ahead
            } else {
                $gate_input disconnect
                remove_trunk $trunk
                move_input $gate_input $top_net
            }
        }
        set feed [[$gate_input getNet] getName]
        set flop_count [dict size $flops]
        incr index
    } else {
        # Shared gate: a buffer beside the pin, fed from the gate's subtree.
        set root [$block findNet $net_name]
        set nets {}
        set flops {}
        set front [list $root]
        while {[llength $front]} {
            set next {}
            foreach net $front {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        lappend nets [list $net [clock_arrival $iterm]]
                        continue
                    }
                    set load [$iterm getInst]
                    set master [[$load getMaster] getName]
                    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                        lappend next [[$load findITerm Y] getNet]
                    } elseif {[regexp {^(DFF|SDF)} $master]} {
                        lappend flops [clock_arrival $iterm]
                    }
                }
            }
            set front $next
        }
        if {![llength $flops]} {
            error "SRAM clock: the gate of $name clocks no flop"
        }
        set first_flop [tcl::mathfunc::min {*}$flops]
        set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
        place_beside $buffer $sram $clock_pin
        set sram_net [odb::dbNet_create $block "sram_clock_$index"]
        [$buffer findITerm Y] connect $sram_net
        $clock_pin connect $sram_net
        set input [$buffer findITerm A]
        set ahead -1.0
        set tries 0
        foreach candidate [lsort -real -decreasing -index 1 $nets] {
            if {$ahead >= $sram_ahead || $tries == 6} {
                break
            }
            lassign $candidate net arrival
            if {$arrival > $first_flop - $sram_ahead} {
                continue
            }
            move_input $input $net
            set ahead [expr {$first_flop - [clock_arrival $clock_pin]}]
            incr tries
        }
        # Where even the gate's output is too late, the SRAM stays on it and
        # hold repair covers the rest.
        if {$ahead < $sram_ahead} {
            move_input $input $root
            set ahead [expr {$first_flop - [clock_arrival $clock_pin]}]
        }
        set feed [[$input getNet] getName]
        set flop_count [llength $flops]
        incr index
    }
    puts [format "SRAM clock: %s fed from %s, %.1f ps ahead of the first of %d flops%s" \
        $name $feed $ahead $flop_count \
        [expr {$ahead < $sram_ahead ? [format ", short of %.0f ps" $sram_ahead] : ""}]]
}

# The moved gates and new buffers join the supply nets by the grid's own rules.
global_connect

# SCAN CHAINS BY CLOCK LEAF
# With every sink on the tree, the chains are stitched again in the tree's
# order, before any hold repair (scan_restitch.tcl).
source $::env(REEF_FLOW_DIR)/scan_restitch.tcl

# TIMING BEHIND THE TREE
# Port budgets count from the mean clock arrival once the tree is built, so the
# constraints are read again now that every sink is on it.
set ::clock_tree_built 1
read_sdc $::env(REEF_FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper

# HOLD IN SHIFT MODE
# With test_mode high the reset pins drive the reset pins of their
# synchronizers, and the shift constraints time that removal, which the
# functional ones leave out. Hold is repaired once more under the shift
# constraints, without the functional exceptions on the reset pins, and the
# functional constraints are then read back for the rest of the flow.
# Each reset pin first gets a buffer of its own beside the pin, the port
# buffer that sign-off asks for. The buffers on the reset paths are then kept
# from later repairs, which time the functional constraints only: route14's
# routing repair removed the hold buffers on ring_rst_n, which left the pin
# with no buffer and removal in shift mode 59 ps short at SS.
proc buffer_reset_port {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${port_name}_port_buffer"]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$box xMin], [$core xMin])}] [expr {max([$box yMin], [$core yMin])}]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block "${port_name}_buffered"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
}

proc keep_reset_buffers {port_name} {
    set block [ord::get_db_block]
    set front [list [[$block findBTerm $port_name] getNet]]
    set kept 0
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB|DLY)} [[$inst getMaster] getName]]} {
                    $inst setDoNotTouch 1
                    incr kept
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set front $next
    }
    puts "Reset port $port_name: $kept buffers kept from later repairs"
}

# The rst_n synchronizer's own reset pins then get REEF_RESET_SYNC_DELAY
# buffers in a chain of their own. On the 1.2 GHz grade its clock leaf comes
# 34 ps after the register that the port budget counts from, and the flow's
# sessions, which hold both corners, read its removal in shift mode at FF as
# met by at least 53 ps where sign-off measured 6.8 ps (run p16a), so their
# repairs never buffer it.
proc delay_reset_sync {port_name count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set front [list [[$block findBTerm $port_name] getNet]]
    set pins {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "RESETN"} {
                    lappend pins $iterm
                } elseif {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set front $next
    }
    if {![llength $pins]} {
        error "Reset port $port_name: no synchronizer reset pin behind its buffers"
    }
    set net [[lindex $pins 0] getNet]
    set box [[[lindex $pins 0] getInst] getBBox]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $master "${port_name}_sync_delay_$index"]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block "${port_name}_sync_delayed_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        set net $delayed
    }
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    puts "Reset port $port_name: [llength $pins] synchronizer reset pins behind $count buffers"
}

foreach port {rst_n ring_rst_n} {
    buffer_reset_port $port
}
if {$::env(REEF_RESET_SYNC_DELAY) > 0} {
    delay_reset_sync rst_n $::env(REEF_RESET_SYNC_DELAY)
}
global_connect
read_sdc $::env(REEF_SHIFT_SDC)
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(REEF_SHIFT_HOLD_MARGIN)

# The synchronizers' removal then gets a margin of its own, because the
# routed tree moved it by up to 12.6 ps from this estimate (-0.65 ps at FF
# on the 1.2 GHz grade at sign-off, run s15b). The data pins are set aside
# for this repair, so that it only buffers the reset nets.
set_false_path -hold -to [all_registers -data_pins]
repair_timing -hold -hold_margin $::env(REEF_RESET_REMOVAL_MARGIN)
unset_path_exceptions -hold -to [all_registers -data_pins]
foreach port {rst_n ring_rst_n} {
    keep_reset_buffers $port
}
read_sdc $::env(REEF_FUNC_SDC)
detailed_placement
