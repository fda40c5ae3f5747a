# POWER RECOVERY
# Runs on the routed design after the ECO, on the parasitics that the ECO last
# read for each corner, in two rounds that are each routed and extracted
# again. Setup-repair buffers (rebuffer) go where both the buffer's output and
# its driver have more than REEF_POWER_SLACK of setup slack, the buffer drives
# at most four pins, and the driver, the buffer and its loads lie within
# REEF_POWER_REACH (half perimeter), so that its loads can sit on the driver's
# net. Fan-out buffers (split) stay, and slew and load are repaired after the
# removal. Then setup and hold are repaired back to the ECO's margins where
# either fell short.
set block [ord::get_db_block]
set power_slack $::env(REEF_POWER_SLACK)
set power_reach $::env(REEF_POWER_REACH)

# REMOVABLE REPAIR BUFFERS
set removable {}
set removable_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^rebuffer\d+$} $name]} {
        continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set in_net [$input getNet]
    set out_net [$output getNet]
    if {[llength [$out_net getITerms]] > 5 || [llength [$out_net getBTerms]] > 0} {
        continue
    }
    set driver ""
    foreach iterm [$in_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {$driver eq ""} {
        continue
    }

    # The buffer's loads must lie close to the driver, so that no long wire
    # falls on the driver when the buffer goes.
    set xs {}
    set ys {}
    foreach iterm [concat [$in_net getITerms] [$out_net getITerms]] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set reach [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    if {$reach > $power_reach} {
        continue
    }
    set buffer_slack [get_property [get_pins $name/Y] slack_max]
    set driver_slack [get_property $driver slack_max]
    if {$buffer_slack eq "INF" || $driver_slack eq "INF"} {
        continue
    }
    if {$buffer_slack > $power_slack && $driver_slack > $power_slack} {
        lappend removable $name
        lappend removable_nets [$in_net getName]
    }
}
puts "power: [llength $removable] setup-repair buffers with over $power_slack ps of setup slack at both ends"

if {[llength $removable] > 0} {
    set before [eco_cells]
    remove_fillers
    remove_buffers {*}$removable
    repair_design
    detailed_placement
    eco_route $before $removable_nets
    eco_time $eco_spef "after the buffer removal"
}

# MARGINS
eco_repair $eco_spef $setup_margin $hold_margin "the repair after the power recovery"
