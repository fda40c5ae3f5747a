# SRAM CLOCKS OFF THE TREE
# The tree builder would give the SRAMs a macro tree of their own, clocked far
# ahead of their interface flops. Their clock pins are taken off here and hung
# on the register tree by post_cts.tcl, which runs in the same session. Where
# an SRAM has a clock gate of its own (the gate drives nothing else), the
# gate's clock input comes off too, so that the builder leaves it alone.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "SRAM clock: [$inst getName] has no clock net"
    }
    set gate ""
    set gate_net ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [$net getITermCount] == 2
            && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
        set gate [[$driver getInst] getName]
        set gate_net [[[$driver getInst] findITerm CLK] getNet]
        [[$driver getInst] findITerm CLK] disconnect
    }
    lappend ::sram_clocks [list [$inst getName] [$net getName] $gate [expr {$gate eq "" ? "" : [$gate_net getName]}]]
    $pin disconnect
}
puts "SRAM clock: [llength $::sram_clocks] SRAM clock pins taken off the tree,\
    [llength [lsearch -all -not -index 2 $::sram_clocks {}]] with a gate of their own"

# CLOCK WIRES
# Clock nets are estimated on M5, where the tree's trunks run.
set_wire_rc -clock -layer M5
