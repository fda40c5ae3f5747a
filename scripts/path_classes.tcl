# SETUP PATHS BY CLASS
# Times a database at the slow corner with its mode's constraints (scan flops,
# clock gates, derates and uncertainty as signed off) and sorts the worst
# setup path of each failing endpoint of clk into one class, by the first rule
# that holds:
#   gating     the endpoint is a clock gate's enable
#   sram       the path starts or ends at an SRAM pin
#   port       the path starts or ends at a port
#   clock      the capture clock arrives over 20 ps before the launch clock
#              (propagated clocks only)
#   wire       wires take at least 30% of the data path, or one net spans
#              over 60 um (half perimeter of its pins)
#   depth      the path has at least 18 cells
#   flavor     the rest: fewer cells, slow for their flavor and size
# Each class gets its count, worst slack and worst endpoint, and each group of
# paths named in REEF_GROUPS its own line. Without parasitics the wires are
# estimated from the placement.
#
# Environment: REEF_DB, REEF_SDC, REEF_LIBS, PLATFORM_DIR; optional REEF_SPEF,
# REEF_PROPAGATED (1 after the tree), REEF_PATHS (most endpoints, 20000),
# REEF_TABLE (a TSV of every path read), REEF_GROUPS (name=pattern ...),
# REEF_SLACK_MAX (ps; paths up to this slack are read, 0 by default).

foreach lib $::env(REEF_LIBS) {
    read_liberty $lib
}
read_db $::env(REEF_DB)
if {[info exists ::env(REEF_PROPAGATED)] && $::env(REEF_PROPAGATED)} {
    set ::clock_tree_built 1
}
read_sdc $::env(REEF_SDC)
source [file dirname [info script]]/../flow/layer_rc.tcl
if {[info exists ::env(REEF_SPEF)] && $::env(REEF_SPEF) ne ""} {
    read_spef $::env(REEF_SPEF)
} else {
    estimate_parasitics -placement
}

set most [expr {[info exists ::env(REEF_PATHS)] ? $::env(REEF_PATHS) : 20000}]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc net_span {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0.0
    }
    set dbnet [sta::sta_to_db_net $net]
    if {$dbnet eq "NULL"} {
        return 0.0
    }
    set xs {}
    set ys {}
    foreach iterm [$dbnet getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$dbnet getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::dbu}]
}

proc launch_clock_pin {pin} {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        return ""
    }
    foreach name {CLK clk} {
        set clock_pin [get_pins -quiet [get_full_name $cell]/$name]
        if {$clock_pin ne ""} {
            return $clock_pin
        }
    }
    return ""
}

proc is_port {name} {
    return [expr {[string first / $name] < 0 && [get_ports -quiet $name] ne ""}]
}

proc is_sram_pin {name} {
    if {[string first / $name] < 0 || [catch {get_cells -of_objects [get_pins $name]} cell] || $cell eq ""} {
        return 0
    }
    return [string match fakeram* [get_property $cell ref_name]]
}

