# DESIGN
foreach lib $::env(REEF_LIBS) {
    read_liberty $lib
}
read_db $::env(REEF_DB)
read_spef $::env(REEF_SPEF)

# The port budgets count from the clocks' mean arrival at the registers, so
# the tree is propagated before the constraints are read.
set ::clock_tree_built 1
read_sdc $::env(REEF_SDC)
set block [ord::get_db_block]

# CHANGED CELLS
# Every spare gate or TIEHI whose output now drives a net is part of the
# change. A group's TIELO drives its tie net in the base too.
set changed {}
foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]] || [string match *_tielo [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend changed [$inst getName]
            puts "eco paths: [$inst getName] ([[$inst getMaster] getName]) drives [[$iterm getNet] getName]"
        }
    }
}
if {![llength $changed]} {
    puts "FAIL eco paths: no spare gate drives a net"
    exit 1
}

# PATHS THROUGH THEM
foreach delay {max min} {
    set worst ""
    foreach name $changed {
        set paths [find_timing_paths -through [get_pins $name/*] -path_delay $delay -group_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_path $path
            }
        }
    }
    puts [format "eco paths: worst %s slack through the changed cells %.1f ps at %s" \
        [expr {$delay eq "max" ? "setup" : "hold"}] $worst $::env(REEF_CORNER)]
    report_checks -through [get_pins [lindex $changed end]/*] -path_delay $delay -format full_clock_expanded -digits 1
}
