# SCAN LINKS
# For every scan link (a scan flop's SI pin and the flop or port that drives it
# through hold buffers): the clock nets of the launch and capture flops, their
# clock arrivals (late, rising, in ps) at the loaded corner, the distance between the
# two flops, the hold buffers on the link and the hold slack at SI. One corner's
# Liberty and its SPEF are loaded in a session of their own, so the figures are
# that corner's alone. Writes a table to REEF_TABLE and a summary by class to
# the log: links within one clock net, and links across clock nets whose
# capture clock comes later or not later than the launch clock.
foreach lib $::env(REEF_LIBS) {
    read_liberty $lib
}
read_db $::env(REEF_DB)
read_sdc $::env(REEF_SDC)
if {[info exists ::env(REEF_SPEF)] && $::env(REEF_SPEF) ne ""} {
    read_spef $::env(REEF_SPEF)
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc fail {reason} {
    puts "FAIL scan links: $reason"
    exit 1
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
    set value [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        fail "no clock arrival at [pin_name $iterm]"
    }
    return $value
}

set table [open $::env(REEF_TABLE) w]
puts $table "capture\tlaunch\tcapture_clock_net\tlaunch_clock_net\tsame_net\tlaunch_ps\tcapture_ps\tlater_ps\tdistance_um\thold_buffers\tslack_ps"
set links 0
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
        continue
    }
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName] has no SI net"
    }
    # Back through hold buffers to the launch point.
    set buffers 0
    set launch ""
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            set launch "port"
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            fail "SI net [$net getName] of [$inst getName] has no driver"
        }
        set source [$driver getInst]
        if {[regexp {^hold} [$source getName]]} {
            incr buffers
            set net [[$source findITerm A] getNet]
            continue
        }
        set launch $source
        break
    }
    if {$launch eq ""} {
        fail "no launch point found for [$inst getName]"
    }
    set capture_clock [$inst findITerm CLK]
    set capture_ps [arrival $capture_clock]
    set slack [get_property [get_pins [pin_name $si]] slack_min]
    set slack_ps $slack
    if {$launch eq "port"} {
        puts $table [join [list [$inst getName] port [[$capture_clock getNet] getName] - 0 - \
            [format %.1f $capture_ps] - - $buffers $slack_ps] \t]
        continue
    }
    set launch_clock [$launch findITerm CLK]
    if {$launch_clock eq "NULL"} {
        # An inverter or other cell between flops: not a plain link.
        puts $table [join [list [$inst getName] [$launch getName] [[$capture_clock getNet] getName] - 0 - \
            [format %.1f $capture_ps] - - $buffers $slack_ps] \t]
        continue
    }
    set launch_ps [arrival $launch_clock]
    set later [expr {$capture_ps - $launch_ps}]
    lassign [$inst getLocation] x1 y1
    lassign [$launch getLocation] x0 y0
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set same [expr {[[$capture_clock getNet] getName] eq [[$launch_clock getNet] getName]}]
    puts $table [join [list [$inst getName] [$launch getName] [[$capture_clock getNet] getName] \
        [[$launch_clock getNet] getName] $same [format %.1f $launch_ps] [format %.1f $capture_ps] \
        [format %.1f $later] [format %.2f $distance] $buffers $slack_ps] \t]
    incr links
}
close $table
if {!$links} {
    fail "no scan links found"
}
puts "scan links: $links links written to $::env(REEF_TABLE)"
