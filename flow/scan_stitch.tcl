source $::env(REEF_FLOW_DIR)/scan_flops.tcl

# SCAN CHAINS
# Chains 0 to 6 take the clk flops in bands from south to north, and chain 7
# the ring_clk flops. Each chain runs east along the lower half of its band and
# back west along the upper half, so that both ends lie near the west edge.
# SDFH has only QN, so every link inverts; the tester's patterns allow for it.
set block [ord::get_db_block]
set chain_count $::env(REEF_SCAN_CHAINS)

proc stitch_port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc stitch_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Removes the cells that drove a port net before the chain took it over, as
# long as nothing else reads them.
proc stitch_drop_unread {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        set readers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr readers
            }
        }
        if {$readers || $driver eq "" || ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
            return
        }
        set upstream "NULL"
        set input [$driver findITerm A]
        if {$input ne "NULL"} {
            set upstream [$input getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

proc stitch_order {flops} {
    set lower {}
    set upper {}
    set ys [lsort -real [lmap flop $flops { lindex [$flop getLocation] 1 }]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    foreach flop $flops {
        lassign [$flop getLocation] x y
        if {$y < $middle} {
            lappend lower [list $x $flop]
        } else {
            lappend upper [list $x $flop]
        }
    }
    set order [lmap item [lsort -real -index 0 $lower] { lindex $item 1 }]
    lappend order {*}[lmap item [lsort -real -decreasing -index 0 $upper] { lindex $item 1 }]
    return $order
}

# FLOPS BY CLOCK
set clk_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    switch [scan_register_root $inst] {
        clk { lappend clk_flops [list [lindex [$inst getLocation] 1] $inst] }
        ring_clk { lappend ring_flops $inst }
        default { error "scan: [$inst getName] is on no known clock" }
    }
}
set clk_flops [lmap item [lsort -real -index 0 $clk_flops] { lindex $item 1 }]

set chains {}
set clk_chains [expr {$chain_count - 1}]
set total [llength $clk_flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * $total / $clk_chains}]
    set last [expr {($chain + 1) * $total / $clk_chains - 1}]
    lappend chains [stitch_order [lrange $clk_flops $first $last]]
}
lappend chains [stitch_order $ring_flops]

# LINKS
# Each chain output leaves through an AND with scan_en, so that scan_out stays
# low in functional mode, as the RTL ties it, and shows no flop that has no
# reset.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

proc stitch_inside_core {block x y} {
    set core [$block getCoreArea]
    return [list [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]]
}
set enable_port_net [stitch_port_net $block scan_en]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    if {![llength $flops]} {
        error "scan: chain $chain has no flops"
    }
    set previous [stitch_port_net $block "scan_in\[$chain\]"]
    foreach flop $flops {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [stitch_output_net $flop]
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    $gate setLocation {*}[[lindex $flops end] getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable_port_net
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $gated

    # A buffer at the port drives it, so that no gate meets the port directly.
    set out [$block findBTerm "scan_out\[$chain\]"]
    set port_box [$out getBBox]
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation {*}[stitch_inside_core $block [$port_box xMin] [$port_box yMin]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm Y] connect $port_net

    set old [$out getNet]
    if {$old ne "NULL"} {
        $out disconnect
    }
    $out connect $port_net
    stitch_drop_unread $old
    puts "Scan chain $chain: [llength $flops] flops"
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. Its loads are split by
# location into clusters of at most 24, each behind a buffer at its centre,
# and the buffers are clustered again until the port drives at most 24.
# Each buffer's output net takes the buffer's name with _net after it, since
# a netlist can't name a cell and a wire alike.
proc stitch_clusters {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -real -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [stitch_clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [stitch_clusters [lrange $sorted $half end] $size]]
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set enable_net [stitch_port_net $block scan_en]

# Past the port buffer, if the port has one.
set readers [lmap iterm [$enable_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $readers] == 1} {
    set port_buffer [[lindex $readers 0] getInst]
    if {[regexp {^BUF} [[$port_buffer getMaster] getName]]} {
        set enable_net [[$port_buffer findITerm Y] getNet]
    }
}
set loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
    }
}
set level 0
set buffers 0
while {[llength $loads] > 24} {
    set next {}
    set index 0
    foreach cluster [stitch_clusters $loads 24] {
        set name "scan_en_tree_${level}_$index"
        set x [expr {round([tcl::mathop::+ {*}[lmap item $cluster { lindex $item 1 }]] / double([llength $cluster]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $cluster { lindex $item 2 }]] / double([llength $cluster]))}]
        set buffer [odb::dbInst_create $block $buffer_master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm Y] connect $net
        foreach item $cluster {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $enable_net
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
        incr buffers
    }
    set loads $next
    incr level
}
puts "Scan enable: $buffers buffers in $level levels"

# New cells join the supply nets by the grid's own rules.
global_connect
