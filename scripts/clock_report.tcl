# DESIGN
foreach lib $::env(REEF_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(REEF_DB)]} {
    read_db $::env(REEF_DB)
    set design $::env(REEF_DB)
} else {
    foreach lef $::env(REEF_LEFS) {
        read_lef $lef
    }
    read_def $::env(REEF_DEF)
    set design $::env(REEF_DEF)
}
read_sdc $::env(REEF_SDC)

set corner [expr {[info exists ::env(REEF_CORNER)] ? $::env(REEF_CORNER) : "given"}]
set offset_limit [expr {[info exists ::env(REEF_SRAM_OFFSET)] ? $::env(REEF_SRAM_OFFSET) : 40}]
set block [ord::get_db_block]

proc fail {reason} {
    puts "FAIL clock report: $reason"
    exit 1
}

# CLOCK TREE
# Counts the buffers and inverters between each clock port and its sinks,
# through the clock gates. A network with no more than one buffer per port is
# taken as having no tree yet, and the clocks stay ideal.
set clock_buffers 0
set clock_ports 0
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        incr clock_ports
        set front [list [[$block findBTerm [get_full_name $source]] getNet]]
        for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
            set next {}
            foreach net $front {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                        incr clock_buffers
                        lappend next [[$inst findITerm Y] getNet]
                    } elseif {[regexp {^ICG} $master]} {
                        lappend next [[$inst findITerm GCLK] getNet]
                    }
                }
            }
            set front [lmap net $next { expr {$net eq "NULL" ? [continue] : $net} }]
        }
    }
}
set tree [expr {$clock_buffers > $clock_ports}]
if {$tree} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
if {[info exists ::env(REEF_SPEF)] && $::env(REEF_SPEF) ne ""} {
    read_spef $::env(REEF_SPEF)
    set parasitics "from $::env(REEF_SPEF)"
} else {
    source $::env(REEF_RC_TCL)
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "corner $corner, parasitics $parasitics, $clock_buffers clock buffers and inverters,\
    clocks [expr {$tree ? {propagated} : {ideal (no clock tree)}}]"

# SINKS BY CLOCK
# Every edge-triggered register and every clock pin of a macro. Arrivals are
# the late rising ones, with the constraints' derates.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set sram_pins {}
foreach name $macros {
    foreach pin [get_pins -of_objects [sta::find_instance $name]] {
        if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]]} {
            dict set sram_pins $name $pin
        }
    }
    if {![dict exists $sram_pins $name]} {
        fail "macro $name has no clock pin"
    }
}

proc describe {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $low $mean $high]
}

set summary {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    # The timer counts the SRAMs' clock pins among the registers: they are
    # taken out here and added once below, as macro pins.
    set sinks {}
    foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
        if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend sinks $pin
        }
    }
    set register_count [llength $sinks]
    set macro_count 0
    dict for {name pin} $sram_pins {
        if {$clock_name in [lmap item [get_property $pin clocks] { get_name $item }]} {
            lappend sinks $pin
            incr macro_count
        }
    }
    if {![llength $sinks]} {
        fail "clock $clock_name has no sinks"
    }
    set counts [format "%d sinks (%d registers, %d macro pins)" [llength $sinks] $register_count $macro_count]
    # With ideal clocks the arrival of a clock pin is still the delay of the
    # unbuffered network, not the ideal 0, so nothing is measured.
    if {!$tree} {
        puts "clock $clock_name: $counts, ideal"
        continue
    }
    set arrivals [lmap pin $sinks { get_property $pin arrival_max_rise }]
    if {"" in $arrivals} {
        fail "clock $clock_name has sinks without an arrival"
    }
    lassign [describe $arrivals] low mean high
    puts [format "clock %s: %s, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
        $clock_name $counts $low $mean $high [expr {$high - $low}]]
    # The skew above spans the SRAM clock pins, which are hung ahead of their
    # interface flops on purpose; the skew over the registers alone stands beside it.
    set register_arrivals [lrange $arrivals 0 [expr {$register_count - 1}]]
    lassign [describe $register_arrivals] register_low register_mean register_high
    puts [format "clock %s registers: %d registers, insertion min %.1f mean %.1f max %.1f ps, register skew %.1f ps" \
        $clock_name $register_count $register_low $register_mean $register_high [expr {$register_high - $register_low}]]
    lappend summary [format "%s skew %.1f ps (registers alone %.1f ps)" $clock_name [expr {$high - $low}] \
        [expr {$register_high - $register_low}]]
}

# SRAM CLOCK OFFSETS
# The interface flops of a macro launch the shortest path into each of its
# input pins, as the hold check sees them. Each must see its clock at least
# the limit after the macro. Paths from ports or other macros are only counted.
proc interface_flops {macro clock_pin} {
    set inputs {}
    foreach pin [get_pins -of_objects [sta::find_instance $macro]] {
        if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne [get_full_name $clock_pin]} {
            lappend inputs $pin
        }
    }
    set flops [dict create]
    set others 0
    set ends [find_timing_paths -path_delay min -to $inputs -group_path_count [llength $inputs] -endpoint_path_count 1]
    foreach end $ends {
        set start [get_property $end startpoint]
        if {[catch {get_cells -of_objects $start} inst] || $inst eq "" ||
                ![regexp {^(DFF|SDF)} [get_property $inst ref_name]]} {
            incr others
            continue
        }
        set name [get_full_name $inst]
        set clock [sta::find_pin "$name/CLK"]
        if {$clock eq "" || $clock eq "NULL"} {
            fail "no clock pin CLK on $name"
        }
        dict set flops $name $clock
    }
    return [list $flops [llength $ends] $others]
}

set smallest ""
dict for {name clock_pin} $sram_pins {
    lassign [interface_flops $name $clock_pin] flops timed others
    if {![dict size $flops]} {
        fail "macro $name has no interface flops"
    }
    set counted "$timed input pins timed, [dict size $flops] interface flops, $others paths from ports or macros"
    if {!$tree} {
        puts "sram $name: $counted"
        continue
    }
    set macro_arrival [get_property $clock_pin arrival_max_rise]
    lassign [describe [lmap pin [dict values $flops] { get_property $pin arrival_max_rise }]] earliest mean latest
    set offset [expr {$earliest - $macro_arrival}]
    puts [format "sram %s: clock %.1f ps, %s, flops from %.1f to %.1f ps, offset %.1f ps" \
        $name $macro_arrival $counted $earliest $latest $offset]
    if {$smallest eq "" || $offset < $smallest} {
        set smallest $offset
    }
}

# VERDICT
if {!$tree} {
    fail "clocks ideal at $corner, no clock tree in $design, so skew and SRAM offsets are undecided"
}
set figures [format "smallest SRAM offset %.1f ps at %s (limit %s ps), %s" $smallest $corner $offset_limit [join $summary ", "]]
if {$smallest < $offset_limit} {
    fail $figures
}
puts "PASS clock report: $figures"