set slack_max [expr {[info exists ::env(REEF_SLACK_MAX)] ? $::env(REEF_SLACK_MAX) : 0}]
set ends [find_timing_paths -path_delay max -group_path_count $most -endpoint_path_count 1 -slack_max $slack_max]
set classes {gating sram port clock wire depth flavor}
foreach class $classes {
    set count($class) 0
    set worst($class) ""
    set worst_end($class) ""
}
set groups {}
if {[info exists ::env(REEF_GROUPS)]} {
    foreach item $::env(REEF_GROUPS) {
        lassign [split $item =] name pattern
        lappend groups $name $pattern
        set group_count($name) 0
        set group_worst($name) ""
        set group_class($name) {}
    }
}
set table ""
set read 0
foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    if {[get_property [get_property $end endpoint_clock] full_name] ne "clk"} {
        continue
    }
    set slack [get_property $end slack]
    set start_name [get_full_name $start_pin]
    set end_name [get_full_name $end_pin]
    set points [get_property $end points]
    set cells 0
    set wire 0.0
    set longest 0.0
    set previous ""
    set first_arrival ""
    set last_arrival 0.0
    set index 0
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$first_arrival eq ""} {
            set first_arrival $arrival
        }
        set last_arrival $arrival
        if {$index > 0 && [get_property $pin direction] eq "input"} {
            set wire [expr {$wire + $arrival - $previous}]
            set span [net_span $pin]
            if {$span > $longest} {
                set longest $span
            }
        } elseif {$index > 0} {
            incr cells
        }
        set previous $arrival
        incr index
    }
    set data [expr {$last_arrival - $first_arrival}]
    set skew 0.0
    set latency 0.0
    if {[info exists ::env(REEF_PROPAGATED)] && $::env(REEF_PROPAGATED)} {
        # Late arrival at the capture clock pin against the late one at the
        # launch clock pin: the skew without the derates' spread.
        set capture_pin [get_property $end endpoint_clock_pin]
        set launch_pin [launch_clock_pin $start_pin]
        if {$capture_pin ne "" && $launch_pin ne ""} {
            set latency [get_property $launch_pin arrival_max_rise]
            set skew [expr {[get_property $capture_pin arrival_max_rise] - $latency}]
        }
    }
    if {[string match */ENA $end_name] && [regexp {^ICG} [get_property [get_cells -of_objects $end_pin] ref_name]]} {
        set class gating
    } elseif {[is_sram_pin $start_name] || [is_sram_pin $end_name]
              || [regexp {^u_\w+\.u_(row|col|g1|g2)_\w+\.u_sram} $start_name]} {
        set class sram
    } elseif {[is_port $start_name] || [is_port $end_name]} {
        set class port
    } elseif {$skew < -20.0} {
        set class clock
    } elseif {($data > 0 && $wire / $data >= 0.30) || $longest > 60.0} {
        set class wire
    } elseif {$cells >= 18} {
        set class depth
    } else {
        set class flavor
    }
    incr count($class)
    if {$worst($class) eq "" || $slack < $worst($class)} {
        set worst($class) $slack
        set worst_end($class) "$start_name -> $end_name"
    }
    foreach {name pattern} $groups {
        if {[string match $pattern $start_name] || [string match $pattern $end_name]} {
            incr group_count($name)
            if {$group_worst($name) eq "" || $slack < $group_worst($name)} {
                set group_worst($name) $slack
            }
            dict incr group_class($name) $class
        }
    }
    append table [format "%s\t%.1f\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s\n" $class $slack $cells $data $wire $longest $latency $skew $start_name $end_name]
    incr read
}
puts [format "paths: %d setup endpoints of clk up to %s ps of slack read" $read $slack_max]
foreach class $classes {
    if {$count($class) == 0} {
        puts [format "class %-7s %6d" $class 0]
    } else {
        puts [format "class %-7s %6d  worst %8.1f ps  %s" $class $count($class) $worst($class) $worst_end($class)]
    }
}
foreach {name pattern} $groups {
    if {$group_count($name) == 0} {
        puts [format "group %-12s %6d  (none failing; pattern %s)" $name 0 $pattern]
    } else {
        puts [format "group %-12s %6d  worst %8.1f ps  by class %s" $name $group_count($name) $group_worst($name) $group_class($name)]
    }
}
if {[info exists ::env(REEF_TABLE)]} {
    set handle [open $::env(REEF_TABLE) w]
    puts $handle "class\tslack_ps\tcells\tdata_ps\twire_ps\tlongest_net_um\tlatency_ps\tskew_ps\tstart\tend"
    puts -nonewline $handle $table
    close $handle
}
# Gating checks are reported beside, failing or not.
set gating_ends [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -to [get_pins -hierarchical */ENA]]
foreach end $gating_ends {
    puts [format "gating check %.1f ps at %s from %s" [get_property $end slack] \
        [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
}
