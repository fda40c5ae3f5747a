# SRAM CLOCKS OFF THE TREE
# The tree builder would give the SRAMs a macro tree of their own, clocked far
# ahead of their interface flops. Their clock pins are taken off here and hung
# on the register tree by post_cts.tcl, which runs in the same session.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "SRAM clock: [$inst getName] has no clock net"
    }
    lappend ::sram_clock_nets [$inst getName] [$net getName]
    $pin disconnect
}
puts "SRAM clock: [expr {[llength $::sram_clock_nets] / 2}] SRAM clock pins taken off the tree"
