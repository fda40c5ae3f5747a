# LIBRARIES AND DESIGN
foreach lib $::env(REEF_LIBS) {
    read_liberty $lib
}
read_db $::env(REEF_DB)
read_sdc $::env(REEF_SDC)
source [file dirname [info script]]/layer_rc.tcl

# CONSTRAINTS
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "Check: [file tail $::env(REEF_SDC)] read, setup checked"

# SUPPLIES
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "Open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open
        }
    }
}
if {$open} {
    error "$open instance supply pins have no net"
}
puts "Check: every instance supply pin has a net"
