# SCAN CHAIN DESCRIPTION
# Walks each chain of the final database from scan_in[n] to scan_out[n] and
# writes, for the chip's test integration, its ports, shift clock, length and
# flop order. A link passes through buffers and inverters (hold buffers on
# scan paths among them) and the chain end through the AND with scan_en. A
# chain that stops, forks, loops, ends at another chain's output or mixes
# clocks, and a scan flop on no chain, stop the script with an error.
source [file join [file dirname [info script]] scan_flops.tcl]

read_db $::env(REEF_DB)
set block [ord::get_db_block]
set chain_count $::env(REEF_SCAN_CHAINS)

proc chain_driver_net {iterm} {
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
        return "NULL"
    }
    return [$output getNet]
}

# scan_en and its buffered copies.
proc chain_enable_nets {block} {
    set nets [dict create]
    set front [list [[$block findBTerm scan_en] getNet]]
    while {[llength $front]} {
        set net [lindex $front end]
        set front [lrange $front 0 end-1]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend front [chain_driver_net $iterm]
            }
        }
    }
    return $nets
}
set enable_nets [chain_enable_nets $block]

# Chain steps reachable from a net: {kind name inversions}, kind flop or out.
proc chain_steps {net} {
    global enable_nets
    set found {}
    set seen [dict create]
    set front [list [list $net 0]]
    while {[llength $front]} {
        lassign [lindex $front end] net inversions
        set front [lrange $front 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
                lappend found [list out $index $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^SDFH} $master]} {
                if {$pin eq "SI"} {
                    lappend found [list flop $inst $inversions]
                }
            } elseif {[regexp {^AND2x} $master] && $pin in {A B}} {
                set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
                set other_net [$other getNet]
                if {$other_net ne "NULL" && [dict exists $enable_nets [$other_net getName]]} {
                    lappend front [list [chain_driver_net $iterm] $inversions]
                }
            } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
                lappend front [list [chain_driver_net $iterm] $inversions]
            } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "A"} {
                lappend front [list [chain_driver_net $iterm] [expr {$inversions + 1}]]
            }
        }
    }
    return $found
}

# {flops inversions_at_scan_out}, each flop {inst inversions_at_its_SI}.
proc chain_walk {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set visited [dict create]
    set inversions 0
    while 1 {
        set steps [chain_steps $net]
        if {![llength $steps]} {
            error "scan chain $chain stops after [llength $flops] flops at net [$net getName]"
        }
        if {[llength $steps] > 1} {
            error "scan chain $chain forks after [llength $flops] flops at net [$net getName]"
        }
        lassign [lindex $steps 0] kind item step
        incr inversions $step
        if {$kind eq "out"} {
            if {$item != $chain} {
                error "scan chain $chain ends at scan_out\[$item\] after [llength $flops] flops"
            }
            return [list $flops $inversions]
        }
        set name [$item getName]
        if {[dict exists $visited $name]} {
            error "scan chain $chain loops at $name"
        }
        dict set visited $name 1
        lappend flops [list $item $inversions]
        # SDFH has only QN, so the link out of each flop inverts.
        incr inversions
        set net [[$item findITerm QN] getNet]
    }
}

set chains {}
set chained [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [chain_walk $block $chain] flops inversions
    set clocks [lsort -unique [lmap item $flops { scan_register_root [lindex $item 0] }]]
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
        error "scan chain $chain: flops on clocks {$clocks}, expected one clock port"
    }
    foreach item $flops {
        dict set chained [[lindex $item 0] getName] 1
    }
    lappend chains [list $flops $inversions [lindex $clocks 0]]
}
set loose 0
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        incr loose
        set example [$inst getName]
    }
}
if {$loose} {
    error "$loose scan flops are on no chain, such as $example"
}

# FILE
set units [$block getDefUnits]
set out [open $::env(REEF_SCAN_CHAINS_FILE) w]
puts $out "# Scan chains of [$block getName], written by flow/write_scan_chains.tcl from the final database."
puts $out "# Shift mode: scan_en = 1 and test_mode = 1 (both reset synchronizers bypassed, every clock gate open);"
puts $out "# the shift constraints are the hand-off SDC of the shift mode. Every flop is a rising-edge SDFH cell:"
puts $out "# it samples SI on the rising edge of its clock and drives the next link from QN, so each link inverts."
puts $out "# Flops are listed from scan_in (position 1) to scan_out; after L shift cycles the bit that entered"
puts $out "# first sits in position L. 'si_inv' is 1 where the value at the flop's SI, and so its stored state,"
puts $out "# is the inverse of the bit shifted in at scan_in; 'out_inv' of a chain says the same of scan_out."
puts $out "# Instance names are those of the DEF and the netlist; x and y are the cell origin in um."
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains $chain] flops inversions clock
    incr total [llength $flops]
    puts $out ""
    puts $out "chain $chain"
    puts $out "  scan_in   scan_in\[$chain\]"
    puts $out "  scan_out  scan_out\[$chain\]"
    puts $out "  enable    scan_en (active high)"
    puts $out "  clock     $clock (rising edge)"
    puts $out "  length    [llength $flops]"
    puts $out "  out_inv   [expr {$inversions % 2}]"
    puts $out "  flops     position si_inv x y cell instance"
    set position 0
    foreach item $flops {
        lassign $item inst parity
        lassign [$inst getLocation] x y
        incr position
        puts $out [format "    %6d %d %8.3f %8.3f %s %s" $position [expr {$parity % 2}] \
            [expr {double($x) / $units}] [expr {double($y) / $units}] [[$inst getMaster] getName] [$inst getName]]
    }
    puts $out "end chain $chain"
    puts "scan chain $chain: [llength $flops] flops on $clock, scan_out [expr {$inversions % 2 ? "inverted" : "true"}]"
}
close $out
puts "scan chains: $chain_count chains, $total flops"
