# CLOCK ROOTS

proc scan_is_register {master} {
    if {[$master isBlock]} {
        return 1
    }
    return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

# The port at the root of a clock pin's net, through buffers, inverters and clock gates.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^ICG} $name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The clock root of a register, kept once found.
proc scan_register_root {inst} {
    set name [$inst getName]
    if {![info exists ::scan_roots($name)]} {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} {
            set clock [$inst findITerm clk]
        }
        set ::scan_roots($name) [expr {$clock eq "NULL" ? "" : [scan_clock_root $clock]}]
    }
    return $::scan_roots($name)
}

# SYNCHRONIZER FIRST STAGES

# True when the flop's output reaches, through buffers and inverters, only the
# data pins of other flops.
proc scan_feeds_flops_only {inst} {
    set front [list [[$inst findITerm QN] getNet]]
    set flops 0
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [llength [$net getBTerms]]} {
                return 0
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set name [[$load getMaster] getName]
                if {[regexp {^(DFF|SDF)} $name] && [[$iterm getMTerm] getName] eq "D"} {
                    incr flops
                } elseif {[regexp {^(BUF|INV|HB)} $name]} {
                    lappend next [[$load findITerm Y] getNet]
                } else {
                    return 0
                }
            }
        }
        set front $next
    }
    return [expr {$flops > 0 && ![llength $front]}]
}

# A synchronizer's first stage samples only registers of the other clock and
# feeds only its second stage. The data cone is followed back through plain
# logic up to a fixed depth. A clock-gated shadow register also samples the
# other clock alone, but its output feeds logic.
proc scan_first_stage {inst root} {
    if {![scan_feeds_flops_only $inst]} {
        return 0
    }
    set seen [dict create]
    set front [list [[$inst findITerm D] getNet]]
    set others 0
    for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            if {[llength [$net getBTerms]]} {
                return 0
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set source [$iterm getInst]
                set master [$source getMaster]
                if {[scan_is_register $master]} {
                    if {[scan_register_root $source] eq $root} {
                        return 0
                    }
                    incr others
                } else {
                    foreach input [$source getITerms] {
                        if {[$input isInputSignal]} {
                            lappend next [$input getNet]
                        }
                    }
                }
            }
        }
        set front $next
    }
    if {[llength $front]} {
        return 0
    }
    return [expr {$others > 0}]
}

# CANDIDATES

# {instance scan master} for each rising-edge flop without a reset that has a
# scan twin. Flops with an asynchronous reset and synchronizer first stages stay out.
proc scan_candidates {} {
    set db [ord::get_db]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} $name -> size flavor]} {
            continue
        }
        set root [scan_register_root $inst]
        if {$root eq "" || [scan_first_stage $inst $root]} {
            continue
        }
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
        if {$twin eq "NULL"} {
            error "no scan twin for $name"
        }
        lappend found [list $inst $twin]
    }
    return $found
}
