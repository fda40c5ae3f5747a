# SCAN CHAINS BY CLOCK LEAF
# The chains stitched after global placement (scan_stitch.tcl) run by
# location, so most links join flops of two different clock leaves. On
# release 1.0 (run next1, extracted at FF, scripts/scan_links.tcl) 9,186 links
# joined flops of one leaf net and only one of them carried a hold buffer,
# while 6,056 of the 12,909 links across leaves carried 8,093: across leaves
# the launch and capture clocks part high in the tree, and the derates on the
# parted branches cost more than the skew itself. Once the tree is built the
# chains are therefore stitched again in the tree's own order: a walk from
# each clock port down its buffers, inverters and clock gates, which visits
# the flops of one leaf net one after the other, side by side, before it moves
# to the next leaf. At each node the branches are visited from the latest
# clock arrival at the fast corner to the earliest, so that a link between
# two sibling branches has its capture clock no later than its launch clock
# where the two allow it. The clk flops in that order are cut into seven
# chains of equal length and the ring_clk flops make chain 7, as before; the
# ports, the gates on scan_out and the scan_en tree stay as they were.
# Uses clock_arrival of post_cts.tcl, which sources this file.
source $::env(REEF_FLOW_DIR)/scan_flops.tcl

set block [ord::get_db_block]
set chain_count $::env(REEF_SCAN_CHAINS)

# Clock arrival at a pin at the fast corner; a branch that the timer leaves
# without one (a repeater that feeds only an SRAM, say) comes last.
proc restitch_arrival {iterm} {
    global restitch_untimed
    set arrival [clock_arrival $iterm]
    if {![string is double -strict $arrival]} {
        incr restitch_untimed
        return -1e9
    }
    return $arrival
}

proc restitch_is_tree_cell {master} {
    return [regexp {^(BUF|HB|INV|CKINV|ICG)} $master]
}

proc restitch_output {inst} {
    set master [[$inst getMaster] getName]
    return [$inst findITerm [expr {[regexp {^ICG} $master] ? "GCLK" : "Y"}]]
}

proc restitch_input {inst} {
    set master [[$inst getMaster] getName]
    return [$inst findITerm [expr {[regexp {^ICG} $master] ? "CLK" : "A"}]]
}

# Orders the flops of one leaf net as a path of nearest neighbours, starting
# from the flop nearest to the point where the chain stands.
proc restitch_leaf_path {flops x y} {
    set left $flops
    set path {}
    while {[llength $left]} {
        set best -1
        set best_distance 0
        set index 0
        foreach flop $left {
            lassign [$flop getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend path $flop
        lassign [$flop getLocation] x y
    }
    return $path
}

# Walks the tree below a net: the scan flops of the given clock on this net
# form one leaf group, and each buffer, inverter or gate on it a branch. The
# branches and the group are visited from the latest arrival to the earliest.
proc restitch_walk {net clock depth} {
    global restitch_order restitch_x restitch_y
    if {$depth > 64} {
        error "scan restitch: clock tree deeper than 64 levels at [$net getName]"
    }
    set group {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^SDFH} $master] && $pin eq "CLK"} {
            if {[scan_register_root $inst] eq $clock} {
                lappend group $inst
            }
        } elseif {[restitch_is_tree_cell $master] && $iterm eq [restitch_input $inst]} {
            set out [restitch_output $inst]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend branches [list branch [$out getNet] [restitch_arrival $iterm]]
            }
        }
    }
    set items $branches
    if {[llength $group]} {
        lappend items [list group $group [restitch_arrival [[lindex $group 0] findITerm CLK]]]
    }
    foreach item [lsort -real -decreasing -index 2 $items] {
        lassign $item kind what
        if {$kind eq "group"} {
            foreach flop [restitch_leaf_path $what $restitch_x $restitch_y] {
                lappend restitch_order $flop
                lassign [$flop getLocation] restitch_x restitch_y
            }
        } else {
            restitch_walk $what $clock [expr {$depth + 1}]
        }
    }
}

proc restitch_clock_order {clock} {
    global restitch_order restitch_x restitch_y
    set block [ord::get_db_block]
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan restitch: no net on the clock port $clock"
    }
    set box [$bterm getBBox]
    set restitch_order {}
    set restitch_x [$box xMin]
    set restitch_y [$box yMin]
    restitch_walk [$bterm getNet] $clock 0
    return $restitch_order
}

# FLOPS IN TREE ORDER
set restitch_untimed 0
set clk_order [restitch_clock_order clk]
set ring_order [restitch_clock_order ring_clk]
set scan_total 0
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        incr scan_total
    }
}
if {[llength $clk_order] + [llength $ring_order] != $scan_total} {
    error "scan restitch: the tree walk found [llength $clk_order] clk and [llength $ring_order]\
        ring_clk flops of $scan_total scan flops"
}
if {[llength [lsort -unique $clk_order]] != [llength $clk_order]} {
    error "scan restitch: a clk flop was visited twice"
}

set chains {}
set clk_chains [expr {$chain_count - 1}]
set total [llength $clk_order]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * $total / $clk_chains}]
    set last [expr {($chain + 1) * $total / $clk_chains - 1}]
    lappend chains [lrange $clk_order $first $last]
}
lappend chains $ring_order

# LINKS
# Each SI pin moves to the output net of its new predecessor, and the last
# flop of a chain feeds the chain's gate on scan_out, which moves beside it.
proc restitch_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set links 0
set leaf_links 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    if {![llength $flops]} {
        error "scan restitch: chain $chain has no flops"
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        error "scan restitch: scan_in\[$chain\] has no net"
    }
    set previous_leaf ""
    foreach flop $flops {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous_leaf ne ""} {
            incr links
            if {$leaf eq $previous_leaf} {
                incr leaf_links
            }
        }
        set previous_leaf $leaf
        set previous [restitch_output_net $flop]
    }
    set gate [$block findInst "scan_out_gate_$chain"]
    if {$gate eq "NULL"} {
        error "scan restitch: no scan_out_gate_$chain"
    }
    set input [$gate findITerm A]
    $input disconnect
    $input connect $previous
    $gate setLocation {*}[[lindex $flops end] getLocation]
    $gate setPlacementStatus PLACED
    puts "Scan chain $chain restitched: [llength $flops] flops"
}

# Output nets that the first stitch made for the chain alone and that now
# reach nothing are removed.
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL" && [$net getITermCount] == 1 && ![llength [$net getBTerms]]
            && [string match "*_scan" [$net getName]]} {
        odb::dbNet_destroy $net
        incr removed
    }
}
puts [format "Scan restitch: %d links, %d of them within one clock leaf net (%.1f%%), %d unread chain nets removed, %d tree pins without a clock arrival" \
    $links $leaf_links [expr {100.0 * $leaf_links / $links}] $removed $restitch_untimed]
detailed_placement
